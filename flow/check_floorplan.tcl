if {[info exists ::env(CHECK_DB)]} {
  set design_db $::env(CHECK_DB)
} else {
  set design_db $::env(RESULTS_DIR)/3_place.odb
}
source flow/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc chain_successors {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
      continue
    }
    set outputs {}
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend outputs $pin
      } elseif {[$pin isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [$inst findITerm CLK] eq "NULL"} {
      set found [concat $found [chain_successors [[lindex $outputs 0] getNet]]]
    }
  }
  return $found
}
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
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

# targets
set die_aspect 1.6
set target_utilization 56.0
set utilization_tolerance 1.0
set placed_utilization_limit 66.0
set channel_minimum 15.0
set macro_row_keepout 1.0
set tapped_row_width 14.0
set lane_count 64
set chains_per_clock {clk 16 reg_clk 1}

# faults that must be caught
# CHECK_FAULT moves one row-bus pin into another lane, turns one SRAM's pins
# away from its channel, or cuts the head of one scan chain, in this session
# only.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {(\d+)\D*$} [string map {\\ ""} [$inst getName]] match bank
    dict set banks $bank $inst
  }
}
set lane_x0 [[odb::dbDoubleProperty_find $block lane_x0] getValue]
set lane_pitch [[odb::dbDoubleProperty_find $block lane_pitch] getValue]
if {[info exists ::env(CHECK_FAULT)]} {
  switch $::env(CHECK_FAULT) {
    pin {
      place_pin -pin_name {rb_data[8]} -layer M5 \
        -location [list [expr {$lane_x0 + 2.5 * $lane_pitch}] 0] -force_to_die_boundary
      puts "check_floorplan: fault: rb_data\[8\] moved into lane 2"
    }
    macro {
      [dict get $banks 0] setPlacementStatus PLACED
      [dict get $banks 0] setOrient R0
      puts "check_floorplan: fault: bank 0 turned to R0"
    }
    chain {
      set head [lindex [chain_successors [[$block findBTerm {scan_in[3]}] getNet]] 0 1]
      set scan_input [$head findITerm SI]
      $scan_input disconnect
      $scan_input connect [[$head findITerm QN] getNet]
      puts "check_floorplan: fault: [$head getName] taken off scan_in\[3\]"
    }
    default {
      error "check_floorplan: unknown fault $::env(CHECK_FAULT)"
    }
  }
}

# die and utilization
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set aspect [expr {double([$die_box dx]) / [$die_box dy]}]
result [expr {abs($aspect - $die_aspect) < 0.005}] "die aspect" \
  [format "%.3f x %.3f um, %.4f:1" [um [$die_box dx]] [um [$die_box dy]] $aspect]

set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core_box dx]] * [um [$core_box dy]])}]
if {$unplaced > 0} {
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "utilization" \
    [format "%.2f%% of the core before placement, target %.0f%%" $utilization $target_utilization]
} else {
  result [expr {$utilization <= $placed_utilization_limit}] "utilization" \
    [format "%.2f%% of the core once placed, at most %.0f%%" $utilization $placed_utilization_limit]
}

# SRAMs
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5}}] "SRAM banks" "found [dict keys $banks]"
set previous_right ""
for {set bank 0} {$bank < 6} {incr bank} {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set expected [expr {$bank % 2 ? "R0" : "MY"}]
  set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
  if {$bank % 2} {
    set faces [expr {[$pin_box xMin] == [$box xMin]}]
  } else {
    set faces [expr {[$pin_box xMax] == [$box xMax]}]
  }
  result [expr {[$inst getOrient] eq $expected && $faces}] "bank $bank orientation" \
    "[$inst getOrient], pins on the [expr {$faces ? {channel} : {wrong}}] side"
  result [expr {[$box yMax] == [$core_box yMax] && [$inst getPlacementStatus] in {LOCKED FIRM}}] \
    "bank $bank position" [format "(%.3f, %.3f) to (%.3f, %.3f), %s" [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
  if {$previous_right ne ""} {
    set gap [um [expr {[$box xMin] - $previous_right}]]
    if {$bank % 2} {
      result [expr {$gap >= $channel_minimum}] "channel of banks [expr {$bank - 1}] and $bank" \
        [format "%.3f um, at least %.0f um" $gap $channel_minimum]
    } else {
      result [expr {$gap >= 0.0 && $gap < 1.0}] "banks [expr {$bank - 1}] and $bank back to back" \
        [format "%.3f um apart" $gap]
    }
  }
  set previous_right [$box xMax]
}

# keep-outs and rows
set short_rows {}
set near_rows {}
set untapped_rows {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $tapped_row_width} {
    lappend short_rows [$row getName]
  }
  dict for {bank inst} $banks {
    set macro [$inst getBBox]
    set keepout [expr {round($macro_row_keepout * $dbu)}]
    if {[$box xMin] < [$macro xMax] + $keepout && [$box xMax] > [$macro xMin] - $keepout
        && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin] - $keepout} {
      lappend near_rows [$row getName]
    }
  }
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {!$tapped} {
    lappend untapped_rows [$row getName]
  }
}
result [expr {$short_rows eq {}}] "row pieces" "[llength $short_rows] under $tapped_row_width um"
result [expr {$near_rows eq {}}] "SRAM keep-out" "[llength $near_rows] rows within $macro_row_keepout um of an SRAM"
result [expr {$untapped_rows eq {}}] "taps" "[llength $untapped_rows] row pieces without a tap"

# pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}
set sram_bottom [$core_box yMax]
dict for {bank inst} $banks {
  set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
}
set wrong_side {}
set lane_right [expr {round(($lane_x0 + $lane_count * $lane_pitch) * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    result [expr {[lsort -unique $layers] eq {M9}}] "supply pins of $name" "on [lsort -unique $layers]"
    continue
  }
  if {$box eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  lassign $box layer x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  if {[regexp {^rb_data\[(\d+)\]$} $name match bit]} {
    set lane [expr {$bit / 8}]
    set left [expr {round(($lane_x0 + $lane * $lane_pitch) * $dbu)}]
    set right [expr {round(($lane_x0 + ($lane + 1) * $lane_pitch) * $dbu)}]
    set ok [expr {$layer eq "M5" && $y_min == [$die_box yMin] && $x >= $left && $x < $right}]
  } elseif {[string match rb_* $name]} {
    set ok [expr {$layer eq "M5" && $y_min == [$die_box yMin] && $x >= $lane_right}]
  } elseif {[string match dm_* $name]} {
    set ok [expr {$layer eq "M4" && $x_min == [$die_box xMin] && $y_max < $sram_bottom}]
  } else {
    set ok [expr {$layer eq "M4" && $x_max == [$die_box xMax]}]
  }
  if {!$ok} {
    lappend wrong_side [format "%s %s (%.3f, %.3f)" $name $layer [um $x] [um $y]]
  }
}
result [expr {$wrong_side eq {}}] "signal pin sides and layers" \
  "[llength $wrong_side] misplaced[expr {$wrong_side eq {} ? {} : {: }}][join [lrange $wrong_side 0 9] {, }]"

# routing and supply layers
set signal_low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set signal_high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$signal_low eq "M2" && $signal_high eq "M7"}] "signal layers" "$signal_low to $signal_high"
# straps on M8 and M9 only, and the SRAMs' own stacks keep M8 off the macros
set strap_layers {}
set m8_over_sram 0
set m8_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ni {STRIPE FOLLOWPIN}} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set strap_layers $layer 1
      if {$layer eq "M8"} {
        incr m8_straps
        dict for {bank inst} $banks {
          set macro [$inst getBBox]
          if {[$shape xMin] < [$macro xMax] && [$shape xMax] > [$macro xMin]
              && [$shape yMin] < [$macro yMax] && [$shape yMax] > [$macro yMin]} {
            incr m8_over_sram
          }
        }
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
result [expr {$strap_layers eq {M1 M2 M8 M9} && $m8_straps > 0 && $m8_over_sram == 0}] "grid layers" \
  "rails and straps on $strap_layers, $m8_straps M8 straps, $m8_over_sram over an SRAM"

# lane registers
set outside {}
set lane_registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_assembler\.gen_lane\[(\d+)\]\.u_lane\.} $name match lane] && [$inst findITerm CLK] ne "NULL"} {
    incr lane_registers
    set box [$inst getBBox]
    set left [expr {round(($lane_x0 + $lane * $lane_pitch) * $dbu)}]
    set right [expr {round(($lane_x0 + ($lane + 1) * $lane_pitch) * $dbu)}]
    if {![$inst isPlaced] || [$box xMin] < $left || [$box xMax] > $right} {
      lappend outside $name
    }
  }
}
if {$unplaced == 0} {
  result [expr {$outside eq {} && $lane_registers > 0}] "lane registers in their columns" \
    "[llength $outside] of $lane_registers outside"
}

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst 1
  }
}
set stitched 0
dict for {inst dummy} $scan_flops {
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  result 1 "scan chains" "not stitched yet, [dict size $scan_flops] scan flops"
} else {
  set domain {}
  foreach clock [dict keys $chains_per_clock] {
    foreach register [all_registers -edge_triggered -cells -clock $clock] {
      dict set domain [sta::sta_to_db_inst $register] $clock
    }
  }
  set seen {}
  set chain_lengths {}
  set chain_index 0
  dict for {clock chain_count} $chains_per_clock {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
      set length 0
      set problem ""
      set last ""
      while {$problem eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
          set problem "[llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
          break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          if {$item ne "scan_out\[$chain_index\]"} {
            set problem "ends on $item"
          }
          break
        }
        if {[dict exists $seen $item]} {
          set problem "[$item getName] twice"
          break
        }
        dict set seen $item 1
        if {![dict exists $domain $item] || [dict get $domain $item] ne $clock} {
          set problem "[$item getName] not on $clock"
        }
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
      }
      if {$problem eq "" && $last ne ""} {
        set source [data_source $last]
        if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
          set problem "ends on a synchronizer's first stage"
        }
      }
      dict lappend chain_lengths $clock $length
      result [expr {$problem eq ""}] "scan chain $chain_index" "$clock, $length flops[expr {$problem eq {} ? {} : ", $problem"}]"
      incr chain_index
    }
  }
  set lengths [dict get $chain_lengths clk]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 2}] "clk chain balance" "lengths differ by $spread"
  result [expr {[dict size $seen] == [dict size $scan_flops]}] "scan flops in chains" \
    "[dict size $seen] of [dict size $scan_flops]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
