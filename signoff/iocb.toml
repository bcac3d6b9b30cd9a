include = "signoff/iocb.limits.toml"
design = "designs/iocb.json"
patience = 4

[files]
synth = "build/iocb/synth/iocb.v"
odb = "build/iocb/final/iocb.odb"
gds = "build/iocb/final/iocb.gds"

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
