# one corner per session: with several corners loaded the fast view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
# views come from the routed block, or from its global route when the level above starts early
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
read_db $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(SET_RC_TCL)
  global_route
  estimate_parasitics -global_routing
}

# The view's checks at the data inputs are single figures, taken at the transition set here. The
# level above must keep its edges at these pins within it, so the view carries it as each input's
# max_transition. With an ideal edge here, a lane input at the end of 240 um of the top's M5 met
# setup at the top by 31 ps and missed it by 101 ps in flat timing, where its edge was 451 ps
# (runs/lane_inputs.rst).
set input_transition 150
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition -max $input_transition $data_inputs
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

set handle [open $out/${design}_$corner.lib]
set view [read $handle]
close $handle
set limited 0
set lines {}
set pin ""
foreach line [split $view \n] {
  lappend lines $line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && $pin ne "clk"} {
    lappend lines "${indent}max_transition : $input_transition;"
    incr limited
  }
}
if {$limited == 0} {
  utl::error FLW 940 "no input pin found in $out/${design}_$corner.lib"
}
set handle [open $out/${design}_$corner.lib w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "block_abstract: max_transition $input_transition ps on $limited input pins"

# Mean register arrival behind the clock pin, which the level above balances against, as a table
# over the edge's transition at the pin. Measured with an ideal edge alone, it was 41 ps (SS) and
# 20 ps (FF) short of the lanes' arrival behind the H-tree's unbuffered arms, and the top's tree was
# balanced that much too early (runs/clock_trees.rst). The level above reads the transition at each
# pin and interpolates.
# The earliest and latest register arrivals go with it, since the skew limit holds over the registers
# of both levels and the level above sets its tap delay against that limit.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set latency [open $out/${design}_$corner.latency w]
puts $latency "# $design $corner: transition at the clk pin (ps), mean, earliest and latest register arrival behind it (ps)"
foreach slew {0 20 40 80 120 160 200 240 280 320 360 400} {
  set_input_transition $slew [get_ports clk]
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {pin_corner time} $corners { lappend times [sta::time_sta_ui $time] }
  }
  if {![llength $times]} {
    utl::error FLW 942 "no register arrival behind the clk pin at $slew ps"
  }
  puts $latency [format "%d %.1f %.1f %.1f" $slew [mean_clock_arrival clk] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $latency

# The abstract's obstruction covers only the shapes that exist when it is written, so the view of the
# global route left the margin between core and outline open, and the lane's detailed router later
# filled it. A top routed on that view shorted to the merged lane (runs/top_lvs.rst). Every routing
# layer of the lane is therefore blocked over its whole outline.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
