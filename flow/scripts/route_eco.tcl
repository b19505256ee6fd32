# ECO on the routed, filled database of a level: timing and slew repair with parasitics extracted
# from its own wires, then the level routed again. It reads and writes 6_1_fill.odb, between the
# flow's fill and final-report steps, in a folder of its own (make lane-eco).
#
# The stages before it repair with estimated wires (placement or global route). Once routed, the
# lane's extracted parasitics left data pins over the slew limit, clock leaves over the clock slew
# limit, and setup misses at the slow corner (runs/lane_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco {label} {
  global reports
  set file $reports/6_eco_$label.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts "route_eco: $label: [exec head -3 $file | tr \\n { }]"
}

extract
report_eco before

remove_fillers

# clock leaves first, then data slew and capacitance, then setup, then hold with the delay cells
# that the clock tree stage also frees for it
repair_clock_nets
repair_design
repair_timing -setup -repair_tns 100 -skip_pin_swap
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*]
detailed_placement

# Every signal wire goes and the level is routed again. Routing only the touched nets on the old
# wires stopped the detailed router with broken nets (checkConnectivity) and a crash; at 10,000
# cells a full route takes about a quarter of an hour.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "route_eco: $wires wires removed"
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations 30
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
report_eco after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
