set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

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
    puts "scan_stitch: [$inst getName] is clocked by neither clock"
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "scan_stitch: $unclocked scan flops without a clock of their own"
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
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# order by location
# Flops are read in a snake over bands of 16 rows, east to west in even bands
# and back in odd ones, so that most chains start and end near the scan pins
# on the east edge. The order is cut into chains of equal length.
set band_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_index 0
set report [open $results_dir/reports/scan_chains.tsv w]
puts $report "chain\tclock\tflops\tscan_in\tscan_out\twire_um"
dict for {clock chain_count} $chains_per_clock {
  set flops {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock eq $clock} {
      set location [$inst getLocation]
      set band [expr {([lindex $location 1] - [$core_box yMin]) / $band_height}]
      set x [lindex $location 0]
      set y [lindex $location 1]
      if {$band % 2 == 0} {
        set x [expr {-$x}]
        set y [expr {-$y}]
      }
      lappend flops [list $band $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
  set flops [lmap flop $flops {lindex $flop 3}]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    for {set tail [expr {[llength $members] - 1}]} {[dict exists $first_stages [lindex $members $tail]]} {incr tail -1} {
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    # stitch
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous_net
    }
    set wire 0
    set previous_location ""
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set location [$inst getLocation]
      if {$previous_location ne ""} {
        incr wire [expr {abs([lindex $location 0] - [lindex $previous_location 0]) \
          + abs([lindex $location 1] - [lindex $previous_location 1])}]
      }
      set previous_location $location
    }

    # the scan output leaves its tie-off for the chain's last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set next_net "NULL"
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set next_net [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }

    puts $report [format "%d\t%s\t%d\t%s\t%s\t%.1f" $chain_index $clock [llength $members] \
      [$scan_in getName] [$scan_out getName] [expr {double($wire) / $dbu}]]
    puts [format "scan_stitch: chain %2d on %s, %d flops, %.0f um of flop-to-flop distance" \
      $chain_index $clock [llength $members] [expr {double($wire) / $dbu}]]
    incr chain_index
  }
}
close $report
