include = "signoff/iocb.limits.toml"
design = "designs/iocb.json"
patience = 4

[files]
synth = "build/iocb/synth/iocb.v"
odb = "build/iocb/final/iocb.odb"
gds = "build/iocb/final/iocb.gds"

# scan ports in the functional modes, where they carry the tag chains' ends only
[[timing.port]]
name = "scan_*"
modes = ["tag_on", "tag_off"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test mode
[[timing.port]]
name = "*"
modes = ["tag_on", "tag_off"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "tag_on"
sdc = ["constraints/iocb_tag_on.sdc"]

[[mode]]
name = "tag_off"
sdc = ["constraints/iocb_tag_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocb_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# the tag partition, hardened at its own level
[[macro]]
name = "iocb_tag"
lef = "build/iocb_tag/abstract/iocb_tag.lef"
gds = "build/iocb_tag/final/iocb_tag.gds"
lib = { slow = "build/iocb_tag/abstract/iocb_tag_slow.lib", typical = "build/iocb_tag/abstract/iocb_tag_typical.lib", fast = "build/iocb_tag/abstract/iocb_tag_fast.lib" }

# the peak window: tagged partial writes at full rate, pass-through at half toggle
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
