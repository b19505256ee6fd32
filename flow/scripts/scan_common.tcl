# Shared by the scan stitch after placement and the stitch again after the clock tree: the clock
# port behind a clock pin, and the chains of each clock domain.
# the clock port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
    }
    set net [$input getNet]
  }
  return ""
}

# chains of each clock domain, from SCAN_CHAINS (clk:0-22 cfg_clk:23-23)
set domains {}
foreach entry $::env(SCAN_CHAINS) {
  regexp {^(\S+):([0-9]+)-([0-9]+)$} $entry -> clock first last
  dict set domains $clock [list $first $last]
}
