# Seacoast-REN clock tree balance

# Balance the tree
# The leaves and then the trunk's sinks (clock gates, free drivers and macro leaves) are first made
# alike. Each cell's own subtree delay, from its input to the mean arrival of its sinks (register
# and macro clock pins), is brought to the median of its level. A cell more than balance_step ps
# slow moves one size up its ladder (a clock gate at the top of its ladder moves its leaves up
# instead), and one as fast moves one size down. A trunk sink that is fast by more than pad_gap
# ps, or already at the bottom of its ladder, gets a pad buffer in front of it (a macro leaf is
# one stage shallower than a clock gate and its leaf). The trunk is then evened out level by level
# from the top, against the mean arrival of all register pins. A macro's clock is aimed
# macro_lead ps before its registers', which gives each input of the macro that much hold against
# the 50 ps that its model asks. Times are late arrivals at the slow corner without derates.
# The caller sets the stage's name, the parasitics command, whether pads may be added, and the
# rounds a level and the passes over the trunk (balance_stage, balance_parasitics, balance_pads,
# balance_rounds, balance_passes). Run again at global route on its routes, with sizes alone and
# three rounds, it raised the registers' mean by 11 ps and took setup from +26.7 to +8.4 ps
# (trial C3G), so only the tree stage runs it.
set balance_step 3.0
set pad_gap 15.0
set raise_limit 15.0
set macro_lead 6.0
set pad_cell BUFx4_ASAP7_75t_L
set ladders [dict create]
foreach ladder {
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx2 ICGx3 ICGx4 ICGx5}
} {
  set cells [lmap cell $ladder { string cat $cell _ASAP7_75t_L }]
  foreach cell $cells { dict set ladders $cell $cells }
}
proc tree_sinks {inst} {
  set pins {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock] || [string match SDFH* $master]} {
      lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      lappend pins {*}[tree_sinks $load]
    }
  }
  return $pins
}
proc input_pin {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc resize {inst step} {
  global ladders
  set master [[$inst getMaster] getName]
  set ladder [dict get $ladders $master]
  set index [expr {[lsearch $ladder $master] + $step}]
  if {$index < 0 || $index >= [llength $ladder]} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
  return 1
}
proc pad {inst} {
  global pad_cell pads branch_input
  set input [dict get $branch_input $inst]
  set net [$input getNet]
  set buffer [add_buffer $pad_cell clkbuf_pad_$pads [pin_point $input]]
  [$buffer findITerm A] connect $net
  $input disconnect
  $input connect [[$buffer findITerm Y] getNet]
  dict set branch_input $inst [$buffer findITerm A]
  incr pads
}
set register_sinks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend register_sinks [get_pins [$inst getName]/CLK]
  }
}
set level_cells [dict create]
set lead_of [dict create]
set trunk_levels 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clkbuf_trunk_(\d+)_} $name -> level]} {
    dict lappend level_cells trunk_$level $inst
    set trunk_levels [expr {max($trunk_levels, $level)}]
  } elseif {[string match clkbuf_free_* $name] || [string match ICG* $master]} {
    dict lappend level_cells gate $inst
  } elseif {[string match clkbuf_leaf_* $name]} {
    set macro_leaf 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_leaf 1 }
    }
    dict lappend level_cells [expr {$macro_leaf ? "gate" : "leaf"}] $inst
    if {$macro_leaf} { dict set lead_of $inst $macro_lead }
  }
}
set sinks_of [dict create]
set branch_input [dict create]
dict for {level cells} $level_cells {
  foreach inst $cells {
    dict set sinks_of $inst [tree_sinks $inst]
    dict set branch_input $inst [input_pin $inst]
  }
}
set pads 0

# Even out the leaves and the trunk's sinks
foreach level {leaf gate} {
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set delays [lmap inst [dict get $level_cells $level] {
      set input [dict get $branch_input $inst]
      expr {[mean_arrival [dict get $sinks_of $inst]] - \
        [get_property [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] arrival_max_rise]}
    }]
    if {$round == 1} { set target [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]] }
    set low 0.0
    set high 0.0
    set changed 0
    foreach inst [dict get $level_cells $level] delay $delays {
      set error [expr {$delay - $target + ([dict exists $lead_of $inst] ? [dict get $lead_of $inst] : 0.0)}]
      set low [expr {min($low, $error)}]
      set high [expr {max($high, $error)}]
      if {abs($error) <= $balance_step} continue
      if {$error > 0 && [resize $inst 1]} {
        incr changed
      } elseif {$error > 0 && $level eq "gate"} {
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
          set load [$iterm getInst]
          if {![$iterm isOutputSignal] && [string match clkbuf_leaf_* [$load getName]]} { incr changed [resize $load 1] }
        }
      } elseif {$error > 0} {
      } elseif {$balance_pads && $level eq "gate" && $error < -$pad_gap} {
        pad $inst
        incr changed
      } elseif {[resize $inst -1]} {
        incr changed
      } elseif {$balance_pads && $level eq "gate"} {
        pad $inst
        incr changed
      }
    }
    puts [format "$balance_stage: balance round %d, %s level: subtree delays %+.1f to %+.1f ps about %.1f, %d changed, %d pads" \
      $round $level $low $high $target $changed $pads]
    if {$changed == 0} break
    {*}$balance_parasitics
  }
}

# Even out the trunk from the top
# A branch that stays late at the top of its ladder raises the target, so that the others are
# padded up to it rather than settling about a mean it cannot reach. The target never rises more
# than raise_limit ps above the register pins' mean before the trunk is balanced, because each
# raise delays every other branch.
set ceiling [expr {[mean_arrival $register_sinks] + $raise_limit}]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  for {set level $trunk_levels} {$level >= 1} {incr level -1} {
    for {set round 1} {$round <= $balance_rounds} {incr round} {
      if {$round == 1} { set target [expr {min($ceiling, [mean_arrival $register_sinks])}] }
      set low 0.0
      set high 0.0
      set changed 0
      set arrivals [lmap inst [dict get $level_cells trunk_$level] { mean_arrival [dict get $sinks_of $inst] }]
      foreach inst [dict get $level_cells trunk_$level] arrival $arrivals {
        set error [expr {$arrival - $target}]
        if {$error > $balance_step && ![resize $inst 1]} {
          set target [expr {min($ceiling, max($target, $arrival - $balance_step))}]
        } elseif {$error > $balance_step} {
          incr changed
        }
      }
      foreach inst [dict get $level_cells trunk_$level] arrival $arrivals {
        set error [expr {$arrival - $target}]
        set low [expr {min($low, $error)}]
        set high [expr {max($high, $error)}]
        if {$error >= -$balance_step} continue
        if {$balance_pads && ($error < -$pad_gap || ![resize $inst -1])} {
          pad $inst
          incr changed
        } elseif {!$balance_pads} {
          incr changed [resize $inst -1]
        } else {
          incr changed
        }
      }
      puts [format "$balance_stage: balance pass %d round %d, trunk level %d: sinks %+.1f to %+.1f ps about %.1f, %d changed, %d pads" \
        $pass $round $level $low $high $target $changed $pads]
      if {$changed == 0} break
      {*}$balance_parasitics
    }
  }
}
puts [format "$balance_stage: register pins' mean arrival %.1f ps after balancing" [mean_arrival $register_sinks]]

