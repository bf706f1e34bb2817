set design_db $::env(RESULTS_DIR)/3_place.odb
source flow/setup.tcl
set start_time [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUF* [$master getName]]}]
}

# buffers from a net down through buffers, and through clock gates if asked
proc buffer_tree {net {through_gates 0}} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_buffer $inst]} {
          lappend found $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$through_gates && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# port buffers
# A port that meets logic directly gets a buffer at its pin, so that the
# block's edge sees one known cell: inputs that feed gates or flops, outputs
# driven straight from a gate or a flop. Clock ports are left to the tree.
# The buffers are held, since timing repair would take out those on paths
# that have slack to spare.
set port_buffer_cell BUFx4_ASAP7_75t_L
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
set held_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV)} [$master getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    # a buffer or inverter that placement's repair put at the port stands in
    # for the port buffer, and is held so that later repair keeps it
    foreach iterm [$net getITerms] {
      set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$facing} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
        incr held_buffers
      }
    }
    continue
  }
  set pin_box [$bterm getBBox]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch [get_cells [$buffer getName]]
  incr port_buffers
}
detailed_placement
puts "cts: $port_buffers ports buffered at their pins, $held_buffers buffers from placement held at ports"

# scan enable tree
# The enable is constant in the functional constraints, so repair would see
# its buffers as idle. They are held as they stand.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_tree [buffer_tree $scan_enable_net]
set scan_enable_buffers [llength $scan_enable_tree]
set_dont_touch [get_cells [lmap inst $scan_enable_tree {$inst getName}]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clock gates off the clock net
# Each SRAM is clocked through its bank's clock gate. The gates are left out
# of the tree and hung on it afterwards in place of a leaf buffer, so that no
# macro tree of their own is built and the SRAMs are clocked with the
# registers. Each gate stands at its SRAM's clock pin and drives that pin
# alone, so it takes the size of a leaf buffer.
set sram_gate_cell ICGx4_ASAP7_75t_L
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [driver_of [[$inst findITerm clk] getNet]]
    if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} {
      error "cts: [$inst getName] is not clocked through a clock gate"
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    $gate setLocation $pin_x $pin_y
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    [$gate findITerm CLK] disconnect
    lappend srams $inst
    lappend sram_gates $gate
  }
}
detailed_placement

# roots near the centre of the sinks
# Each clock gets a root buffer at the mean position of its register clock
# pins (and for clk the SRAM clock pins), held by dont_touch so that the tree
# is built below it and fed from the clock pin on the east edge.
set root_cell BUFx16f_ASAP7_75t_L
foreach clock {clk reg_clk} {
  set points {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm [get_property $pin name]] getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {$clock eq "clk"} {
    foreach inst $srams {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
  set clock_net [[$block findBTerm $clock] getNet]
  set root [insert_buffer -net [$clock_net getName] -buffer_cell $root_cell -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_root]
  set_dont_touch [get_cells [$root getName]]
  puts [format "cts: %s root %s at (%.2f, %.2f) um, centre of %d sinks" $clock [$root getName] $x $y [llength $points]]
}
detailed_placement

# trees
# Clock wires are estimated on M5 (setup.tcl), where the trunk will run. The
# register-level nets keep to the signal layers, the rest to M5 and above.
set_routing_layers -signal M2-M7 -clock M5-M7
clock_tree_synthesis \
  -root_buf $root_cell \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 20 \
  -apply_ndr half
report_cts -out_file $report_dir/4_cts_tree.rpt

# SRAM clock gates on the register tree
# Each gate gets the same two stages as the registers of its nearest leaf
# without a clock gate: a branch buffer beside that leaf's parent, which
# drives the long wire into the SRAM band, and the gate itself at the SRAM's
# pin in place of the leaf buffer. The branch hangs on the net that feeds the
# parent, so the SRAM is clocked with the registers and not a level earlier
# or later.
set leaves {}
foreach inst [buffer_tree [[$block findBTerm clk] getNet]] {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      lappend leaves $inst
      break
    }
  }
}
foreach sram $srams gate $sram_gates {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [driver_of [[$nearest findITerm A] getNet]]
  [$gate findITerm CLK] connect [[$parent findITerm A] getNet]
  lassign [$parent getLocation] x y
  set branch_buffer [insert_buffer -load_pins [list [get_pins [$gate getName]/CLK]] \
    -buffer_cell [[$parent getMaster] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_branch -net_name sram_clock_branch]
  puts [format "cts: %s clock through %s and %s, beside %s, %.1f um from its leaf" [$sram getName] \
    [$branch_buffer getName] [$gate getName] [$parent getName] [expr {double($best) / $dbu}]]
}
detailed_placement

# constraints behind the tree
# The port budgets count from the mean arrival at the registers, which the
# constraints read once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# the long SRAM branches evened out with the rest of the tree
# The balancing step is the layout tool's own, so it stands in a hook that
# the tool's make include names; without the hook the tree stays as built.
if {[info exists ::env(CTS_BALANCE_HOOK)]} {
  source $::env(CTS_BALANCE_HOOK)
}
detailed_placement
estimate_parasitics -placement
set tree_time [clock seconds]
set tree_setup [worst_slack -max -corner ss]
set tree_hold [worst_slack -min -corner ff]
puts [format "cts: after the tree, setup at SS %.1f ps, hold at FF %.1f ps" $tree_setup $tree_hold]

# timing repair
# The SRAMs' 50 ps hold needs buffers at their inputs at FF. The hold margin
# covers the typical-only SRAM view's 10% derate and what routing adds.
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
set repair_time [clock seconds]

# reports
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/4_cts_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/4_cts_hold_ff.rpt
report_cell_usage -verbose > $report_dir/4_cts_cells.rpt
set clock_report_stage 4_cts
source flow/report_clocks.tcl

set counts {cells 0 taps 0 flops 0 buffers 0 clock_buffers 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    dict incr counts flops
  } elseif {[is_buffer $inst]} {
    dict incr counts buffers
  }
}
foreach clock {clk reg_clk} {
  set tree [llength [buffer_tree [[$block findBTerm $clock] getNet] 1]]
  dict incr counts clock_buffers $tree
  dict incr counts buffers -$tree
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set scan_enable_kept [llength [buffer_tree $scan_enable_net]]
set summary [open $report_dir/4_cts.rpt w]
foreach line [list \
  [format "utilization %.2f %% (cells, taps and macros over %.1f um2 of core)" $utilization $core_area] \
  [format "placed cells %d, %.1f um2 (no taps), of them %d flops, %d clock buffers and %d other buffers" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts flops] [dict get $counts clock_buffers] \
    [dict get $counts buffers]] \
  [format "scan enable tree: %d buffers before the tree, %d after repair" $scan_enable_buffers $scan_enable_kept] \
  [format "after the tree: setup at SS %.1f ps, hold at FF %.1f ps" $tree_setup $tree_hold] \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]] \
  [format "hold at FF: WNS %.1f ps, TNS %.1f ps (margin %d ps)" [worst_slack -min -corner ff] \
    [total_negative_slack -min -corner ff] $hold_margin] \
  [format "hold at SS: WNS %.1f ps" [worst_slack -min -corner ss]] \
  [format "time: tree %d s, repair %d s" [expr {$tree_time - $start_time}] [expr {$repair_time - $tree_time}]]] {
  puts "cts: $line"
  puts $summary $line
}
close $summary
if {$scan_enable_kept == 0} {
  error "cts: the scan enable lost its buffer tree"
}

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
puts [format "cts: done in %d s" [expr {[clock seconds] - $start_time}]]
