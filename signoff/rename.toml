# Seacoast-REN rename block: sign-off configuration
include = ["signoff/rename.limits.toml", "signoff/rename.power.toml"]
design = "design.json"
patience = 4

[vars]
# The flow's and the back end's folders; others may be named with -D flow=FOLDER -D backend=FOLDER
flow = "build/flow"
backend = "build/backend"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$backend/6_final.odb"
gds = "$backend/6_final.gds"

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
patch = "tests/faults/fourstate_no_reset.patch"
command = "scripts/fourstate.sh"
says = "fourstate: FAIL register reads after reset"

[[fault]]
name = "queue_macro_turned"
build = "openroad -exit -no_init tests/faults/turn_queue_macro.tcl"
command = "make check-floorplan"
says = "FAIL macros"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "decode_pin_moved"
build = "openroad -exit -no_init tests/faults/move_decode_pin.tcl"
command = "make check-floorplan"
says = "FAIL pin_sides"
needs = ["build/flow/3_place.odb"]

# The back end's placed database has the chains and the spare groups, so this fault runs only in
# full sign-off runs, where that database is built.
[[fault]]
name = "chain_flop_dropped"
build = "openroad -exit -no_init tests/faults/drop_chain_flop.tcl"
command = "make check-floorplan CHECK_DB='$(CURDIR)/build/backend/3_place.odb'"
says = "FAIL scan_chains"
needs = ["build/backend/3_place.odb"]
release = true
