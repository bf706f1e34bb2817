add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M9 straps over the whole core, block pins on M9
# An M9 pair every 10.8 um puts at least one strap of each net across every
# SRAM (16.72 um wide), whose M4 supply pins span its full width. Stacks to
# the rails are kept to one cut of minimum metal on the signal layers, else
# each M9 strap closes 1.6 um of M7 tracks.
set strap_width 1.6
set strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7}

# M8 straps over the SRAMs tie the M9 straps across the SRAM band
# M8 runs along the rails, and the grid builder gives no rail under or within
# about 0.5 um of an M8 strap its via to M9, so M8 stays off the rows. Cuts
# between M6 and M7 need a 0.078 um pitch and between M8 and M9 0.114 um, else
# the rule deck's via spacing fails.
set sram_height [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_sets [expr {int(($sram_height - $strap_pitch / 2.0 - $strap_width) / $strap_pitch) + 1}]
set sram_offset [expr {($sram_height - ($strap_sets - 0.5) * $strap_pitch) / 2.0}]
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M8 -width $strap_width -pitch $strap_pitch -offset $sram_offset
add_pdn_connect -grid sram -layers {M4 M9} -split_cuts {M6 0.078 M8 0.114}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen
