set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set design_name seremban_bds
file mkdir $results_dir/reports
if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
}

# libraries: setup at SS, hold at FF
# The flavours are those of synthesis, LVT and SLVT. The SRAM has a typical
# view only, so both corners take it.
set vt_flavours {LVT SLVT}
set library_dir $platform_dir/lib/NLDM
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set pattern asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*
      foreach file [glob -directory $library_dir $pattern] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
}

# design
if {[info exists design_db]} {
  read_db $design_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_verilog $design_netlist
  link_design $design_name
}

# constraints
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $results_dir/1_synth.sdc
}
# A name in the constraints that matches nothing stops the stage.
with_output_to_variable sdc_messages {read_sdc $sdc_file}
puts -nonewline $sdc_messages
if {[regexp {\mnot found\M} $sdc_messages]} {
  puts "setup: FAIL $sdc_file names objects that the design does not have"
  exit 1
}

# parasitics
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so they get the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# cells kept from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
