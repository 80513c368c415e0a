# Seacoast-REN constraints

if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
} else {
  set constraint_mode func
}
if {$constraint_mode ni {func shift}} {
  error "rename.sdc: SIGNOFF_MODE must be func or shift, not $constraint_mode"
}

# core_clk
if {$constraint_mode eq "func"} {
  create_clock -name core_clk -period 1250 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable
# scan_en is held low in func, so that every scan flop captures through D and every clock gate
# follows its enable. In shift it is timed as an input with its budget, since it switches between
# the last shift edge and the capture edge. The flow's repair sessions set rename_scan_en_free and
# time it in func as well, so that hold at the SE and test-enable pins is repaired there.
if {$constraint_mode eq "func" && !([info exists ::rename_scan_en_free] && $::rename_scan_en_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
# The hand-off timing views are written without the driving cell, because write_timing_model
# would count its delay into every arc and hide hold at the chip level.
if {![info exists ::env(RENAME_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10% on cell delays, because their Liberty has a typical view only.
set macro_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$constraint_mode eq "func"} {
  array set budget {decode 500 dispatch 560 flush 440 reg 625 retire 680 other 625}
} else {
  array set budget {decode 5000 dispatch 5000 flush 5000 reg 5000 retire 5000 other 5000}
}

# Decode
set decode_inputs [get_ports {decode_valid decode_lane_valid[*] decode_uop[*]}]
set_input_delay {*}$outside -max $budget(decode) $decode_inputs
set_input_delay {*}$outside -min 0 $decode_inputs
set_output_delay {*}$outside -max $budget(decode) [get_ports decode_ready]
set_output_delay {*}$outside -min 0 [get_ports decode_ready]

# Dispatch
set dispatch_outputs [get_ports {dispatch_valid dispatch_lane_valid[*] dispatch_uop[*]}]
set_output_delay {*}$outside -max $budget(dispatch) $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs
set_input_delay {*}$outside -max $budget(dispatch) [get_ports dispatch_credit]
set_input_delay {*}$outside -min 0 [get_ports dispatch_credit]

# Flush
set flush_inputs [get_ports {flush_valid flush_checkpoint[*] flush_lane[*]}]
set_input_delay {*}$outside -max $budget(flush) $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs

# Retire
set_input_delay {*}$outside -max $budget(retire) [get_ports {retire_count[*]}]
set_input_delay {*}$outside -min 0 [get_ports {retire_count[*]}]

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $budget(reg) $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max $budget(reg) $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# Reset and scan
set other_inputs [get_ports {core_rst scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget(other) $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $budget(other) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
