# Delay cells are chosen at the tree stage on estimated wires, and each path keeps them through the
# ECO. On the routed lane-r2, descriptor inputs kept 141 ps of delay at SS with 38 ps of hold slack
# at FF and missed setup by 8.7 ps, while ctx_clear_all missed hold by 11.9 ps with 85.6 ps of setup
# slack. The hold repair could not mend the second (RSZ-0064), since its one delay cell (HB4xp67)
# takes more than that slack at SS (runs/lane_inputs_window.rst). Each delay cell on a path that
# misses either margin is therefore swapped to the master that leaves the most of the worse margin.

proc delay_masters {} {
  set masters {}
  foreach pattern {BUFx2_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*} {
    foreach cell [get_lib_cells */$pattern] {
      set name [get_name $cell]
      if {$name ni $masters} { lappend masters $name }
    }
  }
  return $masters
}

proc delay_cell_margin {name setup_margin hold_margin} {
  set pin [get_pins $name/Y]
  set setup [expr {[get_property $pin slack_max] - $setup_margin}]
  set hold [expr {[get_property $pin slack_min] - $hold_margin}]
  return [expr {min($setup, $hold)}]
}

proc retune_hold_cells {block setup_margin hold_margin} {
  set masters [delay_masters]
  set changed 0
  set examined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match HB* [[$inst getMaster] getName]] && ![regexp {(^|/)hold[0-9]+$} $name]} continue
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} continue
    set original [[$inst getMaster] getName]
    set best_master $original
    set best [delay_cell_margin $name $setup_margin $hold_margin]
    if {$best >= 0.0} continue
    incr examined
    foreach master $masters {
      if {$master eq $original} continue
      replace_cell $name $master
      set margin [delay_cell_margin $name $setup_margin $hold_margin]
      if {$margin > $best + 0.1} {
        set best $margin
        set best_master $master
      }
    }
    replace_cell $name $best_master
    if {$best_master ne $original} {
      incr changed
      puts [format "hold_retune: %s %s to %s, worse margin %.1f ps" $name $original $best_master $best]
    }
  }
  puts "hold_retune: $changed of $examined delay cells short of a margin swapped"
}

# An endpoint that still misses hold after the repair and the swaps gets a delay cell in front of its
# pin, which the swaps then size, in up to three passes. In lane-r3 the first register of scan chain 14 stood 90 um from
# its port buffer and missed hold by 14.6 ps at every corner, with no delay cell on the path, and the
# hold repair added none (RSZ-0064).
proc mend_hold_endpoints {block setup_margin pass} {
  # the path ends lapse with the first change, so the endpoints are read first
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
    lappend misses [list [get_full_name [$path pin]] [get_property $path slack]]
  }
  set index 0
  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_margin + 30.0} {
      puts "hold_retune: $name left, its setup slack is short"
      continue
    }
    incr index
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_mend_${pass}_$index \
      -net_name hold_mend_net_${pass}_$index
    puts [format "hold_retune: delay cell %d of pass %d before %s, hold slack %.1f ps" $index $pass $name $slack]
  }
  puts "hold_retune: $index delay cells added before endpoints that miss hold"
  return $index
}
