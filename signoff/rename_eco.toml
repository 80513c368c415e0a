# Seacoast-REN rename block with the ECO: sign-off configuration
include = "signoff/rename.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/constraints/rename.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rename.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "a register write only clears the event counters, as the specification's register port section states, so the write data is not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; the RTL declares the ports and ties scan_out low"
