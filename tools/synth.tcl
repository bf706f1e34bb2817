set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# libraries
# the first file sets the units, and the SRAM view comes last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# high-fanout data nets get their buffer trees here, so the netlist times as it stands
set_layout_estimate -figures {pin_trees 16}

set_thread_count $::env(NUM_THREADS)

# registers
# every register keeps its name and polarity, so that register-by-register checks find each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
link_design

# the clock gates stay as written, also where an enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/1_synth_stages

write_netlist $results/1_synth.v

# reports
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt

set cells 0
set flops 0
set gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[string match fakeram* $master]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set counts [open $reports/synth_counts.txt w]
puts $counts [format "standard cells    %d" $cells]
puts $counts [format "flip-flops        %d" $flops]
puts $counts [format "clock gates       %d" $gates]
puts $counts [format "slvt cells        %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts $counts [format "cell area         %.1f um2" $cell_area]
puts $counts [format "sram macros       %d" $macros]
puts $counts [format "sram area         %.1f um2" $macro_area]
close $counts
