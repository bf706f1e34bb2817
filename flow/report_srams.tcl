# worst slacks at each SRAM and at the clock gate that drives its clock pin
if {[info exists ::env(CHECK_DB)]} {
  set design_db $::env(CHECK_DB)
} else {
  set design_db $::env(RESULTS_DIR)/6_final.odb
}
set ::clock_tree_built 1
source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

puts "sram\tgate\tenable_setup_ss\tenable_hold_ff\tread_setup_ss\tinput_hold_ff"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate [[$iterm getInst] getName]
    }
  }
  if {$gate eq ""} {
    puts "report_srams: FAIL $name is not clocked by a clock gate"
    exit 1
  }
  set enable [get_pins $gate/ENA]
  puts [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $gate \
    [get_property $enable slack_max] [get_property $enable slack_min] \
    [worst_of [get_pins $name/rd_out*] slack_max] \
    [worst_of [get_pins -filter "direction == input" $name/*] slack_min]]
}
