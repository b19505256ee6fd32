# A lane's outputs are sized for the 5 fF load of the lane's constraints, about 25 um of top wire to
# a buffer input at the platform's 0.173 fF/um. Where the first top cell on an output's net lies
# farther away, a top buffer goes into the row nearest the pin, so that the top drives the long
# wire. Pins with no row within 25 um (the northern lanes' pins face the blocked channel) keep the
# lane's driver, and so do nets that are already routed.
proc lane_output_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hcp_lane"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# distance from a pin to the nearest other cell or port on its net
proc first_top_cell {iterm} {
  lassign [$iterm getAvgXY] - x y
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} continue
    lassign [$other getAvgXY] - other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    lassign [$bterm getFirstPinLocation] - other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# nearest point of any row at which a cell of the given width fits: distance, x, y
proc nearest_row_point {block x y width} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y] }
  }
  return $best
}

proc drive_lane_outputs {block master_name} {
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {25 * $unit}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 951 "lane_output_drivers: no master $master_name" }
  set width [$master getWidth]

  set added {}
  set routed 0
  set unreachable 0
  foreach iterm [lane_output_pins $block] {
    set net [$iterm getNet]
    set first [first_top_cell $iterm]
    if {$first eq "" || $first <= $reach} continue
    if {[$net getWire] ne "NULL"} {
      incr routed
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lassign [nearest_row_point $block $x $y $width] distance row_x row_y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$distance > $reach} {
      incr unreachable
      continue
    }

    set name lane_driver_[llength $added]
    set buffer [odb::dbInst_create $block $master $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    $buffer setLocation $row_x $row_y
    $buffer setPlacementStatus PLACED
    lappend added [list $buffer $iterm $pin [expr {$first / double($unit)}]]
  }

  if {![llength $added]} {
    puts "lane_output_drivers: no buffers added, $unreachable far pins with no row within reach,\
      $routed far pins on routed nets"
    return
  }

  # only the new buffers move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match lane_driver_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  foreach entry $added {
    lassign $entry buffer iterm pin first
    lassign [$iterm getAvgXY] - x y
    lassign [[$buffer findITerm A] getAvgXY] - buffer_x buffer_y
    puts [format "lane_output_drivers: %s %s, first top cell %.1f um, now %.1f um" $pin [$buffer getName] \
      $first [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($unit)}]]
  }
  puts "lane_output_drivers: [llength $added] buffers added, $unreachable far pins with no row within reach,\
    $routed far pins on routed nets"
}

drive_lane_outputs [ord::get_db_block] BUFx4_ASAP7_75t_L
