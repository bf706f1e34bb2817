set design_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/setup.tcl
set start_time [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target_utilization 0.56

source flow/lanes.tcl
source flow/ring.tcl

# placement density from the target utilization
# Bins may fill to six points over the core's target, which leaves the rows
# room for repair and the clock tree where the logic clusters. At ten points
# the bottom of the ring regions and the top of the lane columns packed to
# about 90% in some placements, and the route then started with dozens of
# gcell edges over the adjusted capacity there.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_utilization [expr {$cell_area / $row_area}]
set placement_density [expr {max($target_utilization + 0.06, $row_utilization + 0.05)}]
puts [format "place: cells %.1f um2 in %.1f um2 of rows (%.1f%%), density %.3f" \
  $cell_area $row_area [expr {100.0 * $row_utilization}] $placement_density]

global_placement -timing_driven -density $placement_density
set global_time [clock seconds]

source flow/scan_stitch.tcl

# design rules
# The functional constraints hold scan_en at 0, which keeps repair off its
# net, so the case is lifted while slew and load are repaired and the scan
# enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set repair_time [clock seconds]

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
set timing_time [clock seconds]

# stage checks
# The stage stops on an endpoint without a constraint, an illegal macro or a
# cell supply pin without a net. Names in the constraints that match nothing
# stop it in setup.tcl.
set stage_faults {}
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend stage_faults "unconstrained endpoints"
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend stage_faults "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend stage_faults "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend stage_faults "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $width > 0 && $height > 0} {
      lappend stage_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend stage_faults "$floating supply pins without a net"
}
if {$stage_faults ne {}} {
  puts "place: FAIL [join $stage_faults {; }]"
  exit 1
}

# reports
estimate_parasitics -placement
set report_dir $results_dir/reports
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/3_place_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/3_place_hold_ff.rpt
report_cell_usage -verbose > $report_dir/3_place_cells.rpt

set counts {cells 0 taps 0 macros 0 flops 0 buffers 0}
set tap_master ""
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set kind taps
    set tap_master $master
  } else {
    set kind cells
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
      dict incr counts flops
    } elseif {[string match BUF* [$master getName]]} {
      dict incr counts buffers
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
# The slow corner binds every setup path and the fast one every hold path, so
# the worst slacks over both corners are those of SS and FF.
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
set summary [open $report_dir/3_place.rpt w]
foreach line [list \
  [format "utilization %.2f %% (cells, taps and macros over %.1f um2 of core)" $utilization $core_area] \
  [format "placed cells %d, %.1f um2 (no taps), of them %d flops and %d buffers" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts flops] [dict get $counts buffers]] \
  [format "taps %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]] \
  [format "macros %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]] \
  [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]] \
  [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]] \
  [format "time: global placement %d s, repair_design %d s, timing repair %d s" \
    [expr {$global_time - $start_time}] [expr {$repair_time - $global_time}] [expr {$timing_time - $repair_time}]]] {
  puts "place: $line"
  puts $summary $line
}
close $summary

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog -remove_cells [list [$tap_master getName]] $results_dir/3_place.v

# congestion read
# A global route of the placed cells, after the database is written, tells
# where the wires will crowd. It has no clock tree yet.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $report_dir/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt
puts [format "place: done in %d s" [expr {[clock seconds] - $start_time}]]
