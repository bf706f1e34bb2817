if {[info exists ::env(CHECK_DB)]} {
  set design_db $::env(CHECK_DB)
} else {
  set design_db $::env(RESULTS_DIR)/6_final.odb
}
if {[info exists ::env(LANE_COLUMNS)]} {
  set column_file $::env(LANE_COLUMNS)
} else {
  set column_file $::env(RESULTS_DIR)/reports/lane_columns.tsv
}
read_db $design_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "check_lanes: PASS $item: $detail"
  } else {
    puts "check_lanes: FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# lane geometry as the lane placement stored it
# The block properties give the columns, the placement's table gives each
# column's stack height and register count. Both must be there and agree.
foreach name {lane_x0 lane_pitch} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    puts "check_lanes: FAIL lane geometry: no property $name in $design_db"
    exit 1
  }
  set $name [$property getValue]
}
set property [odb::dbIntProperty_find $block lane_count]
if {$property eq "NULL"} {
  puts "check_lanes: FAIL lane geometry: no property lane_count in $design_db"
  exit 1
}
set lane_count [$property getValue]
if {![file readable $column_file]} {
  puts "check_lanes: FAIL lane geometry: no table $column_file"
  exit 1
}
set columns {}
set stream [open $column_file]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] lane x_min x_max registers y_min y_max
  dict set columns $lane [list $x_min $x_max $registers $y_min $y_max]
}
close $stream
set mismatched {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set left [expr {$lane_x0 + $lane * $lane_pitch}]
  if {![dict exists $columns $lane]} {
    lappend mismatched "lane $lane missing"
    continue
  }
  lassign [dict get $columns $lane] x_min x_max
  if {abs($x_min - $left) > 0.001 || abs($x_max - $left - $lane_pitch) > 0.001} {
    lappend mismatched "lane $lane at $x_min to $x_max"
  }
}
result [expr {$mismatched eq {}}] "lane geometry" \
  [format "%d lanes from %.3f um at %.3f um pitch%s" $lane_count $lane_x0 $lane_pitch \
    [expr {$mismatched eq {} ? ", table agrees" : ": [join [lrange $mismatched 0 4] {, }]"}]]

# lane registers by stage
set stages {
  {^(gen_extra\.)?read_} read
  {^align_} align
  {^gen_row\[\d+\]\.acc_} accumulate
  {^out_} output
  {^skid_} skid
  {^gen_header\.header_} header
}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_assembler\.gen_lane\[(\d+)\]\.u_lane\.(.+)$} $name match lane path]} {
    continue
  }
  set stage ""
  foreach {pattern label} $stages {
    if {[regexp $pattern $path]} {
      set stage $label
      break
    }
  }
  dict lappend registers $lane [list $inst $name $stage]
}

# fault that must be caught
# CHECK_FAULT moves one align register a lane to the east, or one row-bus pin
# into the lane beside its own, in this session only.
if {[info exists ::env(CHECK_FAULT)]} {
  switch $::env(CHECK_FAULT) {
    register {
      foreach entry [dict get $registers 20] {
        lassign $entry inst name stage
        if {$stage eq "align"} {
          lassign [$inst getLocation] x y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr {$x + round($lane_pitch * $dbu)}] $y
          puts "check_lanes: fault: $name moved [format %.3f $lane_pitch] um east"
          break
        }
      }
    }
    pin {
      set bterm [$block findBTerm {rb_data[8]}]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set shift [expr {round($lane_pitch * $dbu)}]
          set layer [$box getTechLayer]
          set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$rect
        }
      }
      puts "check_lanes: fault: rb_data\[8\] moved into lane 2"
    }
    default {
      error "check_lanes: unknown fault $::env(CHECK_FAULT)"
    }
  }
}

# every lane register inside its column
set outside {}
set unknown {}
set miscounted {}
set checked 0
set per_stage {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set entries [expr {[dict exists $registers $lane] ? [dict get $registers $lane] : {}}]
  lassign [dict get $columns $lane] x_min x_max expected y_min y_max
  set left [expr {round(($lane_x0 + $lane * $lane_pitch) * $dbu)}]
  set right [expr {round(($lane_x0 + ($lane + 1) * $lane_pitch) * $dbu)}]
  set bottom [expr {round($y_min * $dbu)}]
  set top [expr {round($y_max * $dbu)}]
  if {[llength $entries] != $expected} {
    lappend miscounted "lane $lane has [llength $entries] of $expected"
  }
  foreach entry $entries {
    lassign $entry inst name stage
    incr checked
    if {$stage eq ""} {
      lappend unknown $name
      continue
    }
    dict incr per_stage $stage
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < $left || [$box xMax] > $right
        || [$box yMin] < $bottom || [$box yMax] > $top} {
      lappend outside [format "%s at (%.3f, %.3f), lane %d spans %.3f to %.3f um" $name \
        [um [$box xMin]] [um [$box yMin]] $lane [um $left] [um $right]]
    }
  }
}
result [expr {$miscounted eq {} && $checked > 0}] "lane register count" \
  "$checked registers[expr {$miscounted eq {} ? ", as placed" : ": [join [lrange $miscounted 0 4] {, }]"}]"
result [expr {$unknown eq {}}] "lane register stages" \
  "[join [lmap {stage count} $per_stage {format "%s %d" $stage $count}] {, }][expr {$unknown eq {} ? {} : "; no stage for [join [lrange $unknown 0 4] {, }]"}]"
result [expr {$outside eq {}}] "lane registers in their columns" \
  "[llength $outside] of $checked outside[expr {$outside eq {} ? {} : ": [join [lrange $outside 0 4] {; }]"}]"

# every row-bus data pin within its lane's span
set die_bottom [[$block getDieArea] yMin]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rb_data\[(\d+)\]$} [$bterm getName] match bit]} {
    continue
  }
  incr pins
  set lane [expr {$bit / 8}]
  set left [expr {round(($lane_x0 + $lane * $lane_pitch) * $dbu)}]
  set right [expr {round(($lane_x0 + ($lane + 1) * $lane_pitch) * $dbu)}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] != $die_bottom} {
        lappend misplaced [format "%s at %.3f to %.3f um, lane %d spans %.3f to %.3f um" [$bterm getName] \
          [um [$box xMin]] [um [$box xMax]] $lane [um $left] [um $right]]
      }
    }
  }
  if {$shapes == 0} {
    lappend misplaced "[$bterm getName] has no pin shape"
  }
}
result [expr {$misplaced eq {} && $pins == 8 * $lane_count}] "row-bus pins in their lanes" \
  "$pins pins, [llength $misplaced] outside[expr {$misplaced eq {} ? {} : ": [join [lrange $misplaced 0 4] {; }]"}]"

if {$failures > 0} {
  puts "check_lanes: FAIL, $failures of 5 checks failed on $design_db"
  exit 1
}
puts "check_lanes: PASS, every lane register in its column and every row-bus pin in its lane on $design_db"
