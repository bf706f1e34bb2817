add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set lowest_row ""
foreach row [$block getRows] {
  if {$lowest_row eq "" || [[$row getBBox] yMin] < [[$lowest_row getBBox] yMin]} {
    set lowest_row $row
  }
}
set row_height [expr {double([[$lowest_row getSite] getHeight]) / $dbu}]

# rows of the channels between facing SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set channel_rows {}
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  set gap_left [lindex $west 1]
  set gap_right [lindex $east 0]
  if {$gap_right <= $gap_left} {
    continue
  }
  set start $gap_right
  set end $gap_left
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_left && [$box xMin] < $start} {
      set start [$box xMin]
    }
    if {[$box xMax] <= $gap_right && [$box xMax] > $end} {
      set end [$box xMax]
    }
  }
  lappend channel_rows [list [expr {double($start) / $dbu}] [expr {double($end) / $dbu}]]
}
if {[llength $channel_rows] < 2} {
  error "pdn: expected a channel in each SRAM pair, found [llength $channel_rows]"
}
set sram_period [expr {[lindex $channel_rows 1 0] - [lindex $channel_rows 0 0]}]
lassign [lindex $channel_rows 0] channel_start channel_end

# rails on M1 and M2, M9 straps over the whole core, block pins on M9
# The M9 straps stand in VSS and VDD pairs, 1.0 um apart as wide M9 needs, six
# pairs to the SRAM pair period. Every channel then gets the same two pairs,
# placed evenly about its centre, and no point of a rail, at the ends of the
# channels and of the core included, lies more than 6 um from a stack of its
# net. The last pair may stand partly over the core's east margin, and the
# rails run out to it.
# Each crossing of an M9 strap with a rail of its net carries a single-cut
# stack from M2 to M9 at minimum metal on the signal layers.
set m9_width 1.6
set m9_gap 1.0
set m9_pitch [expr {round($sram_period / 6.0 * $dbu) / double($dbu)}]
set m9_first [expr {($channel_start + $channel_end - $m9_pitch - $m9_width - $m9_gap) / 2.0}]
set m9_offset [expr {fmod($m9_first - $core_left, $m9_pitch)}]
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch -offset $m9_offset \
  -allow_out_of_core
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7}

# M8 straps across the core, each centred on a rail of its own net
# The grid builder gives a rail under or next to an M8 strap of its net no
# stack to M9, so the straps are a grid of their own, built after the rail
# stacks. A strap of 0.32 um keeps 0.085 um from the stack pads on the rails
# of the other net, 0.27 um away. The V8 cuts go in two rows 0.114 um either
# side of the rail's own stack cut.
# With the lowest row in R0, VSS rails lie an even number of rows above the
# core's bottom and VDD rails an odd number.
if {[$lowest_row getOrient] ne "R0"} {
  error "pdn: the lowest row stands in [$lowest_row getOrient], the M8 straps expect R0"
}
set m8_width 0.32
set m8_pitch [expr {40 * $row_height}]
set m8_offset [expr {10 * $row_height}]
set m8_spacing [expr {19 * $row_height - $m8_width}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.228} -max_rows 2

# SRAM supply pins to the M9 straps
# Each M4 supply stripe of an SRAM gets a stack under every M9 strap of its
# net that crosses it. All cuts stand 0.114 um apart, which V6 and V7 (0.078)
# and V8 need. Four columns keep the stack's wrong-way M5 and M7 at widths
# that the rule deck allows: M5 no even multiple of 24 nm, M7 under 0.64 um.
# The macro grid also keeps the core's M8 straps off the SRAMs.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen
puts [format "pdn: M9 pairs every %.3f um from x = %.3f um, M8 straps every %.2f um, SRAM pairs every %.3f um" \
  $m9_pitch [expr {$core_left + $m9_offset}] $m8_pitch $sram_period]
