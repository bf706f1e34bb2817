set design_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/setup.tcl
set start_time [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports
set extraction_rules $platform_dir/rcx_patterns.rules

proc timing_figures {} {
  return [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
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

# timing on the routed wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
lassign [timing_figures] routed_setup routed_setup_total routed_hold routed_hold_total
puts [format "eco: routed, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps (TNS %.1f ps)" \
  $routed_setup $routed_setup_total $routed_hold $routed_hold_total]
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_eco_hold_ff_before.rpt

# cells and nets as routed
# Each cell's master and place, and each signal net's pins, are kept to find
# what the repair changed.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# hold repair
# Each end under its margin at FF gets a buffer right in front of its pin,
# and the ends are timed again, for at most six rounds. repair_timing is not
# used here: on this block's extracted wires it also padded ends that met the
# margin, about 1,200 cells where 24 ends were under it. The margin covers
# the new wires and the gap between the flow's extraction and sign-off's.
# The SRAM inputs get 10 ps more, because their clock pins hang on branch
# wires of 50 to 100 um, and sign-off's extraction puts up to 10 ps more
# delay on these than the flow's does.
set hold_margin 10
set sram_hold_margin 20
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
  -filter "direction == input && name != clk"]
set delay_cell BUFx2_ASAP7_75t_L
set delay_buffers 0
set hold_rounds 0
set buffered {}
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental -allow_congestion
for {set round 0} {$round < 6} {incr round} {
  set missed {}
  foreach path_end [concat \
      [find_timing_paths -path_delay min -corner ff -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_margin] \
      [find_timing_paths -path_delay min -corner ff -to $sram_inputs -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $sram_hold_margin]] {
    dict set missed [get_full_name [$path_end pin]] [$path_end pin]
  }
  if {[dict size $missed] == 0} {
    break
  }
  dict for {name pin} $missed {
    set place {}
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} {
      lassign [$db_pin getAvgXY] found x y
      set place [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell {*}$place \
      -buffer_name hold_delay -net_name hold_delay
    dict incr buffered $name
    incr delay_buffers
  }
  incr hold_rounds
}
puts [format "eco: %d hold buffers in %d rounds, hold at FF %.1f ps" $delay_buffers $hold_rounds \
  [worst_slack -min -corner ff]]

# setup, if the hold buffers took it below zero
if {[worst_slack -max -corner ss] < 0} {
  repair_timing -setup
}
set repair_time [clock seconds]

# placement of the new and resized cells
# Every other cell is locked while the legalizer runs, so that only the
# repair's cells move and the routed wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells and nets that changed
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to route again" \
  $added $resized $moved $removed [dict size $touched]]

# wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $report_dir/5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set route_time [clock seconds]
set violations 0
set supply_markers 0
set stream [open $report_dir/5_eco_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
    if {[regexp {net:(?!VDD\M|VSS\M)} $sources] || ![string match *net:* $sources]} {
      incr violations
    } else {
      incr supply_markers
    }
  }
}
close $stream
set routed [design_is_routed]

write_db $results_dir/5_eco.odb
write_def $results_dir/5_eco.def

# timing on the wires of the patch
extract_parasitics -for_timing -ext_model_file $extraction_rules
lassign [timing_figures] eco_setup eco_setup_total eco_hold eco_hold_total
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/5_eco_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/5_eco_hold_ff.rpt
report_wire_length -summary > $report_dir/5_eco_wires.rpt
set clock_report_stage 5_eco
source flow/report_clocks.tcl

set listing [open $report_dir/5_eco_hold_buffers.tsv w]
puts $listing "pin\tbuffers"
dict for {name count} $buffered {
  puts $listing "$name\t$count"
}
close $listing

set summary [open $report_dir/5_eco.rpt w]
foreach line [list \
  [format "routed database: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" \
    $routed_setup $routed_setup_total $routed_hold $routed_hold_total] \
  [format "repair: hold margin %d ps (SRAM inputs %d ps), %d hold buffers at %d pins in %d rounds" \
    $hold_margin $sram_hold_margin $delay_buffers [dict size $buffered] $hold_rounds] \
  [format "cells: %d added, %d resized, %d moved, %d removed" $added $resized $moved $removed] \
  [format "detailed route: %d nets routed again, %d violations on signal nets, %d between supply shapes alone, %s" \
    [dict size $touched] $violations $supply_markers [expr {$routed ? "every net routed" : "open nets left"}]] \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $eco_setup $eco_setup_total] \
  [format "hold at FF: WNS %.1f ps, TNS %.1f ps" $eco_hold $eco_hold_total] \
  [format "hold at FF into the SRAMs: WNS %.1f ps" [get_property [lindex [find_timing_paths -path_delay min \
    -corner ff -to $sram_inputs] 0] slack]] \
  [format "hold at SS: WNS %.1f ps" [worst_slack -min -corner ss]] \
  [format "time: repair %d s, detailed route %d s, total %d s" [expr {$repair_time - $start_time}] \
    [expr {$route_time - $repair_time}] [expr {[clock seconds] - $start_time}]]] {
  puts "eco: $line"
  puts $summary $line
}
close $summary

if {$violations > 0 || !$routed} {
  error "eco: $violations violations on signal nets after detailed route[expr {$routed ? "" : ", open nets left"}]"
}
puts [format "eco: done in %d s" [expr {[clock seconds] - $start_time}]]
