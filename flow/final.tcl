set design_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl
set start_time [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports

# fillers
# Decaps fill the wider gaps and plain fillers the rest, in both flavours so
# that each gap takes its neighbours' implant.
set filler_masters {}
foreach vt $vt_flavours {
  set suffix [string range $vt 0 end-2]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$suffix
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

# final checks
set unplaced 0
set unconnected 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
set antenna_violations [check_antennas -report_file $report_dir/6_final_antennas.rpt]
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers {signal 0 supply 0}
set stream [open $report_dir/6_final_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
    if {[regexp {net:(?!VDD\M|VSS\M)} $sources] || ![string match *net:* $sources]} {
      dict incr markers signal
    } else {
      dict incr markers supply
    }
  }
}
close $stream
set routed [design_is_routed]

# database, netlist and constraints
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# parasitics
# The kit's extraction rules hold one process model, so both corners are
# annotated from the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $results_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/6_final_$corner.spef
}

# reports
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/6_final_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/6_final_hold_ff.rpt
report_wire_length -summary > $report_dir/6_final_wires.rpt
report_cell_usage -verbose > $report_dir/6_final_cells.rpt
set clock_report_stage 6_final
source flow/report_clocks.tcl

set counts {cells 0 fillers 0 taps 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getName] in $filler_masters} {
    dict incr counts fillers
  } elseif {[$master getName] in $physical_only} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set summary [open $report_dir/6_final.rpt w]
foreach line [list \
  [format "utilization %.2f %% (cells, taps and macros over %.1f um2 of core)" $utilization $core_area] \
  [format "placed cells %d, %.1f um2 (no taps or fillers), %d taps, %d fillers" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $counts fillers]] \
  [format "placement: %d unplaced instances, %d supply pins without a net" $unplaced $unconnected] \
  [format "routing: %s, %d markers on signal nets, %d between supply shapes alone, %d antenna violations" \
    [expr {$routed ? "every net routed" : "open nets left"}] [dict get $markers signal] [dict get $markers supply] \
    $antenna_violations] \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]] \
  [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]] \
  [format "hold at SS: WNS %.1f ps" [worst_slack -min -corner ss]]] {
  puts "final: $line"
  puts $summary $line
}
close $summary
puts [format "final: done in %d s" [expr {[clock seconds] - $start_time}]]
