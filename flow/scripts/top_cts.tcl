source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# the lane pins' ideal latency of the placement stage gives way to the built tree
unset_clock_latency [get_pins u_lane*/clk]

# clock wires are estimated on M5 for the band's tree, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the lanes get the H-tree, so their clock pins leave the net while the top's tree is built
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hcp_lane"} {
    [$inst findITerm clk] disconnect
  }
}
source [file join [file dirname [info script]] sram_clocks.tcl]
set sram_pins [detach_sram_clocks $block]

# Routed leaves of 18 flops over 28 um reached 107 ps of slew at the typical corner in the lane,
# against 60, so clusters are held to 10 flops within 16 um at both levels.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 10 -sink_clustering_max_diameter 16 \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

attach_sram_clocks $block $sram_pins

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] top_htree.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
hang_stray_sinks $block
pull_tied_registers $block
centre_clock_leaves $block
rehang_far_registers $block
centre_clock_leaves $block
gates_to_loads $block
detailed_placement
global_connect

source [file join [file dirname [info script]] gate_balance.tcl]
set_propagated_clock [all_clocks]
shorten_root_delay $block clk
balance_gated_branches $block clk 3

# the port budgets count from the tree's mean arrival from here on, with its wires estimated
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement
tee -file $reports/4_cts_skew.rpt {report_clock_skew -digits 1}
report_tap "after legalization"

source [file join [file dirname [info script]] cts_repair.tcl]
