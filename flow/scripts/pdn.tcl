# Seacoast-REN power grid

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the standard-cell grid
# The M9 straps carry the current north and south from the bumps, and the M8 straps carry it east
# and west. M8 has a strap of each rail's net in every gap between rails, 0.12 um wide, so that
# the via stacks from the rails to M9 pass between them. The M9 straps are 1.44 um wide and
# alternate between the nets every 2.5 um, VDD at x = 6.4 + 5k um. pdngen draws every second
# strap of each net, the one at x = 6.4 + 10k for VDD, and ties every rail to it with a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.135 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.44 -spacing 1.06 -pitch 10.0 -offset 4.24 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# Connect the rails and M8 to M9
# The stacks are two cuts wide to keep them narrow on the signal layers. The cut pitch of 0.114 um
# on every level keeps V6 and V8 apart by their spacing rules.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Build the macro grid
# M5 straps over each macro cross its M4 supply pins and reach up to the M8 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5 -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M5}
# Each macro strap takes a single-cut stack at every M8 strap of its net that it crosses. Their
# landings on M6 and M7 drew 2,761 router markers over the macros in run B7, but with only every
# second or every fourth of them the drop at the macros' supply pins rose over the 3% limit
# (sign-off's IR scripts on B7's database: VSS 3.06% and 4.07%; runs/backend_fifth_pass.rst).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Add the M9 straps that carry no via stacks
# pdngen ties every rail to every M9 strap of its net, and a stack at every 5 um would double the
# stacks that the signal layers must route around. The straps between the stacked ones are drawn
# here, 5 um east of them, with the same width, and joined to each M8 strap of their net by the
# via that pdngen made for the same crossing. They are block pins like pdngen's.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set shift [ord::microns_to_dbu 5.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set m8_straps {}
  set crossing_via NULL
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$crossing_via eq "NULL" && $via ne "NULL" && [string match via8_9_* [$via getName]]} {
          set crossing_via $via
          set crossing_swire $swire
        }
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      switch [[$shape getTechLayer] getName] {
        M8 { lappend m8_straps $box }
        M9 { lappend straps $box }
      }
    }
  }
  if {$crossing_via eq "NULL"} {
    error "pdn: no M8 to M9 via on $net_name"
  }
  set port [lindex [$net getBTerms] 0]
  set added 0
  set vias 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set new_x0 [expr {$x0 + $shift}]
    set new_x1 [expr {$x1 + $shift}]

    # Span the M8 straps that the new strap crosses whole
    set crossed {}
    foreach m8_strap $m8_straps {
      lassign $m8_strap sx0 sy0 sx1 sy1
      if {$sx0 <= $new_x0 && $sx1 >= $new_x1 && $sy0 >= $y0 && $sy1 <= $y1} {
        lappend crossed $m8_strap
      }
    }
    if {[llength $crossed] == 0} continue
    set new_y0 [tcl::mathfunc::min {*}[lmap m8_strap $crossed {lindex $m8_strap 1}]]
    set new_y1 [tcl::mathfunc::max {*}[lmap m8_strap $crossed {lindex $m8_strap 3}]]
    odb::dbSBox_create $crossing_swire $m9 $new_x0 $new_y0 $new_x1 $new_y1 STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 $new_x0 $new_y0 $new_x1 $new_y1
    $pin setPlacementStatus FIRM
    incr added

    # Join it to each M8 strap of the net
    foreach m8_strap $crossed {
      lassign $m8_strap sx0 sy0 sx1 sy1
      odb::dbSBox_create $crossing_swire $crossing_via [expr {($new_x0 + $new_x1) / 2}] \
        [expr {($sy0 + $sy1) / 2}] STRIPE
      incr vias
    }
  }
  puts "pdn: $net_name has $added M9 straps without stacks, joined to M8 by $vias vias"
}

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
