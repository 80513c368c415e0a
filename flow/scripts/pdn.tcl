# Seacoast-REN power grid

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the standard-cell grid
# The rails are tied to the M9 straps by via stacks. The M9 straps repeat every 10 um, five
# pairs to each 50 um bump pitch, so every bump lands on a strap of its own net. The M8 straps
# spread current between M9 straps. They are 0.12 um wide and sit beside the rails, not over
# them, because a wider strap or one over a rail keeps the stacks off that rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.69 -pitch 1.62 -offset 0.144 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}

# Connect the rails to M9, two cuts wide to keep the stacks narrow on the signal layers
# The cut pitch of 0.114 um on every level keeps V6 and V8 apart by their spacing rules.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Build the macro grid
# M5 straps over each macro cross its M4 supply pins and reach up to the M8 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5 -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are not connected"
}

write_db $::env(RESULTS_DIR)/3_pdn.odb
