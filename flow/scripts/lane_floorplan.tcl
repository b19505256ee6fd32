source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(RESULTS_DIR)/1_synth.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Synthesis leaves one tie cell per constant in each module. One TIELO drove the 14 constant bits of
# the record FIFO's write data into all six entries (98 pins), whose slew broke the limit at every
# corner (lane-s, lane-t; runs/lane_eco.rst). Ties are split one per load, as at the top, ahead of the
# scan swap, whose scan_tie_low net must stay whole until the chains are stitched.
foreach cell_and_port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $cell_and_port tie_cell tie_port
  set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout $tie_lib/$tie_cell/$tie_port
}
# the split ties stand at the origin, outside the rows, until global placement places them
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

source flow/scripts/scan_swap.tcl

# cell and SRAM area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze: a 1:2 core, long side east to west, in whole rows, that the
# frozen netlist fills to CORE_UTILIZATION.
set core_width $::env(LANE_CORE_WIDTH)
set core_height $::env(LANE_CORE_HEIGHT)
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane_floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, %.1f%% filled" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# context SRAMs: one row against the north edge of the core, pins west, grouped at one end of the
# core. They block both horizontal layers (M2 and M4) over two thirds of the core's height, so every
# east-west net has to pass below them; grouped, they leave the rest of the core open full height.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set core [$block getCoreArea]
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]

# The SRAM pins sit every 0.144 um on M4 along one long edge, and each leaves that edge on M4. The
# M5 supply straps (pitch 5.4 um, pair from 0.3 to 0.804 um into the core) carry M2 to M5 via stacks
# in every row, which those M4 wires can't pass. So each SRAM's pin edge stands 3 um or more from a
# strap pair, counted in strap pitches from the core's west edge.
set strap_pitch [expr {round(5.4 * $microns)}]
set pair_offset [expr {round(0.3 * $microns)}]
set pair_width [expr {round(0.504 * $microns)}]
set clear [expr {round(3.0 * $microns)}]
set halo_x [expr {round($::env(MACRO_HALO_X) * $microns)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $microns)}]
proc pair_x {k} {
  global core strap_pitch pair_offset
  return [expr {[$core xMin] + $pair_offset + $k * $strap_pitch}]
}

# Three in a row at the west end, where the pin row has not begun: each pin edge 3 um east of a pair,
# three pitches apart, which leaves a channel of 7.84 um west of each SRAM. The lane's natural cut
# is smallest near its ends, so the SRAMs stand where the fewest nets have to pass below them.
set placements {}
foreach k {1 4 7} {
  lappend placements [list [expr {[pair_x $k] + $pair_width + $clear}] R0]
}

# The pins sit 0.06 um above the macro's origin and every 0.144 um, so an origin on a multiple of the
# M4 pitch puts every pin on an M4 track; off the tracks the router can't reach some of them. The row
# then stands up to one pitch below the core's north edge.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y [expr {(([$core yMax] - $macro_height) / $m4_pitch) * $m4_pitch}]
foreach inst $macros placement $placements {
  lassign $placement x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  puts [format "lane_floorplan: %s at (%.3f, %.3f) %s" [$inst getName] [expr {double($x) / $microns}] [expr {double($y) / $microns}] $orient]
}

# pins: middle of the south edge on M5, clk at the centre, bits ascending within each group
set pin_order {}
foreach group {desc_data desc_valid desc_ready desc_stamp clk rst_n ctx_clear ctx_clear_all ctx_clear_index
               rec_valid rec_ready rec_data rec_units rec_stamp scan_en scan_in scan_out} {
  set bits {}
  set pattern [format {^%s(\[([0-9]+)\])?$} $group]
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] { lappend pin_order [lindex $bit 1] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $pin_order} {
    error "lane_floorplan: [$bterm getName] has no place in the pin order"
  }
}

set track_offset 0.012
set track_pitch 0.048
set centre [expr {$track_offset + $track_pitch * round(($die_width / 2 - $track_offset) / $track_pitch)}]
set clock_index [lsearch -exact $pin_order clk]
set widest [expr {max($clock_index, [llength $pin_order] - 1 - $clock_index)}]
set tracks 4
while {$tracks > 1 && $widest * $tracks * $track_pitch > $core_width / 2 - 2.0} { incr tracks -1 }
set pin_pitch [expr {$tracks * $track_pitch}]
set index 0
foreach pin $pin_order {
  set x [expr {$centre + ($index - $clock_index) * $pin_pitch}]
  place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x 0.12] -pin_size {0.024 0.24}
  incr index
}
puts [format "lane_floorplan: %d pins every %.3f um, clk at x = %.3f" [llength $pin_order] $pin_pitch $centre]

# taps, and rows cut around the SRAM halos
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

source flow/scripts/lane_pdn.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
