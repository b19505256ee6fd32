# The lanes' register arrival as the top sees it, shared by the H-tree script (placed wires) and the
# ECO stage (extracted wires). Needs /opt/signoff/sdc.tcl and LANE_VIEW_DIR.
#
# Each lane view comes with a table of its mean register arrival behind the clock pin against the
# edge's transition at that pin (flow/scripts/block_abstract.tcl). The H-tree's arms are long
# unbuffered wires, so the transition at the lane pins is slow, and a single figure for an ideal
# edge left the top's tree balanced 41 ps too early at SS (runs/clock_trees.rst).

proc read_lane_latency {} {
  global lane_latency
  set lane_latency [dict create]
  foreach corner $::env(CORNERS) {
    set file $::env(LANE_VIEW_DIR)/hcp_lane_$corner.latency
    if {![file exists $file]} {
      utl::error FLW 934 "no lane latency file $file"
    }
    set handle [open $file]
    set table {}
    foreach line [split [read $handle] \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[llength $line] != 4} {
        utl::error FLW 936 "$file: cannot read '$line'"
      }
      foreach value $line {
        if {![string is double -strict $value]} {
          utl::error FLW 936 "$file: cannot read '$line'"
        }
      }
      lappend table $line
    }
    close $handle
    if {[llength $table] < 2} {
      utl::error FLW 937 "$file: a table of at least two transitions is needed"
    }
    dict set lane_latency $corner [lsort -real -index 0 $table]
  }
}

# latency behind a lane pin whose edge has the given transition (ps), linear between the table's
# rows; beyond its last row the line through the last two rows carries on. Column 1 is the mean,
# 2 the earliest register and 3 the latest.
proc lane_latency_at {corner slew {column 1}} {
  global lane_latency
  set table [dict get $lane_latency $corner]
  set low [lindex $table 0]
  foreach high [lrange $table 1 end] {
    if {$slew <= [lindex $high 0]} break
    set low $high
  }
  if {$high eq $low} { set low [lindex $table end-1] }
  set s0 [lindex $low 0]
  set l0 [lindex $low $column]
  set s1 [lindex $high 0]
  set l1 [lindex $high $column]
  return [expr {$l0 + ($l1 - $l0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Transition at a lane clock pin, in ps: with the slow and fast corners loaded, the late transition is
# the slow corner's and the early one the fast corner's.
proc lane_pin_slew {pin corner} {
  set property [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]
  return [get_property $pin $property]
}

# mean arrival at lane registers, in ps
proc lane_arrival {corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins [get_pins u_lane*/clk]
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk $corner]] + \
      [lane_latency_at $corner [lane_pin_slew $pin $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc htree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 941 "net [$net getName] has no driver"
}

# clock arrival at a pin of the H-tree, in ps
proc pin_clock_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc report_htree {label} {
  foreach corner $::env(CORNERS) {
    puts [format "htree: %s, %s corner: top registers %.1f ps, lane registers %.1f ps, skew over both levels %.1f ps" \
      $label $corner [mean_clock_arrival clk $corner] [lane_arrival $corner] [level_skew $corner 0.0]]
  }
}

# earliest and latest register arrival of the top at a corner, in ps
proc top_arrival_range {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# skew over the registers of both levels at a corner, in ps, with the top's registers moved by shift
proc level_skew {corner shift} {
  set lane_early 1e9
  set lane_late -1e9
  foreach pin [get_pins u_lane*/clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times clk $corner]]
    set slew [lane_pin_slew $pin $corner]
    set lane_early [expr {min($lane_early, $arrival + [lane_latency_at $corner $slew 2])}]
    set lane_late [expr {max($lane_late, $arrival + [lane_latency_at $corner $slew 3])}]
  }
  lassign [top_arrival_range $corner] top_early top_late
  return [expr {max($lane_late, $top_late + $shift) - min($lane_early, $top_early + $shift)}]
}

# worst skew over the corners, with the top moved by the shift given for each corner
proc worst_level_skew {shifts} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set shift [expr {[dict exists $shifts $corner] ? [dict get $shifts $corner] : 0.0}]
    set worst [expr {max($worst, [level_skew $corner $shift])}]
  }
  return $worst
}

proc tap_remove_delay {block tap_net} {
  set last [[htree_net_driver $tap_net] getInst]
  set inner [[$last findITerm A] getNet]
  set previous [htree_net_driver $inner]
  [$last findITerm A] disconnect
  [$last findITerm Y] disconnect
  $previous disconnect
  $previous connect $tap_net
  odb::dbInst_destroy $last
  odb::dbNet_destroy $inner
  gate_net_load $tap_net
}

proc tap_add_delay {block tap_net} {
  set driver [htree_net_driver $tap_net]
  set previous [$driver getInst]
  set index 1
  while {[$block findInst htree_top_delay_$index] ne "NULL"} { incr index }
  set name htree_top_delay_$index
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set box [$previous getBBox]
  $buffer setOrient [$previous getOrient]
  $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $tap_net
  # The tap net loses its extracted parasitics when its driver changes, and without a load the top's
  # tree read 28 ps early: in the first ECO of top-v2 one buffer seemed to add nothing, and once
  # routed the top's registers came 41 ps after the lanes at SS. gate_net_load (gate_skew.tcl, read
  # by the ECO stage) gives both nets their wire.
  gate_net_load $inner
  gate_net_load $tap_net
  return $name
}

# ECO stage: the tap delay chain set again from the extracted arrivals. The H-tree script balanced
# the top's registers against the lanes' on placed wires, and the routed taps came 25 to 34 ps later
# than that estimate (top-s, runs/clock_trees.rst). The chain is set for the least skew over the
# registers of both levels at the worse corner, with the lanes' earliest and latest registers from
# their views. Matching the mean arrivals instead left the top 17.8 ps after the lanes at SS in top-r3,
# and the skew at 115.1 ps, while FF had 26 ps to spare (runs/top_clock_spread.rst). The arms' wire
# delay is the same at every corner and the buffers' is not, so the corners move by different steps.
# BUFx4 delay buffers are removed from or added after the last one on the top's tap, beside it, one
# at a time while the worse corner's skew falls; legalisation and routing follow in the ECO. New nets
# have no extracted wires, so the figures after the ECO's extraction are the ones that count.
proc htree_rebalance {} {
  set block [ord::get_db_block]
  set tap_net [$block findNet htree_top_tap]
  if {$tap_net eq "NULL"} { utl::error FLW 938 "no htree_top_tap net" }

  foreach corner $::env(CORNERS) {
    puts [format "htree: ECO, lanes %.1f ps after the top's registers at the %s corner, skew over both levels %.1f ps" \
      [expr {[lane_arrival $corner] - [mean_clock_arrival clk $corner]}] $corner [level_skew $corner 0.0]]
  }

  set removed 0
  while {1} {
    set last [[htree_net_driver $tap_net] getInst]
    if {![string match htree_top_delay_* [$last getName]]} break
    set steps [dict create]
    foreach corner $::env(CORNERS) {
      dict set steps $corner [expr {[pin_clock_arrival [$last findITerm A] $corner] - [pin_clock_arrival [$last findITerm Y] $corner]}]
    }
    set now [worst_level_skew {}]
    set without [worst_level_skew $steps]
    puts [format "htree: ECO, worst skew %.1f ps, %.1f ps without %s" $now $without [$last getName]]
    if {$without >= $now} break
    tap_remove_delay $block $tap_net
    incr removed
  }
  if {$removed} {
    puts "htree: ECO, $removed delay buffers removed from the top's tap"
    return
  }

  set added 0
  while {$added < 12} {
    set now [worst_level_skew {}]
    set name [tap_add_delay $block $tap_net]
    set then [worst_level_skew {}]
    puts [format "htree: ECO, worst skew %.1f ps, %.1f ps with %s" $now $then $name]
    if {$then >= $now} {
      tap_remove_delay $block $tap_net
      break
    }
    incr added
  }
  puts "htree: ECO, $added delay buffers added on the top's tap"
}
