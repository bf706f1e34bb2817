set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_x0 [[odb::dbDoubleProperty_find $block lane_x0] getValue]
set lane_pitch [[odb::dbDoubleProperty_find $block lane_pitch] getValue]
set lane_count [[odb::dbIntProperty_find $block lane_count] getValue]

# lane registers by query
# A lane's registers sit in its own instance, gen_lane[i].u_lane, and are
# stacked from the row-bus pins northwards in the order that data leaves the
# lane: output and skid, header, accumulate, align, read. Within a register
# the bits go in index order, rows of an accumulator first.
set stage_order {out 0 skid 1 header 2 acc 3 align 4 read 5}
set registers {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_assembler\.gen_lane\[(\d+)\]\.u_lane\.([^$]+)} $name match lane path]} {
    continue
  }
  regexp {([A-Za-z0-9_]+)(\[\d+\])*$} $path match register
  set rank [dict size $stage_order]
  dict for {prefix order} $stage_order {
    if {[string match ${prefix}* $register]} {
      set rank $order
      break
    }
  }
  set key [list $rank $register {*}[regexp -all -inline {\d+} $path]]
  dict lappend registers $lane [list $key $inst]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $registers $lane]} {
    error "lanes: no registers found for lane $lane"
  }
}

# rows below the SRAM band, south first
set lane_right [expr {round(($lane_x0 + $lane_count * $lane_pitch) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= round($lane_x0 * $dbu) && [$box xMax] >= $lane_right} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# blocked sites: taps and endcaps
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# stack shape
# A column holds as many flops side by side as fit at the target utilization,
# so the lane's own logic has room between its registers.
set flop_master [[lindex [dict get $registers 0] 0 1] getMaster]
set flop_width [$flop_master getWidth]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set pitch_dbu [expr {round($lane_pitch * $dbu)}]
set flops_per_row [expr {max(1, int($target_utilization * $pitch_dbu / $flop_width))}]

set column_report [open $results_dir/reports/lane_columns.tsv w]
puts $column_report "lane\tx_min_um\tx_max_um\tregisters\ty_min_um\ty_max_um"
set largest 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set stack [lsort -dictionary -index 0 [dict get $registers $lane]]
  set column_left [expr {round(($lane_x0 + $lane * $lane_pitch) * $dbu)}]
  set column_right [expr {$column_left + $pitch_dbu}]
  set slot_width [expr {$flops_per_row * $flop_width}]
  set row_index 0
  set placed 0
  while {$placed < [llength $stack]} {
    lassign [lindex $rows $row_index] row_y row
    incr row_index
    set row_x [[$row getBBox] xMin]

    # centre the flops in the column, then step aside from a tap
    set start [expr {$column_left + ($pitch_dbu - $slot_width) / 2}]
    set start [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
    set candidates [list $start]
    for {set shift $site_width} {$start - $shift >= $column_left || $start + $slot_width + $shift <= $column_right} \
        {incr shift $site_width} {
      lappend candidates [expr {$start - $shift}] [expr {$start + $shift}]
    }
    set x ""
    foreach candidate $candidates {
      if {$candidate < $column_left || $candidate + $slot_width > $column_right} {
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
        break
      }
    }
    if {$x eq ""} {
      continue
    }
    for {set slot 0} {$slot < $flops_per_row && $placed < [llength $stack]} {incr slot} {
      set inst [lindex $stack $placed 1]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + $slot * $flop_width}] $row_y
      $inst setPlacementStatus LOCKED
      incr placed
    }
  }
  set top [expr {double($row_y + [[$row getBBox] dy]) / $dbu}]
  set largest [expr {max($largest, [llength $stack])}]
  puts $column_report [format "%d\t%.3f\t%.3f\t%d\t%.3f\t%.3f" $lane \
    [expr {double($column_left) / $dbu}] [expr {double($column_right) / $dbu}] [llength $stack] \
    [expr {double([lindex $rows 0 0]) / $dbu}] $top]
  puts [format "lanes: lane %2d column %8.3f to %8.3f um, %d registers up to %.3f um" $lane \
    [expr {double($column_left) / $dbu}] [expr {double($column_right) / $dbu}] [llength $stack] $top]
}
close $column_report
puts [format "lanes: %d flops a row in a %.3f um column, at most %d registers a lane" \
  $flops_per_row $lane_pitch $largest]
