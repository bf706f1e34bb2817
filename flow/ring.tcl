# ring registers by query
# The read-ahead ring's data registers are grouped by LLR index j, the 16
# entries' bits of LLR j in one cluster, because the read stage takes LLR j of
# every slot from that cluster to lanes j, 18 + j, 36 + j and 54 + j, and the
# SRAMs' LLR j bits enter only that cluster. The clusters stand side by side in
# LLR order over lanes 14 to 49, two lanes wide each, from 32 um up to the
# SRAM band. Left to global placement the ring formed one block west of the
# middle, and its 486 wires to the lanes crowded the top of the lane band.
set ring_first_lane 14
set ring_lanes 2
set ring_y0 32.0
set ring_height 31.0

set ring_clusters {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_assembler\.gen_ring\[(\d+)\]\.data_q\[(\d+)\]} $name match entry bit]} {
    continue
  }
  set llr [expr {$bit / 6}]
  dict lappend ring_clusters $llr [list [list $entry [expr {$bit % 6}]] $inst]
}
if {[dict size $ring_clusters] != 18} {
  error "ring: found registers for [dict size $ring_clusters] LLRs, expected 18"
}

set ring_width [expr {$ring_lanes * $pitch_dbu}]
set ring_per_row [expr {max(1, int($target_utilization * $ring_width / $flop_width))}]
set lane_top 0
foreach lane [dict keys $registers] {
  foreach item [dict get $registers $lane] {
    set lane_top [expr {max($lane_top, [[[lindex $item 1] getBBox] yMax])}]
  }
}
set ring_y0 [expr {max($ring_y0, double($lane_top) / $dbu)}]
set ring_rows {}
foreach entry $rows {
  if {[lindex $entry 0] >= round($ring_y0 * $dbu)} {
    lappend ring_rows $entry
  }
}
for {set llr 0} {$llr < 18} {incr llr} {
  set cluster [lsort -dictionary -index 0 [dict get $ring_clusters $llr]]
  set column_left [expr {round(($lane_x0 + ($ring_first_lane + $ring_lanes * $llr) * $lane_pitch) * $dbu)}]
  set column_right [expr {$column_left + $ring_width}]
  set slot_width [expr {$ring_per_row * $flop_width}]
  set row_index 0
  set placed 0
  while {$placed < [llength $cluster]} {
    if {$row_index >= [llength $ring_rows]} {
      error "ring: no room for LLR $llr"
    }
    lassign [lindex $ring_rows $row_index] row_y row
    incr row_index
    set row_x [[$row getBBox] xMin]
    set start [expr {$column_left + ($ring_width - $slot_width) / 2}]
    set start [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
    set x ""
    for {set shift 0} {$start - $shift >= $column_left || $start + $slot_width + $shift <= $column_right} \
        {incr shift $site_width} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {$x ne "" || $candidate < $column_left || $candidate + $slot_width > $column_right} {
          continue
        }
        set free 1
        if {[dict exists $blocked $row_y]} {
          foreach span [dict get $blocked $row_y] {
            if {[lindex $span 0] < $candidate + $slot_width && [lindex $span 1] > $candidate} {
              set free 0
            }
          }
        }
        if {$free} {
          set x $candidate
        }
      }
    }
    if {$x eq ""} {
      continue
    }
    for {set slot 0} {$slot < $ring_per_row && $placed < [llength $cluster]} {incr slot} {
      set inst [lindex $cluster $placed 1]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + $slot * $flop_width}] $row_y
      $inst setPlacementStatus LOCKED
      incr placed
    }
  }
  set top [expr {double($row_y + [[$row getBBox] dy]) / $dbu}]
  puts [format "ring: LLR %2d column %8.3f to %8.3f um, %d registers from %.3f to %.3f um" $llr \
    [expr {double($column_left) / $dbu}] [expr {double($column_right) / $dbu}] [llength $cluster] \
    [expr {double([lindex $ring_rows 0 0]) / $dbu}] $top]
}

# the ring's capture and slot-select logic stays with its cluster
# The cells between the SRAM read data and a cluster's registers, and between
# those registers and the lane read registers, are found by tracing through
# combinational cells, and each cluster's cells get a region over the cluster
# so that global placement keeps the 16-to-1 selects beside their inputs.
proc ring_trace {start_iterms direction limit} {
  set found {}
  set frontier $start_iterms
  for {set level 0} {$level < $limit && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$direction eq "forward"} {
        set others [$net getITerms]
      } else {
        set others {}
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            lappend others $candidate
          }
        }
      }
      foreach other $others {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        if {$direction eq "forward" && ![$other isInputSignal]} {
          continue
        }
        if {[dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach pin [$inst getITerms] {
          if {($direction eq "forward" && [$pin isOutputSignal]) || ($direction ne "forward" && [$pin isInputSignal])} {
            lappend next $pin
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set ring_owner {}
for {set llr 0} {$llr < 18} {incr llr} {
  set outputs {}
  set inputs {}
  foreach item [dict get $ring_clusters $llr] {
    set inst [lindex $item 1]
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {$name eq "QN" || $name eq "Q"} {
        lappend outputs $pin
      } elseif {$name eq "D"} {
        lappend inputs $pin
      }
    }
  }
  set cells [dict merge [ring_trace $outputs forward 12] [ring_trace $inputs backward 4]]
  dict for {name inst} $cells {
    dict lappend ring_owner $name $llr
  }
  set ring_cells($llr) $cells
}
set shared 0
dict for {name owners} $ring_owner {
  if {[llength $owners] > 1} {
    incr shared
  }
}
for {set llr 0} {$llr < 18} {incr llr} {
  set column_left [expr {round(($lane_x0 + ($ring_first_lane + $ring_lanes * $llr) * $lane_pitch) * $dbu)}]
  set region [odb::dbRegion_create $block ring_llr_$llr]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $column_left [expr {round($ring_y0 * $dbu)}] \
    [expr {$column_left + $ring_lanes * $pitch_dbu}] [expr {round(($ring_y0 + $ring_height) * $dbu)}]
  set group [odb::dbGroup_create $region ring_llr_$llr]
  set count 0
  dict for {name inst} $ring_cells($llr) {
    if {[llength [dict get $ring_owner $name]] == 1} {
      $group addInst $inst
      incr count
    }
  }
  foreach item [dict get $ring_clusters $llr] {
    $group addInst [lindex $item 1]
  }
  puts [format "ring: LLR %2d region holds %d logic cells" $llr $count]
}
puts "ring: $shared cells reach more than one cluster and stay free"
