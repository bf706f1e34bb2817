set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set results_dir $::env(RESULTS_DIR)
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/6_final.def"}]
set picture_png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$results_dir/reports/6_final.png"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
read_def $picture_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by instance name, one highlight colour each
# Highlight groups 0 to 7 draw in green, yellow, cyan, magenta, red, dark
# green, dark magenta and blue. A cell takes the first group that matches.
set groups {
  lane "lane registers" {u_assembler.gen_lane*}
  quality "quality table" {u_quality_table.*}
  registers "register file" {u_regs.* u_reg_port.* u_reset_sync.* u_reg_reset_sync.*}
  control "selector, enumerator, dispatch" {u_selector.* u_enumerator.* u_dispatch.*}
  ring "read-ahead ring" {u_assembler.gen_ring* u_cce_store.*}
  window "REG order, Gold, assembler" {u_assembler.*}
  demapper "demapper input" {u_dm_input.*}
}
set unit {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {group label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit $inst $group
        break
      }
    }
    if {[dict exists $unit $inst]} {
      break
    }
  }
}
set named $unit

# logic that synthesis flattened
# Most gates and every buffer lost their hierarchical names, so a cell takes
# the unit of the first named cell in its fanout, and failing that the unit of
# its driver.
proc neighbour_unit {inst direction} {
  global unit
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "fanout" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set next [$other getInst]
      if {$next ne $inst && [dict exists $unit $next]
          && ($direction eq "fanout" ? [$other isInputSignal] : [$other isOutputSignal])} {
        return [dict get $unit $next]
      }
    }
  }
  return ""
}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $unit $inst]} {
    lappend unnamed $inst
  }
}
foreach direction {fanout fanout fanout fanout fanout fanout fanin fanin fanin} {
  set left {}
  set found {}
  foreach inst $unnamed {
    set group [neighbour_unit $inst $direction]
    if {$group eq ""} {
      lappend left $inst
    } else {
      lappend found $inst $group
    }
  }
  dict for {inst group} $found {
    dict set unit $inst $group
  }
  set unnamed $left
}

# The highlight commands find instances by name only, so every cell is
# renamed after its unit in this session's database, which is not written.
# The lanes' own gates stay uncoloured, so the register columns stand out.
set index 0
set coloured 0
dict for {inst group} $unit {
  if {$group ne "lane" || [dict exists $named $inst]} {
    $inst rename "picture_${group}_[incr index]"
    incr coloured
  }
}
puts [format "picture: %d of %d cells coloured by unit" $coloured [expr {[dict size $unit] + [llength $unnamed]}]]

# labels at the median of each unit's named cells, and on the SRAMs
set labels {}
foreach {group label patterns} $groups {
  set xs {}
  set ys {}
  dict for {inst member} $named {
    if {$member eq $group} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "picture: no cell of $label in $picture_def"
  }
  set middle [expr {[llength $xs] / 2}]
  lappend labels $label [expr {double([lindex [lsort -integer $xs] $middle]) / $dbu}] \
    [expr {double([lindex [lsort -integer $ys] $middle]) / $dbu}]
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
    set box [$inst getBBox]
    regexp {(\d+)\D*$} [$inst getName] match bank
    lappend labels "bank $bank" [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
}
if {[llength $srams] != 6} {
  error "picture: [llength $srams] SRAMs in $picture_def"
}
set edges {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set edges [lsort -integer -index 0 $edges]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  if {[lindex $east 0] > [lindex $west 1]} {
    lappend labels channel [expr {double([lindex $west 1] + [lindex $east 0]) / 2 / $dbu}] \
      [expr {double(3 * [lindex $west 2] + [lindex $west 3]) / 4 / $dbu}]
  }
}

# A label is about 7 pixels a character wide, and is kept inside the die.
set die [$block getDieArea]
set microns_per_pixel [expr {double([$die dx]) / $dbu / $picture_width}]
set placed_labels {}
foreach {label x y} $labels {
  set half_width [expr {3.5 * [string length $label] * $microns_per_pixel}]
  set x [expr {max($x, double([$die xMin]) / $dbu + $half_width)}]
  set x [expr {min($x, double([$die xMax]) / $dbu - $half_width)}]
  lappend placed_labels $label $x $y
}

# cells and macros without wires
# Only M4 and M5 stay on, for the pins, so that the SRAMs' obstructions do
# not cover their highlight.
set display_options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {([$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT") && [$layer getName] ni {M4 M5}} {
    lappend display_options -display_option [list Layers/[$layer getName] false]
  }
}
gui::show {
  set colour 0
  foreach {group label patterns} $groups {
    select -type Inst -name "picture_${group}_*" -highlight $colour
    incr colour
  }
  foreach inst $srams {
    select -type Inst -name [$inst getName] -highlight 7
  }
  gui::clear_selections
  foreach {label x y} $placed_labels {
    add_label -position [list $x $y] -anchor center -color white -size 9 $label
  }
  save_image -width $picture_width {*}$display_options \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    -display_option {Misc/Instances/Blockages false} \
    $picture_png
  gui::hide
} false
