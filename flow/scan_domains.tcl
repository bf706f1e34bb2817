# scan flops by clock, and the first stages of synchronizers
# Sourced by flow/scan_stitch.tcl, which stitches the chains, and by
# flow/scan_order.tcl, which orders them again once the clock tree stands.
set block [ord::get_db_block]

# scan flops by clock
set chains_per_clock {clk 16 reg_clk 1}
set domain {}
foreach clock [dict keys $chains_per_clock] {
  foreach register [all_registers -edge_triggered -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SI] ne "NULL"} {
      dict set domain $inst $clock
    }
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain $inst]} {
    puts "scan: [$inst getName] is clocked by neither clock"
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "scan: $unclocked scan flops without a clock of their own"
}

# first stages of synchronizers
# A chain must not end on a flop whose data comes from the other clock, so
# such a flop is never the last of a chain.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set first_stages {}
dict for {inst clock} $domain {
  set source [data_source $inst]
  if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    dict set first_stages $inst 1
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"
