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
# Each M4 supply stripe of an SRAM gets a single-cut stack at minimum width,
# like the rails, under every M9 strap of its net that crosses it. The extra
# ones are removed below. The macro grid also keeps the core's M8 straps off
# the SRAMs.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -min_width_layers {M5 M6 M7}

pdngen

# one stack for each SRAM supply stripe
# Over an SRAM only M6 runs horizontally, and the stacks take its tracks in
# the gcells under a strap. Each M4 stripe keeps the stack under one of the
# straps of its net that cross the SRAM, taken in turn from stripe to stripe.
set sram_stack_vias {VIA45 via5_6_24_32_1_1_58_66 via6_7_32_32_1_1_66_66 via7_8_32_96_1_1_78_78 via8_9_1600_96_1_1_98_98}
set removed_stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq "via8_9_1600_96_1_1_98_98"} {
        lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set dropped [dict create]
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set outline [$sram getBBox]
    set inside {}
    foreach stack $stacks {
      lassign $stack x y
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        lappend inside $stack
      }
    }
    set straps [lsort -integer -unique [lmap stack $inside {lindex $stack 0}]]
    set stripes [lsort -integer -unique [lmap stack $inside {lindex $stack 1}]]
    if {[llength $straps] < 2} {
      continue
    }
    foreach stack $inside {
      lassign $stack x y
      if {[lsearch $straps $x] != [lsearch $stripes $y] % [llength $straps]} {
        dict set dropped $x,$y 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![dict exists $dropped [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]]} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getName] ni $sram_stack_vias} {
          continue
        }
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed_stacks
    }
  }
}
# staggered stacks
# A stack on every crossing leaves about half of the horizontal tracks in the
# gcell column under each M9 strap, and the lane and window bands and the
# SRAMs overflow there. The stacks of successive rails and stripes of a net
# therefore stand in three columns 0.6 um apart under their 1.6 um strap. A
# moved stack takes the kit's plain V8 via, whose M9 square lies inside the
# strap, in place of the grid's via with the strap-wide M9 enclosure.
set stack_vias {VIA23 VIA34 VIA45 via5_6_24_32_1_1_58_66 via6_7_32_32_1_1_66_66 via7_8_32_54_1_1_78_78 via7_8_32_96_1_1_78_78}
set strap_vias {via8_9_1600_49_1_1_98_98 via8_9_1600_96_1_1_98_98}
set stack_pads {M3 M4 M5 M6 M7 M8}
set plain_v8 [[[ord::get_db] getTech] findVia VIA89]
set stack_step [expr {round(0.6 * $dbu)}]
set moved_stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] in $strap_vias} {
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set offsets [dict create]
  dict for {x ys} $columns {
    set index 0
    foreach y [lsort -integer $ys] {
      dict set offsets $x,$y [expr {($index % 3 - 1) * $stack_step}]
      incr index
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set key [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]
      if {![dict exists $offsets $key] || [dict get $offsets $key] == 0} {
        continue
      }
      set step [dict get $offsets $key]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getName] ni $stack_vias && [$via getName] ni $strap_vias} {
          continue
        }
        lassign [$box getViaXY] via_x via_y
        set type [$box getWireShapeType]
        if {[$via getName] in $strap_vias} {
          set via $plain_v8
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via [expr {$via_x + $step}] $via_y $type
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $stack_pads || [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set type [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2 $type
      }
      incr moved_stacks
    }
  }
}

puts [format "pdn: %d SRAM stack shapes removed, %d stack shapes staggered" $removed_stacks $moved_stacks]

puts [format "pdn: M9 pairs every %.3f um from x = %.3f um, M8 straps every %.2f um, SRAM pairs every %.3f um" \
  $m9_pitch [expr {$core_left + $m9_offset}] $m8_pitch $sram_period]
