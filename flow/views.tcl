set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set views_dir $results_dir/views
set design_name seremban_bds
set corner $::env(VIEW_CORNER)
if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
}

# one corner a session
# With both corners loaded the fast view takes the slow corner's clock to
# output, which would hide hold misses at the top level.
set suffix [dict get {ss SS ff FF} $corner]
set library_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach file [glob -directory $library_dir asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_db $results_dir/6_final.odb

# The constraints carry no driving cell, whose arc the model would add to
# every input and clock arc.
read_sdc $views_dir/$design_name.sdc
read_spef $results_dir/6_final_$corner.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
puts "views: $views_dir/${design_name}_$corner.lib at [string toupper $corner], setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  puts "views: $views_dir/$design_name.lef"
}
