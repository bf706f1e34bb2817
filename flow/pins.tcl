set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die_left [expr {double([$die_box xMin]) / $dbu}]
set die_right [expr {double([$die_box xMax]) / $dbu}]
set die_bottom [expr {double([$die_box yMin]) / $dbu}]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set core_width [expr {double([$core_box dx]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] match index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {layer_name axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

set placed_pins {}

# row bus on the south edge, lane 0 at the west end
# Lane i spans x0 + i p to x0 + (i + 1) p and holds its eight bits in order.
# The tag, valid and ready pins follow lane 63 at the same pin pitch. The
# lane pitch is a whole number of sites, so the lane columns start on sites.
set lane_count 64
set data_pins [bus_bits rb_data]
set bits_per_lane [expr {[llength $data_pins] / $lane_count}]
set tail_pins [concat [bus_bits rb_tag] [bus_bits rb_valid] [bus_bits rb_ready]]
set lane_slots [expr {$lane_count + double([llength $tail_pins]) / $bits_per_lane}]
set lane_pitch [expr {floor($core_width / $lane_slots / $site_width) * $site_width}]
set lane_x0 $core_left
set pin_pitch [expr {$lane_pitch / $bits_per_lane}]
set south_pins [concat $data_pins $tail_pins]
for {set slot 0} {$slot < [llength $south_pins]} {incr slot} {
  set pin [lindex $south_pins $slot]
  set x [on_track M5 x [expr {$lane_x0 + ($slot + 0.5) * $pin_pitch}]]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  lappend placed_pins $pin
}
odb::dbDoubleProperty_create $block lane_x0 $lane_x0
odb::dbDoubleProperty_create $block lane_pitch $lane_pitch
odb::dbIntProperty_create $block lane_count $lane_count
puts [format "pins: %d lanes from x0 = %.3f um at pitch p = %.3f um (%d sites), row-bus pin pitch %.4f um, tail ends at %.3f um" \
  $lane_count $lane_x0 $lane_pitch [expr {round($lane_pitch / $site_width)}] $pin_pitch \
  [expr {$lane_x0 + [llength $south_pins] * $pin_pitch}]]

# demapper on the west edge below the SRAM band
set sram_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set west_pins [concat [bus_bits dm_valid] [bus_bits dm_ready] [bus_bits dm_data]]
set west_top [expr {$sram_bottom - 1.0}]
set west_pitch [expr {($west_top - $core_bottom) / [llength $west_pins]}]
for {set slot 0} {$slot < [llength $west_pins]} {incr slot} {
  set pin [lindex $west_pins $slot]
  set y [on_track M4 y [expr {$west_top - ($slot + 0.5) * $west_pitch}]]
  place_pin -pin_name $pin -layer M4 -location [list $die_left $y] -force_to_die_boundary
  lappend placed_pins $pin
}
puts [format "pins: %d demapper pins on the west edge from %.3f um down at %.3f um" \
  [llength $west_pins] $west_top $west_pitch]

# results, register port, clocks and resets, scan on the east edge, from the north
set east_pins {}
foreach name {res0_valid res0_data res1_valid res1_data reg_req reg_write reg_addr reg_wdata
              reg_ack reg_rdata clk rst_n reg_clk reg_rst_n scan_en scan_in scan_out} {
  set east_pins [concat $east_pins [bus_bits $name]]
}
set east_pitch [expr {($core_top - $core_bottom) / [llength $east_pins]}]
for {set slot 0} {$slot < [llength $east_pins]} {incr slot} {
  set pin [lindex $east_pins $slot]
  set y [on_track M4 y [expr {$core_top - ($slot + 0.5) * $east_pitch}]]
  place_pin -pin_name $pin -layer M4 -location [list $die_right $y] -force_to_die_boundary
  lappend placed_pins $pin
}
puts [format "pins: %d pins on the east edge at %.3f um" [llength $east_pins] $east_pitch]

# every signal port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "pins: ports without a side: $unplaced"
}
