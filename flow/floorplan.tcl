set design_netlist $::env(RESULTS_DIR)/1_synth.v
source flow/setup.tcl
set start_time [clock seconds]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set site [$scan_master getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area with every flop counted as a scan flop
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock]} {
    dict set flops $inst 1
  }
}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[dict exists $flops $inst]} {
    set logic_area [expr {$logic_area + [master_area $scan_master]}]
  } else {
    set logic_area [expr {$logic_area + [master_area $master]}]
  }
}

# core and die
# The die is 1.6 wide to 1 high around a core of the target utilization. The
# core height is a whole multiple of 2.16 um (8 rows), so the core's top edge,
# where the SRAMs stand, falls on the M4 track grid of their pins.
set target_utilization 0.56
set die_aspect 1.6
set core_margin 2.16
set height_step 2.16
set tap_distance 25.0
set tap_master ""
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_L [$master getName]]
        && ($tap_master eq "" || [$master getWidth] < [$tap_master getWidth])} {
      set tap_master $master
    }
  }
}
set tap_area [master_area $tap_master]

# The die height h solves (1.6 h - 2 m) (h - 2 m) = core area for a margin m,
# and the taps are counted again for the core that results.
set m $core_margin
set a $die_aspect
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($logic_area + $macro_area + $tap_estimate) / $target_utilization}]
  set die_height [expr {(2.0 * $m * (1.0 + $a) + sqrt(pow(2.0 * $m * (1.0 + $a), 2) - 4.0 * $a * (4.0 * $m * $m - $core_area))) / (2.0 * $a)}]
  set core_height [expr {round(($die_height - 2.0 * $m) / $height_step) * $height_step}]
  set die_height [expr {$core_height + 2.0 * $m}]
  set die_width [expr {$a * $die_height}]
  set core_width [expr {$die_width - 2.0 * $m}]
  set row_count [expr {round($core_height / $row_height)}]
  set taps_per_row [expr {2 + ceil($core_width / (2.0 * $tap_distance))}]
  set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
}
puts [format "floorplan: %d flops counted at %.4f um2 (%s)" [dict size $flops] [master_area $scan_master] [$scan_master getName]]
puts [format "floorplan: logic %.1f um2, macros %.1f um2, taps about %.1f um2" $logic_area $macro_area $tap_estimate]
puts [format "floorplan: this netlist alone would give a die of %.3f x %.3f um" $die_width $die_height]

# frozen outline
# The outline was fixed at RTL freeze from the placed area after the scan swap
# of run r03 (20,032 um2 of cells, taps and SRAMs), at 56% utilization and 1.6:1.
set die_height 153.36
set die_width [expr {$a * $die_height}]
set core_height [expr {$die_height - 2.0 * $m}]
set core_width [expr {$die_width - 2.0 * $m}]
set row_count [expr {round($core_height / $row_height)}]
set core_utilization [expr {($logic_area + $macro_area + $tap_estimate) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $row_count]
puts [format "floorplan: planned utilization %.2f%% (target %.0f%%)" \
  [expr {100.0 * $core_utilization}] [expr {100.0 * $target_utilization}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/macros.tcl

# taps
# The row keep-out beside the SRAMs is the one that macros.tcl sized the
# channels for, so every row piece in a channel is long enough for a tap.
tapcell \
  -distance $tap_distance \
  -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] \
  -halo_width_x $macro_row_keepout \
  -halo_width_y $macro_row_keepout

source flow/pins.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

# utilization after the swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "floorplan: utilization after the scan swap %.2f%% (cells, taps and macros %.1f of %.1f um2)" \
  [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
puts [format "floorplan: done in %d s" [expr {[clock seconds] - $start_time}]]
