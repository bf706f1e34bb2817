set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops and their output polarity
# SDFHx1 has QN only. A flop with Q gets an inverter behind QN, so the
# register keeps the value that synthesis gave it.
set swaps {}
set kept {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort $pins]
  if {$pins eq {CLK D QN}} {
    lappend swaps [list $inst QN]
  } elseif {$pins eq {CLK D Q}} {
    lappend swaps [list $inst Q]
  } else {
    lappend kept $inst
  }
}

# only the reset synchronizers stay out of scan
# They have an asynchronous clear, which no scan flop of the kit has.
set synchronizer_flops {}
foreach inst $kept {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_(reg_)?reset_sync\.} $name]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan equivalent"
  }
  lappend synchronizer_flops $name
}
puts [format "scan_swap: %d flops before the swap, %d kept out: %s" \
  [expr {[llength $swaps] + [llength $kept]}] [llength $kept] [join $synchronizer_flops ", "]]

# swap
# Each scan input loops back to its own flop's output until the chains are
# stitched after the first global placement; the scan enable goes to every flop.
set inverted 0
foreach swap $swaps {
  lassign $swap old output
  set name [$old getName]
  $old rename "${name}_unscanned"
  set new [odb::dbInst_create $block $scan_master $name]
  [$new findITerm CLK] connect [[$old findITerm CLK] getNet]
  [$new findITerm D] connect [[$old findITerm D] getNet]
  set output_net [[$old findITerm $output] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_qn"]
  } elseif {$output eq "Q"} {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    set output_net $inverted_net
    incr inverted
  }
  [$new findITerm QN] connect $output_net
  [$new findITerm SI] connect $output_net
  [$new findITerm SE] connect $scan_enable
  odb::dbInst_destroy $old
}
global_connect

set scan_count 0
set flop_count 0
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {![$master isBlock]} {
    incr flop_count
    if {$master eq $scan_master} {
      incr scan_count
    }
  }
}
puts [format "scan_swap: %d flops after the swap, %d of them %s, %d with an inverter for Q" \
  $flop_count $scan_count [$scan_master getName] $inverted]
