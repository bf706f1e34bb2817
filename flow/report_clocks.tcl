set clock_report_alone [expr {![info exists clock_report_stage]}]
if {$clock_report_alone} {
  if {[info exists ::env(CHECK_DB)]} {
    set design_db $::env(CHECK_DB)
  } else {
    set design_db $::env(RESULTS_DIR)/6_final.odb
  }
  set ::clock_tree_built 1
  source flow/setup.tcl
  set clock_report_stage [file rootname [file tail $design_db]]_[expr {[info exists ::env(CHECK_FAULT)] ? "fault" : "check"}]
  if {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

# limits
# Port budgets count from the mean arrival at the registers, so a port
# register's distance from that mean is what the budget loses.
set port_skew_limit 30.0
set corners {ss ff}
set clocks {clk reg_clk}

proc pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line match name early late] && $early ne "---"} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# sinks of each clock, without macros and clock gates
set sinks {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict lappend sinks $clock $pin
    }
  }
}

# port registers
# Input ports reach the data pins of their first registers, output ports are
# reached from the clock pins of their last ones. Reset pins only reach the
# clear pins of the synchronizers, which carry no port budget.
set port_registers {}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin name] ni {D SI}} {
      continue
    }
    set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
}

# fault that must be caught
# CHECK_FAULT=skew delays one port register's clock by a chain of buffers,
# in this session only.
if {[info exists ::env(CHECK_FAULT)]} {
  if {$::env(CHECK_FAULT) ne "skew"} {
    error "report_clocks: unknown fault $::env(CHECK_FAULT)"
  }
  set victim [lindex [dict values $port_registers] 0]
  for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -load_pins [list $victim] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name fault_delay -net_name fault_delay
  }
  puts "report_clocks: fault: clock of [get_full_name $victim] delayed by four buffers"
}

# latencies
set report [open $results_dir/reports/${clock_report_stage}_clocks.rpt w]
set failures 0
foreach line [list \
  "clock\tcorner\tsinks\tmin_ps\tmean_ps\tmax_ps\tport_registers\tport_skew_ps\tworst_port_register"] {
  puts $report $line
}
foreach clock $clocks {
  foreach corner $corners {
    set latency {}
    foreach pin [dict get $sinks $clock] {
      set value [pin_latency $pin $corner]
      if {$value ne ""} {
        dict set latency [get_full_name $pin] $value
      }
    }
    if {[dict size $latency] == 0} {
      puts "report_clocks: FAIL $clock at $corner: no propagated latency"
      incr failures
      continue
    }
    set values [dict values $latency]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst_skew 0.0
    set worst_name ""
    set count 0
    dict for {name pin} $port_registers {
      if {![dict exists $latency $name]} {
        continue
      }
      incr count
      set skew [expr {[dict get $latency $name] - $mean}]
      if {abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
        set worst_name $name
      }
    }
    set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%+.1f\t%s" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $count $worst_skew $worst_name]
    puts $report $line
    set verdict [expr {abs($worst_skew) <= $port_skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "report_clocks: %s %s at %s: insertion %.1f to %.1f ps, mean %.1f ps; %d port registers within %+.1f ps of the mean (limit %.0f ps)" \
      $verdict $clock $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      $count $worst_skew $port_skew_limit]

    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      set value [pin_latency $pin $corner]
      if {$value eq ""} {
        continue
      }
      puts $report [format "macro\t%s\t%s\t%.1f" $corner [get_full_name $pin] $value]
      puts [format "report_clocks: %s at %s: %.1f ps, %+.1f ps from the mean of %s" \
        [get_full_name $pin] $corner $value [expr {$value - $mean}] $clock]
    }
  }
}
close $report

if {$clock_report_alone} {
  if {$failures > 0} {
    puts "report_clocks: $failures failed"
    exit 1
  }
  puts "report_clocks: all passed"
}
