# A clock gate's registers can stand apart from the rest, beside the logic that reads them, with no
# leaf of their gate near them. Registers that stay more than 20 um from their leaf buffer after
# rehang_far_registers get a leaf buffer of their own, of the same master and driven from the same net,
# so they keep their gate and their level of the tree. centre_clock_leaves then places it among them.
# A threshold of 12 um added 190 buffers and cost setup after global route (runs/clock_trees.rst).
proc split_far_registers {block} {
  set unit [$block getDbUnitsPerMicron]
  set far [expr {20 * $unit}]
  set group [expr {12 * $unit}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers [leaf_registers $net]
    set distant {}
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      if {[centre_distance $driver $x $y] <= $far} continue
      lappend distant [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {![llength $distant]} continue

    # registers within 12 um of the median of the distant ones share the new leaf
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set x0 [lindex $xs $middle]
    set y0 [lindex $ys $middle]
    set moving {}
    foreach entry $distant {
      lassign $entry iterm x y
      if {abs($x - $x0) + abs($y - $y0) <= $group} { lappend moving $iterm }
    }
    if {![llength $moving]} continue

    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    incr added
    set name far_leaf_$added
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $leaf
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $leaf
      puts [format "far_leaves: %s moved from leaf %s to %s" [[$iterm getInst] getName] [$net getName] [$leaf getName]]
    }
    set box [$driver getBBox]
    $buffer setLocation [expr {$x0 - [$box getDX] / 2}] [expr {$y0 - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "far_leaves: $added leaf buffers added for registers far from their leaf"
}
