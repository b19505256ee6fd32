# Leaf buffers of the gated branches stood up to 23 um from the registers that they drive, and those
# leaves broke the 60 ps clock slew limit at the typical corner (runs/clock_trees.rst). Each buffer
# that drives only register clock pins is moved to the centre of its registers before legalisation.
proc centre_clock_leaves {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[$master isBlock] || ![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        set leaf 0
        break
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$leaf || $driver eq "" || [llength $xs] < 2} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} continue

    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    $driver setLocation [expr {[lindex $xs $middle] - $width / 2}] [expr {[lindex $ys $middle] - $height / 2}]
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "clock_leaves: $moved leaf buffers moved to the median of their registers"
}
