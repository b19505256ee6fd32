source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# clock wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] sram_clocks.tcl]
set sram_pins [detach_sram_clocks $block]

# The routed leaves of 18 flops over 28 um reached 107 ps of slew at the typical corner against
# 60, so clusters are held to 10 flops within 16 um.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 10 -sink_clustering_max_diameter 16 \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

attach_sram_clocks $block $sram_pins
source [file join [file dirname [info script]] clock_leaves.tcl]
hang_stray_sinks $block
pull_tied_registers $block
centre_clock_leaves $block
gates_to_loads $block

detailed_placement

# The port budgets count from the register nearest the tree's mean arrival from here on. It is
# chosen with the tree's wires estimated: chosen without them, it was 21 ps early at the fast
# corner once routed (runs/lane_eco.rst).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt

source [file join [file dirname [info script]] cts_repair.tcl]
