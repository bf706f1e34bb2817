# worst slacks from the rb_ready pins to each kind of endpoint: the output
# control's flops and the enables of the output and skid rows' clock gates
if {[info exists ::env(CHECK_DB)]} {
  set design_db $::env(CHECK_DB)
} else {
  set design_db $::env(RESULTS_DIR)/6_final.odb
}
set ::clock_tree_built 1
source flow/setup.tcl
# the slacks are those of the routed clock tree and wires
if {![design_is_routed]} {
  puts "report_ready: FAIL $design_db is not routed"
  exit 1
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set ready [get_ports {rb_ready[*]}]

# endpoints by kind
set kinds {flops output_gates skid_gates}
foreach kind $kinds {
  dict set endpoints $kind {}
}
foreach pin [get_fanout -from $ready -endpoints_only] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    if {[string match *gen_out_gate* $name]} {
      dict lappend endpoints output_gates $pin
    } elseif {[string match *gen_skid_gate* $name]} {
      dict lappend endpoints skid_gates $pin
    } else {
      puts "report_ready: FAIL $name is the enable of a clock gate of neither row"
      exit 1
    }
  } elseif {[get_property $pin name] eq "D"} {
    dict lappend endpoints flops $pin
  } else {
    puts "report_ready: FAIL $name ($cell) is an endpoint of no known kind"
    exit 1
  }
}

# the one worst path of a check, as endpoint and slack
proc worst_path {pins corner delay} {
  global ready
  with_output_to_variable text {
    report_checks -from $ready -to $pins -corner $corner -path_delay $delay -format end -digits 1
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line match endpoint slack]} {
      return [list $endpoint $slack]
    }
  }
  puts "report_ready: FAIL no $delay path at $corner to [get_full_name [lindex $pins 0]] and the rest of its kind"
  exit 1
}

# mean of the early and late clock arrival at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line match name early late] && $early ne "---"} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  puts "report_ready: FAIL no clock arrival at [get_full_name $pin] at $corner"
  exit 1
}

puts "kind\tendpoints\tsetup_ss\tworst_setup_at\thold_ff\tworst_hold_at\tclock_ss"
foreach kind $kinds {
  set pins [dict get $endpoints $kind]
  if {[llength $pins] == 0} {
    puts "report_ready: FAIL rb_ready reaches no endpoint of kind $kind"
    exit 1
  }
  lassign [worst_path $pins ss max] setup_at setup
  lassign [worst_path $pins ff min] hold_at hold
  # clock arrival at SS: the clock pins of the flops, or of the gates
  set arrivals {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins $inst/CLK]
    lappend arrivals [clock_arrival $clock_pin ss]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "%s\t%d\t%.1f\t%s\t%.1f\t%s\t%.1f to %.1f" $kind [llength $pins] \
    $setup $setup_at $hold $hold_at [lindex $arrivals 0] [lindex $arrivals end]]
}
