# Seacoast-REN detailed routing of an ECO's touched nets

# Sourced by the timing ECO and the ECO for integer register 0, after the touched nets have lost
# their wires and global route has given them guides.
#
# The database keeps every net's global route from the routing stage. The router routes every net
# that has guides, whether or not it still has its wires, so it is handed only the nets without
# wires: every net that keeps its wires loses its guides first, and its guides are kept aside.
# Should the router find a pin without an access point (DRT-1231), that pin's net loses its wires,
# gets its guides back and the router runs again, up to five times; any other error stops the
# stage. The marker count of the router's report is returned; a missing report is an error. A
# marker report is written after every pass, so that the markers can be read while the router runs.
#
# The clock tree's trunk nets carry a non-default rule of double spacing (flow/scripts/cts.tcl).
# The router holds a net that keeps its wires to that rule too, at the clock buffers' and gates'
# pins on M1 and M2, where the routing stage's own router accepted the wires; those markers (about
# 750 on M1 and 550 on M2 in the ECO for integer register 0) cannot be removed, since their nets are
# not routed again, and the router does not end. The rule is therefore taken off every net that
# keeps its wires for the ECO's router, and put back on afterwards. A net that is routed again gets
# its rule back before the router runs on it.

proc eco_guides_aside {block} {
  global eco_ndr_aside
  set eco_ndr_aside {}
  set aside {}
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set eco_ndr_aside [$net getName] [list $net $rule]
      $net setNonDefaultRule NULL
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    if {[$net getWire] eq "NULL"} {
      incr kept
      continue
    }
    set saved {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isJumper]]
    }
    dict set aside [$net getName] $saved
    $net clearGuides
    incr cleared
  }
  puts "eco_route: $kept nets without wires keep their guides; $cleared routed nets lose theirs;\
    [dict size $eco_ndr_aside] routed nets lose their non-default rule"
  return $aside
}

# Put each non-default rule taken off back on its net
proc eco_rules_back {{name ""}} {
  global eco_ndr_aside
  set names [expr {$name eq "" ? [dict keys $eco_ndr_aside] : [list $name]}]
  foreach name $names {
    if {![dict exists $eco_ndr_aside $name]} continue
    lassign [dict get $eco_ndr_aside $name] net rule
    $net setNonDefaultRule $rule
    dict unset eco_ndr_aside $name
  }
}

proc eco_guides_back {net aside} {
  set name [$net getName]
  if {![dict exists $aside $name]} {
    error "eco_route: no guides were kept for net $name"
  }
  foreach saved [dict get $aside $name] {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
  }
  eco_rules_back $name
}

proc eco_detailed_route {prefix report drt_args} {
  set block [ord::get_db_block]
  set aside [eco_guides_aside $block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1 {*}$drt_args} result]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {$attempt >= 5 || [llength $pins] == 0} {
      eco_rules_back
      error "$prefix: detailed_route failed: $result"
    }
    # The database keeps the escapes of bus brackets in its names, as the message prints them, so
    # the cell is looked up under the printed name first and under the name without escapes second.
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "$prefix: detailed_route found no access point on $pin, whose cell is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "$prefix: no access point on $pin; its net [$net getName] is routed again (attempt $attempt)"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        eco_guides_back $net $aside
      }
    }
  }
  eco_rules_back

  # Put back the guides of the nets that kept their wires
  # A later ECO on the written database estimates every net's wires from its guides.
  foreach name [dict keys $aside] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] > 0} continue
    eco_guides_back $net $aside
  }
  if {![file exists $report]} {
    error "$prefix: the router's marker report $report is missing"
  }
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "$prefix: the router left $markers markers"
  return $markers
}
