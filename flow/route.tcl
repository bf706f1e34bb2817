set design_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
set start_time [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports

proc count_markers {report_file} {
  set signal 0
  set supply 0
  set stream [open $report_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      if {[regexp {net:(?!VDD\M|VSS\M)} $sources] || ![string match *net:* $sources]} {
        incr signal
      } else {
        incr supply
      }
    }
  }
  close $stream
  return [list $signal $supply]
}

# edges over the adjusted capacity, from the router's closing summary
# The router writes a congestion report only when edges are left over, so the
# count is read from its summary, and a route without that summary stops.
proc global_route_counted {report_file} {
  file delete $report_file
  with_output_to_variable text {global_route -verbose -allow_congestion -congestion_report_file $report_file}
  puts -nonewline $text
  if {![regexp {GRT-0111\] Final number of vias} $text]} {
    error "route: the global route gave no closing summary"
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity} $text match count]} {
    return $count
  }
  return 0
}

# scan enable tree
# The enable is constant in the functional constraints, so repair would see
# its buffers as idle. They are held as they stand.
set scan_enable_buffers {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend scan_enable_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
set_dont_touch [get_cells [lmap inst $scan_enable_buffers {$inst getName}]]

# layers
# Signals route on M2 to M7 and reach M1 only at pins. Clock nets above the
# register level keep to M5 and up.
set_routing_layers -signal M2-M7 -clock M5-M7

# capacity
# Demand is horizontal and local: at the top of the lane columns and in the
# window band the align network's wires cross the columns of M9 via stacks,
# while the vertical layers stay under a quarter used. The grid staggers those
# stacks (pdn.tcl). M4 and M6 carry the long horizontal wires, so they keep
# 90% of their tracks for the global router.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

set first_overflow [global_route_counted $report_dir/5_route_congestion_first.rpt]
estimate_parasitics -global_routing

# The reference register of the port budgets is picked again on globally
# routed clock wires.
read_sdc $sdc_file
set global_setup [worst_slack -max -corner ss]
set global_hold [worst_slack -min -corner ff]
puts [format "route: first global route, %d gcell edges over capacity, setup at SS %.1f ps, hold at FF %.1f ps" \
  $first_overflow $global_setup $global_hold]
set global_time [clock seconds]

# antennas
# The kit's LEF has no antenna rules, so this finds nothing today; it stays
# for a technology LEF that has them.
repair_antennas
check_antennas -report_file $report_dir/5_route_antennas.rpt

# repair on global routes
# Hold gets more margin here than after the tree, since rerouting the
# repaired nets took most of that margin back.
set hold_margin 15
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set overflow [global_route_counted $report_dir/5_route_congestion.rpt]
estimate_parasitics -global_routing
set repaired_setup [worst_slack -max -corner ss]
set repaired_hold [worst_slack -min -corner ff]
puts [format "route: after repair, %d gcell edges over capacity, setup at SS %.1f ps, hold at FF %.1f ps" \
  $overflow $repaired_setup $repaired_hold]
set repair_time [clock seconds]

# gate to detailed routing
# The edges counted here are over the adjusted capacity, with a quarter of the
# tracks (a tenth on M4 and M6) held back, and none has run out of tracks. In
# the first layout with the read-ahead ring, 148 such edges at the top of the
# lane band and beside the ring clusters were routed with no violation in 75 s.
# A route far over that, or a clock missed by more than 5%, goes back to
# placement instead.
set overflow_limit 200
set setup_limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
if {$overflow > $overflow_limit || $repaired_setup < $setup_limit} {
  error [format "route: %d gcell edges over capacity (at most %d) and setup at SS %.1f ps (at least %.1f ps) after global route" \
    $overflow $overflow_limit $repaired_setup $setup_limit]
}

# detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set route_time [clock seconds]
lassign [count_markers $report_dir/5_route_drc.rpt] violations supply_markers
set unrouted [expr {[design_is_routed] ? 0 : 1}]

write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/5_route_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_route_hold_ff.rpt
report_wire_length -summary > $report_dir/5_route_wires.rpt
set clock_report_stage 5_route
source flow/report_clocks.tcl

with_output_to_variable design_area {report_design_area}
set summary [open $report_dir/5_route.rpt w]
foreach line [list \
  [format "global route: %d gcell edges over capacity at first, %d after repair" $first_overflow $overflow] \
  [format "global route: setup at SS %.1f ps, hold at FF %.1f ps; after repair %.1f ps and %.1f ps" \
    $global_setup $global_hold $repaired_setup $repaired_hold] \
  [format "detailed route: %d violations on signal nets, %d between supply shapes alone, %s" $violations \
    $supply_markers [expr {$unrouted ? "open nets left" : "every net routed"}]] \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]] \
  [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]] \
  [format "instances %d, %s" [llength [$block getInsts]] [string trim $design_area]] \
  [format "time: global route %d s, repair %d s, detailed route %d s" [expr {$global_time - $start_time}] \
    [expr {$repair_time - $global_time}] [expr {$route_time - $repair_time}]]] {
  puts "route: $line"
  puts $summary $line
}
close $summary
puts [format "route: done in %d s" [expr {[clock seconds] - $start_time}]]
