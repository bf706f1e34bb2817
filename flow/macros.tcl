set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# banks by index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {(\d+)\D*$} [string map {\\ ""} [$inst getName]] match bank
    dict set banks $bank $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5}} {
  error "macros: expected banks 0 to 5 of fakeram_256x128, found [dict keys $banks]"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# channel between the pin edges of a pair
# A row piece needs 14 um to get a tap, and keeps a keep-out from the SRAM on
# either side. The x grid of 0.432 um is common to the sites and the M5 tracks.
set macro_row_keepout 1.08
set tapped_row_width 14.0
set channel_minimum 15.0
set x_grid 0.432
set channel_width [expr {max($channel_minimum, $tapped_row_width + 2.0 * $macro_row_keepout)}]
set channel_width [expr {ceil($channel_width / $x_grid) * $x_grid}]
set band_width [expr {6.0 * $sram_width + 3.0 * $channel_width}]

# three facing pairs from the west, flush with the core's top
# Pins sit on the west edge in R0, so the west bank of each pair is mirrored
# (MY) to face its partner across the channel. Pairs stand back to back.
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set sram_bottom [expr {$core_top - $sram_height}]
set x $core_left
foreach pair {0 1 2} {
  set west [dict get $banks [expr {2 * $pair}]]
  set east [dict get $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $sram_bottom] -orientation MY
  set x [expr {$x + $sram_width + $channel_width}]
  place_macro -macro_name [$east getName] -location [list $x $sram_bottom] -orientation R0
  set x [expr {$x + $sram_width}]
}
dict for {bank inst} $banks {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: bank %d %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $bank [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
}
puts [format "macros: channel %.3f um, SRAM band %.3f um of %.3f um core width, row keep-out %.2f um" \
  $channel_width $band_width [expr {double([$core_box dx]) / $dbu}] $macro_row_keepout]
