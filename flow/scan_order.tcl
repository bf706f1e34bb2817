# scan chains ordered by clock leaf (sourced by flow/cts.tcl once the tree is built)
#
# The chains are stitched after global placement in a snake by location, so
# that successive flops of a chain often hang on different clock leaves, many
# of them behind different clock gates. A flop's QN drives the next one's SI
# over a short wire, and where the next flop is clocked later than the one
# before it, shift misses hold at FF. Before this step about 8,000 of the
# block's 10,600 hold buffers stood on such links (run r14), and the route
# stage's hold repair put in 5,800 buffers just before the last global route.
#
# Each chain keeps its flops, its length, its first link and its last flop,
# and takes the other flops in a new order: the flops on one clock leaf net
# stand together, and the leaves follow one another in the order in which the
# snake first reaches them. Within a leaf each next flop is the nearest one
# left, starting from the last flop of the leaf before. Only the links between
# two leaves then cross a clock skew. Only scan inputs are connected anew, and
# no functional net changes: the path from the last flop to the scan output,
# which may share a buffer with functional loads, stays as it is.

source flow/scan_domains.tcl

# Placement's repair put buffers and pairs of inverters on some links; both
# are followed, and those that fed only an old link are taken out. A cell
# counts as a buffer or an inverter by its Liberty function.
set scan_order_kinds [dict create]
proc scan_order_kind {inst} {
  global scan_order_kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $scan_order_kinds $name]} {
    set kind ""
    if {[$master getType] eq "CORE"} {
      set cell [lindex [get_lib_cells -quiet $name] 0]
      if {$cell ne ""} {
        if {[$cell is_buffer]} {
          set kind buffer
        } elseif {[$cell is_inverter]} {
          set kind inverter
        }
      }
    }
    dict set scan_order_kinds $name $kind
  }
  return [dict get $scan_order_kinds $name]
}
proc scan_order_is_buffer {inst} {
  return [expr {[scan_order_kind $inst] ne ""}]
}
proc scan_order_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "scan_order: [$inst getName] has no $direction"
}

# the scan inputs reached from a net, through buffers and inverters, and the
# cells passed
proc scan_order_follow {net} {
  set inputs {}
  set buffers {}
  set nets [list [list $net 0]]
  while {$nets ne {}} {
    set next {}
    foreach item $nets {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          if {$inverted} {
            error "scan_order: [$inst getName] takes its scan input through an odd number of inverters"
          }
          lappend inputs $iterm
        } elseif {[scan_order_is_buffer $inst]} {
          lappend buffers $inst
          set flip [expr {[scan_order_kind $inst] eq "inverter"}]
          lappend next [list [[scan_order_pin $inst output] getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    set nets $next
  }
  return [list $inputs $buffers]
}

# the flop that drives a scan output, through buffers and inverters
proc scan_order_tail {bterm} {
  set net [$bterm getNet]
  set element [list bterm $bterm]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_order: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return [list $inst $element]
    }
    if {![scan_order_is_buffer $inst]} {
      error "scan_order: [$bterm getName] is driven by [$inst getName], neither a flop nor a buffer or inverter"
    }
    set input [scan_order_pin $inst input]
    set element [list iterm $input]
    set net [$input getNet]
  }
  error "scan_order: no flop within 20 buffers or inverters of [$bterm getName]"
}

set scan_order_report $results_dir/reports/scan_chains.tsv
set stream [open $scan_order_report]
set header [gets $stream]
set scan_order_rows {}
while {[gets $stream line] >= 0} {
  lappend scan_order_rows [split $line \t]
}
close $stream
if {$header ne "chain\tclock\tflops\tscan_in\tscan_out\twire_um" || $scan_order_rows eq {}} {
  error "scan_order: $scan_order_report is not the stitching step's chain report"
}

set scan_order_rewritten {}
set scan_order_links_before 0
set scan_order_links_after 0
set scan_order_removed 0
foreach row $scan_order_rows {
  lassign $row chain clock length scan_in_name scan_out_name
  set scan_in [$block findBTerm $scan_in_name]
  set scan_out [$block findBTerm $scan_out_name]

  # the chain as stitched
  lassign [scan_order_follow [$scan_in getNet]] inputs buffers
  if {[llength $inputs] != 1} {
    error "scan_order: $scan_in_name reaches [llength $inputs] scan inputs"
  }
  set head_net [[lindex $inputs 0] getNet]
  set members {}
  set link_buffers {}
  set seen {}
  while {[llength $inputs] == 1} {
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $seen [$flop getName]]} {
      error "scan_order: chain $chain returns to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend members $flop
    lassign [scan_order_follow [[$flop findITerm QN] getNet]] inputs buffers
    lappend link_buffers {*}$buffers
  }
  if {[llength $inputs] > 1} {
    error "scan_order: [[lindex $members end] getName] in chain $chain reaches [llength $inputs] scan inputs"
  }
  if {[llength $members] != $length} {
    error "scan_order: chain $chain has [llength $members] flops, the report says $length"
  }
  lassign [scan_order_tail $scan_out] last_flop tail
  if {$last_flop ne [lindex $members end]} {
    error "scan_order: $scan_out_name is driven by [$last_flop getName], not by the chain's last flop"
  }

  # flops grouped by clock leaf, leaves in the order the snake reaches them
  # The last flop stays last: its QN also feeds the scan output, often
  # through a buffer that serves functional loads as well, so that path is
  # left as it stands.
  set last [lindex $members end]
  if {[dict exists $first_stages [$last getName]]} {
    error "scan_order: chain $chain ends on the synchronizer first stage [$last getName]"
  }
  set leaves {}
  set groups [dict create]
  set previous_leaf ""
  foreach flop [lrange $members 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr scan_order_links_before
    }
    set previous_leaf $leaf
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
    }
    dict lappend groups $leaf $flop
  }
  if {[[[$last findITerm CLK] getNet] getName] ne $previous_leaf} {
    incr scan_order_links_before
  }
  set order {}
  set here [[lindex $members 0] getLocation]
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {$left ne {}} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend order $flop
      set here [$flop getLocation]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  set runs 1
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[[lindex $order $index] findITerm CLK] getNet] getName] ne [[[[lindex $order $index-1] findITerm CLK] getNet] getName]} {
      incr runs
    }
  }
  incr scan_order_links_after $runs

  # stitch again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous_net $head_net
  set wire 0
  set previous_location ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set location [$flop getLocation]
    if {$previous_location ne ""} {
      incr wire [expr {abs([lindex $location 0] - [lindex $previous_location 0]) \
        + abs([lindex $location 1] - [lindex $previous_location 1])}]
    }
    set previous_location $location
  }
  # buffers and inverters that fed only the old links
  set pending $link_buffers
  set removed {}
  while {$pending ne {}} {
    set next {}
    foreach inst [lsort -unique $pending] {
      if {[dict exists $removed $inst]} {
        continue
      }
      set output_net [[scan_order_pin $inst output] getNet]
      set loads [llength [$output_net getBTerms]]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set input_net [[scan_order_pin $inst input] getNet]
      dict set removed $inst 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr scan_order_removed
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [scan_order_is_buffer [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set pending $next
  }

  lappend scan_order_rewritten [list $chain $clock $length $scan_in_name $scan_out_name \
    [format %.1f [expr {double($wire) / $dbu}]]]
  puts [format "scan_order: chain %2s on %s, %d flops on %d clock leaves, %.0f um of flop-to-flop distance" \
    $chain $clock $length [llength $leaves] [expr {double($wire) / $dbu}]]
}

set stream [open $scan_order_report w]
puts $stream $header
foreach row $scan_order_rewritten {
  puts $stream [join $row \t]
}
close $stream
puts "scan_order: the chains ran through $scan_order_links_before runs of flops on one clock leaf and now run\
  through $scan_order_links_after; $scan_order_removed buffers and inverters of old links removed"
