# A small picture of a routed level for runs/ and the README:
#   QT_QPA_PLATFORM=offscreen LAYOUT_ODB=build/lane/6_final.odb LAYOUT_PNG=runs/lane_routed.png \
#     LAYOUT_RESOLUTION=0.2 openroad -no_splash -exit scripts/layout_picture.tcl
# The resolution is in microns per pixel.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set resolution $::env(LAYOUT_RESOLUTION)

# highlights need the gui, which runs the script and returns
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # units by leading name, digits dropped
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"
        && [regexp {^(u_[a-z_]*[a-z])[0-9]*/} [$inst getName] -> unit]} {
      dict lappend cells $unit [$inst getName]
    }
  }
  # units of 100 cells or more, largest first
  set units {}
  dict for {unit names} $cells {
    if {[llength $names] >= 100} {
      lappend units [list $unit [llength $names]]
    }
  }
  set units [lsort -integer -decreasing -index 1 $units]

  # legend right of the die
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($micron)}]
  set bottom [expr {[$die yMin] / double($micron)}]
  set right [expr {[$die xMax] / double($micron)}]
  set top [expr {[$die yMax] / double($micron)}]
  set x [expr {$right + 10 * $resolution}]
  set y [expr {$top - 10 * $resolution}]
  set line [expr {18 * $resolution}]

  # highlight groups and legend colours
  foreach entry $units {group color} {2 cyan 0 green 1 yellow 3 magenta 8 orange 12 pink 7 #4080ff} {
    if {$entry eq "" || $group eq ""} {
      break
    }
    set unit [lindex $entry 0]
    foreach name [dict get $cells $unit] {
      gui::highlight_inst $name $group
    }
    add_label -position [list $x $y] -anchor "left center" -color $color $unit
    set y [expr {$y - $line}]
  }

  # h-tree
  if {[select -type Net -name htree_* -highlight 4] > 0} {
    select -type Inst -name htree_* -highlight 4
    add_label -position [list $x $y] -anchor "left center" -color red htree
  }

  # macro names, staggered where wider than the macro
  set shift $line
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {([^/]+)(/u_macro)?$} [$inst getName] -> label
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      if {[string length $label] * 9 * $resolution > [$box getDX] / double($micron)} {
        set y [expr {$y + $shift}]
        set shift [expr {-$shift}]
      }
      add_label -position [list $x $y] -color white $label
    }
  }

  set margin [expr {10 * $resolution}]
  save_image -resolution $resolution \
    -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
      [expr {$right + 140 * $resolution}] [expr {$top + $margin}]] \
    $::env(LAYOUT_PNG)
} false

# palette png, a third of the size
if {[auto_execok magick] ne ""} {
  exec magick $::env(LAYOUT_PNG) +dither -colors 64 $::env(LAYOUT_PNG)
}
