# The flow's constraints for the top: the functional constraints with scan_en left free, so that
# placement, the clock tree and routing repair hold on the shift paths as well. Sign-off times each
# mode from its own file (the functional and the shift constraints), not from this one.
source constraints/hcp_top.sdc

# Left free, scan_en would be timed into the cfg_clk flops' scan multiplexers and clock gates under
# the functional 1 ns bound on clk-to-cfg_clk crossings. That bound is for the functional crossings,
# where scan_en is held at 0 and these paths do not exist; while the chains shift, the shift
# constraints time scan_en at their 10 ns period. Only setup is cut here: hold on these paths is
# still repaired.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks cfg_clk]

# lane register arrival before the tree
# hcp_top.sdc leads the lane clock pins by 200 ps before the tree, but the lane view's own tree is
# 256 to 290 ps at the slow corner, so the lane registers stood 70 ps after the top's and placement
# saw every path into a lane that much easier than the balanced tree makes it. The lead is the view's
# mean register arrival at the 40 ps transition that the H-tree's legs give (30 to 50 ps in top-r5).
source flow/scripts/htree_balance.tcl
read_lane_latency
set clock_pin_transition 40
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -[lane_latency_at slow $clock_pin_transition] [get_pins u_lane*/clk]
}

# lane scan input budget
# The lane was built with its scan inputs arriving 650 ps after its mean register arrival, 400 ps of
# them outside the block, and flat timing holds the top to that. The lane view times these paths
# against the lane's own inner paths instead, which leave about 70 ps more: in top-r5 the wires to
# u_lane2 took 259.5 ps, the top's timing passed them, and flat timing missed the budget by 9.5 ps.
# A path delay from the scan ports to each lane scan input gives the repairs the budget's required
# time. It replaces the view's setup check but keeps its terms: the early clock at the lane pin, the
# uncertainty and the view's setup at the pin. The value is therefore the lane's late mean register
# arrival behind the pin, plus the pin's spread of late over early arrival, the budget, the
# uncertainty and that setup. Sign-off times the view's own check, and flat timing the budget.
set scan_input_budget 650
set setup_uncertainty 30
set late_derate 1.05
set view_setup [dict create]
set view [open $::env(LANE_SLOW_LIB)]
set pin ""
set check ""
foreach line [split [read $view] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set check "" }
  regexp {timing_type : (\w+);} $line -> check
  if {$check ne "setup_rising"} continue
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {[regexp {^\s*values\((.*)\);} $line -> values]} {
    if {![regexp {^"(-?[0-9.eE+-]+)"$} $values -> value]} {
      error "$::env(LANE_SLOW_LIB): setup of $pin is not a single figure"
    }
    dict set view_setup $pin $edge $value
  }
}
close $view

set lane_arrival [dict create]
foreach lane_clock [get_pins u_lane*/clk] {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    sta::worst_slack_cmd max
    set vertex [lindex [$lane_clock vertices] 0]
    set late [dict get [::clock_arrival::edges $vertex rise max] {clk slow rise}]
    set early [dict get [::clock_arrival::edges $vertex rise min] {clk slow rise}]
    set slew [lane_pin_slew $lane_clock slow]
    set arrival [expr {[sta::time_sta_ui [expr {$late - $early}]] + [lane_latency_at slow $slew] * $late_derate}]
  } else {
    set arrival [lane_latency_at slow $clock_pin_transition]
  }
  dict set lane_arrival [file dirname [get_full_name $lane_clock]] $arrival
}

dict for {lane arrival} $lane_arrival {
  foreach pin [get_pins $lane/scan_in*] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $view_setup $port rise] || ![dict exists $view_setup $port fall]} {
      error "$::env(LANE_SLOW_LIB): no setup check at $port"
    }
    foreach edge {rise fall} {
      set limit [expr {$arrival + $scan_input_budget + $setup_uncertainty + [dict get $view_setup $port $edge]}]
      set_max_delay [expr {min($limit, 1000)}] -from [get_ports scan_in*] -${edge}_to $pin
    }
  }
}
