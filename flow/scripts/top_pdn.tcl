source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_2_pins.odb 1_synth.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Each rail has bumps on a square lattice at the bump pitch, and the VSS
# lattice sits half a pitch off the VDD lattice in both directions. The
# lattices are centred on the die, and of the two ways to share the sites the
# one that gives the sparser rail more bumps is taken.
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_size $::env(TOP_BUMP_SIZE)
set step [expr { $bump_pitch / 2.0 }]
set columns [expr { int(([um [$die dx]] - $bump_size) / $step) + 1 }]
set rows [expr { int(([um [$die dy]] - $bump_size) / $step) + 1 }]
set bump_x0 [expr { ([um [$die dx]] - ($columns - 1) * $step) / 2.0 }]
set bump_y0 [expr { ([um [$die dy]] - ($rows - 1) * $step) / 2.0 }]

proc sites { count parity } {
  return [expr { ($count + 1 - $parity) / 2 }]
}
set even_rows [expr { min([sites $columns 0] * [sites $rows 0], [sites $columns 1] * [sites $rows 1]) }]
set odd_rows [expr { min([sites $columns 0] * [sites $rows 1], [sites $columns 1] * [sites $rows 0]) }]
set vdd_row_parity [expr { $odd_rows > $even_rows ? 1 : 0 }]
set vdd_x0 $bump_x0
set vdd_y0 [expr { $bump_y0 + $vdd_row_parity * $step }]

# M8 and M9 mesh
# The straps alternate nets every step, an odd fraction of the half bump
# pitch, so that every bump sits centred between straps of its own net, all
# under the pad. M8 straps stay narrower than M6's largest width (0.64 um),
# because each stack from M5 to M8 leaves an M6 and an M7 pad as tall as the
# M8 strap, and keep the 1 um that long M8 wires need between them.
proc mesh_layer { layer bump_origin core_origin half_pitch } {
  set width $::env(TOP_${layer}_WIDTH)
  set divisions $::env(TOP_${layer}_DIVISIONS)
  if { $divisions % 2 == 0 } {
    utl::error FLW 922 "TOP_${layer}_DIVISIONS must be odd"
  }
  set step [expr { $half_pitch / double($divisions) }]
  set pitch [expr { 2 * $step }]
  set offset [expr { fmod($bump_origin - $step - $core_origin, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  return [list $width [expr { $step - $width }] $pitch $offset]
}
lassign [mesh_layer M8 $vdd_y0 [um [$core yMin]] $step] m8_width m8_spacing m8_pitch m8_offset
lassign [mesh_layer M9 $vdd_x0 [um [$core xMin]] $step] m9_width m9_spacing m9_pitch m9_offset

# core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid top -layers {M4 M5} -widths 0.12 -spacings 0.072 -core_offsets 0.084
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

# Stacked vias from M5 to M8 cross M6 and M7, whose cuts need 45 nm of
# spacing, and V8 needs 57 nm: the cut pitches keep pdngen's arrays legal.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M4 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes, joined on their own M5 supply straps
define_pdn_grid -name lanes -macro -cells hcp_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}

# frame-buffer SRAMs, whose supply bars run on M4
# Each SRAM draws 3 mW, so the straps over them are wider than the band's.
# The grid's halo is one row shallower than the placement halo. At the full
# halo the core straps stopped short of the VSS rail of the first row above
# the SRAMs, which then reached the grid only in the gaps between the pairs
# (13.9 mV, 1.98%, in top-r8).
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set sram_grid_halo_y [expr { $::env(MACRO_ROWS_HALO_Y) - $row_height }]
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $sram_grid_halo_y \
    $::env(MACRO_ROWS_HALO_X) $sram_grid_halo_y] -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.408 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}

# A lane abstract leaves a thin margin inside its outline that its M5
# obstruction does not cover. Core straps there would join nothing, so
# temporary M5 obstructions fill the margin while pdngen runs. The lanes stand
# in R0, so their obstruction only shifts by the instance origin.
set m5 [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "hcp_lane" } {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  foreach obs [$master getObstructions] {
    if { [$obs getTechLayer] != $m5 } {
      continue
    }
    set x0 [expr { $x + [$obs xMin] }]
    set y0 [expr { $y + [$obs yMin] }]
    set x1 [expr { $x + [$obs xMax] }]
    set y1 [expr { $y + [$obs yMax] }]
    foreach strip [list \
      [list [$box xMin] [$box yMin] $x0 [$box yMax]] \
      [list $x1 [$box yMin] [$box xMax] [$box yMax]] \
      [list $x0 [$box yMin] $x1 $y0] \
      [list $x0 $y1 $x1 [$box yMax]]] {
      lassign $strip sx0 sy0 sx1 sy1
      if { $sx1 > $sx0 && $sy1 > $sy0 } {
        lappend keepouts [odb::dbObstruction_create $block $m5 $sx0 $sy0 $sx1 $sy1]
      }
    }
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# channel between the lane rows
# Lanes 2 and 3 take their pins on M5 from this channel, so the short core
# straps that pdngen leaves there are removed with their stacks up to M8.
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hcp_lane" } {
    lappend lane_boxes [$inst getBBox]
  }
}
set lane_rows [lsort -integer -unique [lmap box $lane_boxes { $box yMin }]]
set channel_bottom [expr { [lindex $lane_rows 0] + [[lindex $lane_boxes 0] getDY] }]
set channel_top [lindex $lane_rows end]
set removed 0
foreach net { VDD VSS } {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box yMin] < $channel_bottom || [$box yMax] > $channel_top } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getBlockVia]
        set layer [expr { $via == "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer] }]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getName] in { M5 M6 M7 } } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed supply shapes from the channel between the lane rows"

# The platform gives M8 and M9 no resistance, which stops the grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning -dont_require_terminals \
    -error_file $::env(REPORTS_DIR)/2_3_pdn_$net.rpt
}

# sign-off source points
# Each bump feeds the M9 straps of its own net that lie fully under the pad,
# at their crossings with M8 straps of that net, also under the pad.
proc net_wires { net_name layer_name } {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer_name } {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

set half [expr { $bump_size / 2.0 }]
set straps [dict create]
foreach net { VDD VSS } {
  dict set straps $net M8 [net_wires $net M8]
  dict set straps $net M9 [net_wires $net M9]
}
set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    if { ($column + $row + $vdd_row_parity) % 2 != 0 } {
      continue
    }
    set net [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
    set bump_x [expr { $bump_x0 + $column * $step }]
    set bump_y [expr { $bump_y0 + $row * $step }]
    set xs {}
    foreach box [dict get $straps $net M9] {
      lassign $box x0 y0 x1 y1
      if { $x0 >= $bump_x - $half && $x1 <= $bump_x + $half } {
        lappend xs [expr { ($x0 + $x1) / 2.0 }]
      }
    }
    set ys {}
    foreach box [dict get $straps $net M8] {
      lassign $box x0 y0 x1 y1
      if { $y0 >= $bump_y - $half && $y1 <= $bump_y + $half } {
        lappend ys [expr { ($y0 + $y1) / 2.0 }]
      }
    }
    if { [llength $xs] == 0 || [llength $ys] == 0 } {
      utl::error FLW 921 "no $net straps under the bump at ($bump_x, $bump_y)"
    }
    foreach x [lsort -real -unique $xs] {
      foreach y [lsort -real -unique $ys] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    dict incr bump_count $net
  }
}

set toml [open $::env(RESULTS_DIR)/hcp_top_power.toml w]
puts $toml "# written by flow/scripts/top_pdn.tcl: [dict get $bump_count VDD] VDD and\
  [dict get $bump_count VSS] VSS bumps of $bump_size um on a $bump_pitch um pitch per rail"
puts $toml "\[power\]"
foreach net { VDD VSS } {
  puts $toml "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $toml
puts "bumps: [dict get $bump_count VDD] VDD, [dict get $bump_count VSS] VSS,\
  [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] source points"

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
