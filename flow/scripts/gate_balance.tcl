# The tree builder balances the branches behind each clock gate on levels, not on delay. In top-r3
# the registers behind u_merge/g_input[1].u_gate came out at 415 ps at SS, 45 ps before the band's
# median, and the band's registers spread over 102 ps (runs/top_clock_spread.rst). Each gated branch
# whose registers' mean arrival lies more than half a buffer's delay before the median of the level's
# registers gets a buffer after its gate, one per round, measured again after each round.

source [file join [file dirname [info script]] gate_skew.tcl]

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# registers of a clock at the level, their arrivals in ps, sorted
proc level_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

proc balance_gated_branches {block clock rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [level_arrivals $clock]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "gate_balance: round %d, %d registers, median %.1f ps, spread %.1f ps" \
      $round [llength $arrivals] $median $spread]

    set early {}
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set output [$gate findITerm GCLK]
      if {[$output getNet] eq "NULL"} continue
      set registers [branch_registers [$output getNet]]
      if {![llength $registers]} continue
      set sum 0.0
      foreach inst $registers { set sum [expr {$sum + [clock_arrival $inst]}] }
      set mean [expr {$sum / [llength $registers]}]
      if {$mean < $median - 12.0} { lappend early [list $gate $mean [llength $registers]] }
    }
    if {![llength $early]} break
    foreach item $early {
      lassign $item gate mean count
      gate_delay_buffer $block $gate gate_balance_[incr added]
      puts [format "gate_balance: %s, %d registers at %.1f ps, buffer %d" [$gate getName] $count $mean $round]
    }
    detailed_placement
  }
  puts "gate_balance: $added buffers after clock gates"
}

# The tree builder delays the root of the ungated registers' tree to match the gated branches, whose
# gates add their own delay. In top-r3 that tree held the level's latest registers, 58 ps after the
# median at SS, so the last of its delay buffers is removed while that tree holds the latest register
# and its mean stays within 20 ps of the median.
proc shorten_root_delay {block clock} {
  set removed 0
  while {1} {
    estimate_parasitics -placement
    set last ""
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
      if {[llength $loads] != 1} continue
      if {[string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} continue
      set registers [branch_registers [[$inst findITerm Y] getNet]]
      if {[llength $registers] < 50} continue
      set last $inst
      break
    }
    if {$last eq ""} break

    set arrivals [level_arrivals $clock]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set latest [lindex $arrivals end]
    set sum 0.0
    set group_latest 0.0
    foreach inst $registers {
      set arrival [clock_arrival $inst]
      set sum [expr {$sum + $arrival}]
      set group_latest [expr {max($group_latest, $arrival)}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
    puts [format "gate_balance: %s drives %d registers, mean %.1f ps, latest %.1f ps, level median %.1f ps, latest %.1f ps, buffer %.1f ps" \
      [$last getName] [llength $registers] $mean $group_latest $median $latest $delay]
    if {$group_latest < $latest - 1.0 || $mean - $delay < $median - 20.0} break

    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    incr removed
  }
  puts "gate_balance: $removed delay buffers removed from the ungated registers' root"
}
