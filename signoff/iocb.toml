include = ["signoff/iocb.limits.toml", "flow/iocb/bumps.toml"]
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

# scan flops, chains and clock-gate test enables added by the flow
# The RTL declares the scan ports and ties scan_out low; the flow swaps every flop for a scan
# flop, stitches the chains between the ports and moves each clock gate's SE from its tie to
# scan_en. With scan_en and test_mode at 0 the netlist matches the RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted after synthesis, by the scan swap and stitch stages of the flow"

# resets into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["tag_on", "tag_off"]
stages = 3
reason = "rst_n and ring_rst_n are asynchronous at the pins and each enters a three-stage reset synchronizer of its own clock"

# each synchronized reset into the other clock
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage*", "u_ring_rst_sync.stage*"]
stages = 3
reason = "iocb_regs takes each synchronized reset into the other clock through a three-stage reset synchronizer, so that either reset clears both sides of the register handshake"

# register handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_request*", "u_regs.clk_ack*"]
stages = 2
reason = "request and acknowledge of the register handshake, each through a two-stage synchronizer"

# data of the register handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write*", "u_regs.hold_addr*", "u_regs.hold_wdata*", "u_regs.hold_start*", "u_regs.clk_rdata*"]
reason = "held on one side from before the request or acknowledge rises until it falls, and loaded on the other side only under the synchronized request or acknowledge"

# constant outputs of the partition
[[crossing]]
scheme = "static"
from = ["u_tag.treq_txnid[4]", "u_tag.treq_txnid[5]", "u_tag.treq_txnid[6]", "u_tag.treq_txnid[7]", "u_tag.tdat_opcode[3]"]
reason = "the partition ties these bits: every tag transaction ID lies in 0xA0 to 0xAF, and no data opcode that it sends reaches 8, so its abstract gives them no clock arc"

# Yosys reads this module's variable-offset part-select writes as $shiftx, which the mutant
# build then simulates as zero, so every tag commit to lines 1 to 3 of a tag line loses its
# tags there while the RTL passes. The module is simulated as written, with no mutant inside.
[[mutants.keep]]
module = "iocb_tag_pin"
reason = "Yosys's reading of its variable-offset part-select writes simulates as zero in the mutant build, so the unmutated bench fails"
