set corner $::env(CHECK_CORNER)
set suffix [dict get {ss SS ff FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# the corner's Liberty set, as the views were written with
foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain -directory $library_dir asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "check_views: no single Liberty file for $group $vt at $suffix"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram_256x128.lib

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# parasitics
# Drivers of nets without a load (unused SRAM read bits, spare carry outputs)
# have no SPEF entry and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "check_views: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
    puts "check_views: unannotated driver with a load: $name"
  }
}
puts "check_views: annotation: $unannotated drivers without parasitics, $loaded of them with a load"

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

set table [open $::env(CHECK_TIMING) w]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# setup and hold that each input asks of its clock pin
# Both are counted as the model counts them, from a data arrival at the port
# at time zero, less the capture clock's arrival at the register, plus the
# register's own setup or hold. Uncertainty is the parent's to add.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach {path_delay check} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay $path_delay -group_path_count 8 -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        puts $table [join [list through $name $check [clock_name [get_property $end startpoint_clock]] [get_full_name [$end pin]]] \t]
        continue
      }
      set clock [clock_name [$end target_clk]]
      set arrival [$end data_arrival_time]
      set capture [$end target_clk_delay]
      set margin [$end margin]
      if {$check eq "setup"} {
        set value [expr {$arrival - $capture + $margin}]
      } else {
        set value [expr {$capture - $arrival + $margin}]
      }
      if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $value [get_full_name [$end pin]]]
      }
    }
    dict for {clock found} $worst {
      puts $table [join [list input $name $check $clock [ps [lindex $found 0]] [lindex $found 1]] \t]
    }
  }
}

# latest and earliest clock to output at the constraints' load
# The model's delay arcs carry no OCV derate, since the parent's own derate
# applies to them as to any cell, so the block is timed here without one.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {path_delay edge} {max late min early} {
    set worst {}
    foreach end [find_timing_paths -to $port -path_delay $path_delay -group_path_count 8 -endpoint_path_count 1] {
      set clock [clock_name [get_property $end startpoint_clock]]
      set arrival [$end data_arrival_time]
      if {[dict exists $worst $clock]} {
        set known [lindex [dict get $worst $clock] 0]
        set better [expr {$path_delay eq "max" ? $arrival > $known : $arrival < $known}]
      } else {
        set better 1
      }
      if {$better} {
        dict set worst $clock [list $arrival [get_full_name [get_property $end startpoint]]]
      }
    }
    dict for {clock found} $worst {
      puts $table [join [list output $name $edge $clock [ps [lindex $found 0]] [lindex $found 1]] \t]
    }
  }
}
close $table
puts "check_views: timing of $::env(CHECK_DESIGN) at [string toupper $corner] written to $::env(CHECK_TIMING)"
