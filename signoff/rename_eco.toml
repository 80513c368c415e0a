# Seacoast-REN rename block with the ECO: sign-off configuration
include = ["signoff/rename.limits.toml", "signoff/rename.power.toml"]
design = "build/eco/src/design.json"
patience = 4

[vars]
# The frozen back end, the ECO's own folder and the ECO'd RTL's synthesis
frozen = "build/backend"
eco = "build/eco/backend"
synth = "build/eco/synth"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO keeps the frozen block's outline, pin shapes and pin order. Its cells, the macros' places
# and the share of instances touched are checked by scripts/count_touched.tcl.
[frozen]
start = "$frozen/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the ECO changes only the logic behind each queue lane's destination valid bit, so the block's abstract stays as handed over"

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

[[fault]]
name = "eco_buffers_added"
build = "openroad -exit -no_init tests/faults/add_eco_buffers.tcl"
command = "make eco-count"
says = "FAIL touched"
needs = ["build/backend/6_final.odb", "build/eco/backend/7_zero_dest.odb"]

[[fault]]
name = "eco_macro_moved"
build = "openroad -exit -no_init tests/faults/move_eco_macro.tcl"
command = "make eco-count"
says = "FAIL macros"
needs = ["build/backend/6_final.odb", "build/eco/backend/7_zero_dest.odb"]
