# Delay on the clock input of a gated branch whose registers capture too early, read on extracted
# wires. The routed lane's gated branches come out up to 34 ps apart at SS where the tree stage saw 19
# (lane-v2), and its worst setup paths run from the late stage-5 branch into the early record FIFO
# entries (runs/lane_eco.rst). The tree builder cannot see the routed clock wires, so the ECO stage
# moves whole branches, one buffer at a time, while that improves the worse of the branch's capture
# and launch slack and leaves its hold slack above the margin.

proc branch_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend registers $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend registers {*}[branch_registers [$out getNet]]
        }
      }
    }
  }
  return $registers
}

# {capture setup, launch setup, hold} of a branch's registers, in ps
proc branch_slacks {registers} {
  set capture 1e9
  set launch 1e9
  set hold 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {D SI Q QN}} continue
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {$name eq "D"} {
        set capture [expr {min($capture, [get_property $pin slack_max])}]
      }
      if {$name in {D SI}} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
      if {$name in {Q QN}} {
        set launch [expr {min($launch, [get_property $pin slack_max])}]
      }
    }
  }
  return [list $capture $launch $hold]
}

# half-perimeter of a net's pins, in um
proc net_box_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $microns}]
}

# clock wire capacitance for nets whose extracted parasitics a change dropped
proc gate_net_load {net} {
  set_load [expr {0.145 * [net_box_length $net]}] [sta::find_net [$net getName]]
}

# The buffer goes after the gate, so that the net into the gate keeps its extracted parasitics and
# the gate's enable check stays as it was.
proc gate_delay_buffer {block gate name} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $output disconnect
  $output connect $inner
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set box [$gate getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setOrient [$gate getOrient]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  return [list $buffer $net $inner]
}

proc gate_delay_insert {block gate index} {
  lassign [gate_delay_buffer $block $gate eco_gate_delay_$index] buffer net inner
  gate_net_load $inner
  gate_net_load $net
  return [list $buffer $net $inner]
}

# Latest clock arrival of a branch's port registers behind the mean of every register, in ps at
# {slow fast}. Registers on port paths must stay within 50 ps of that mean at every corner, and in
# lane-r two buffers after the record FIFO's output gate put its output registers 52.1 ps late.
source /opt/signoff/sdc.tcl

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# registers whose data pin an input reaches, or which drive an output, through logic only
proc port_registers {block} {
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getName]]} continue
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} { dict set registers [$inst getName] 1 }
      } elseif {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getName]]} continue
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend backward [$in getNet] }
        }
      }
    }
  }
  return $registers
}

proc register_arrival {inst corner} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# {slow fast} lists of the latest port register behind the mean, and of the latest register
proc branch_lateness {registers ports} {
  set port_late {}
  set late {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set port_time -1e9
    set time -1e9
    foreach inst $registers {
      set arrival [register_arrival $inst $corner]
      if {$arrival eq ""} continue
      set time [expr {max($time, $arrival)}]
      if {[dict exists $ports [$inst getName]]} {
        set port_time [expr {max($port_time, $arrival - $mean)}]
      }
    }
    lappend port_late $port_time
    lappend late $time
  }
  return [list $port_late $late]
}

# earliest register arrival of the level at {slow fast}
proc earliest_arrival {block} {
  mean_clock_arrival clk slow
  set earliest {}
  foreach corner {slow fast} {
    set time 1e9
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      set arrival [register_arrival $inst $corner]
      if {$arrival ne ""} { set time [expr {min($time, $arrival)}] }
    }
    lappend earliest $time
  }
  return $earliest
}

# Removing a trial buffer does not bring back the extracted parasitics of the nets that it touched,
# so the count of buffers for each gate is chosen from the slacks read before any change, with the
# step of one BUFx4 as measured on lane-v2 (about 20 ps at SS and up to 15 ps at FF). Returns the clock
# nets whose pins changed, which the ECO's detailed route must route again.
proc delay_early_gates {block hold_floor limit} {
  set step_slow 20.0
  set step_fast 15.0
  set port_limit 40.0
  set ports [port_registers $block]

  # The skew limit of 100 ps holds over the registers of both levels, so a delayed branch stays
  # within 60 ps (SS) and 40 ps (FF) of the level's earliest register. In lane-r the delays after
  # the record FIFO's output gate alone spread the lane's registers from 229.8 to 321.9 ps at SS.
  lassign [earliest_arrival $block] earliest_slow earliest_fast
  set spread_slow 60.0
  set spread_fast 40.0
  set plan {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [branch_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    lassign [branch_slacks $registers] capture launch hold
    lassign [branch_lateness $registers $ports] port_late late
    lassign $port_late port_slow port_fast
    lassign $late late_slow late_fast
    set count 0
    while {$count < 3 && $capture + $count * $step_slow < 0.0} {
      set next [expr {$count + 1}]
      set now [expr {min($capture + $count * $step_slow, $launch - $count * $step_slow)}]
      set then [expr {min($capture + $next * $step_slow, $launch - $next * $step_slow)}]
      if {$then <= $now || $hold - $next * $step_fast < $hold_floor} break
      if {$port_slow + $next * $step_slow > $port_limit || $port_fast + $next * $step_fast > $port_limit} break
      if {$late_slow + $next * $step_slow > $earliest_slow + $spread_slow} break
      if {$late_fast + $next * $step_fast > $earliest_fast + $spread_fast} break
      set count $next
    }
    if {$count} { lappend plan [list $gate $registers $count $capture $launch $hold] }
  }

  set changed {}
  set index 0
  foreach item $plan {
    lassign $item gate registers count capture launch hold
    for {set buffer 0} {$buffer < $count && $index < $limit} {incr buffer} {
      set inserted [gate_delay_insert $block $gate [incr index]]
      lappend changed [[lindex $inserted 1] getName] [[lindex $inserted 2] getName]
    }
  }
  foreach item $plan {
    lassign $item gate registers count capture launch hold
    lassign [branch_slacks $registers] new_capture new_launch new_hold
    puts [format "gate_skew: %s, %d buffers: capture %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" \
      [$gate getName] $count $capture $new_capture $launch $new_launch $hold $new_hold]
  }
  puts "gate_skew: $index delay buffers after clock gates"
  return [lsort -unique $changed]
}
