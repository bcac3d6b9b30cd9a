#!/usr/bin/env python3
"""Copy the RTL file list of rtl/files.f into the file lists of designs/iocb.json and designs/iocb_tag.json."""
import json
from pathlib import Path

root = Path(__file__).resolve().parent.parent
files = [line.strip() for line in (root / "rtl/files.f").read_text().splitlines() if line.strip()]

# partition files: the package, its wrappers and its units
tag_files = [name for name in files if name in {
    "rtl/iocb_pkg.sv", "rtl/iocb_bist_compare.sv", "rtl/iocb_sram_256x64.sv", "rtl/iocb_sram_256x128.sv", "rtl/iocb_tag.sv",
} or name.startswith(("rtl/iocb_tag_", "rtl/iocb_merge"))]

top_path = root / "designs/iocb.json"
top = json.loads(top_path.read_text())
top["files"] = files
top_path.write_text(json.dumps(top, indent=2) + "\n")

tag_path = root / "designs/iocb_tag.json"
tag = json.loads(tag_path.read_text())
tag["files"] = tag_files
bench_extra = [name for name in tag["bench"]["files"] if not name.startswith("rtl/")]
tag["bench"]["files"] = [name for name in files if name not in tag_files] + bench_extra
tag_path.write_text(json.dumps(tag, indent=2) + "\n")
print(f"design files: {len(files)} at the top, {len(tag_files)} in the partition")
