if {[info exists ::env(CHECK_DB)]} {
  set design_db $::env(CHECK_DB)
} else {
  set design_db $::env(RESULTS_DIR)/6_final.odb
}
read_db $design_db
set block [ord::get_db_block]
set db [ord::get_db]

# the specification's share of SLVT cells
set slvt_limit 25.0

# planted fault: turn LVT cells into their SLVT twins until the share passes the limit
if {[info exists ::env(CHECK_FAULT)]} {
  if {$::env(CHECK_FAULT) ne "slvt"} {
    error "check_cells: unknown fault $::env(CHECK_FAULT)"
  }
  set insts [$block getInsts]
  set wanted [expr {int(0.3 * [llength $insts])}]
  set swapped 0
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} {
      continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
    if {$swapped >= $wanted} {
      break
    }
  }
  puts "check_cells: fault slvt turned $swapped cells into SLVT"
}

# count standard cells by flavour, leaving out fill, taps and macros
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    puts "check_cells: FAIL cell flavour: no flavour in $name"
    exit 1
  }
  dict incr counts $flavour
  incr cells
}
if {$cells == 0} {
  puts "check_cells: FAIL cell flavour: no standard cells in $design_db"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set detail [format "%d of %d cells SLVT, %.2f%%, at most %.0f%% (LVT %d, RVT %d)" \
  [dict get $counts SL] $cells $share $slvt_limit [dict get $counts L] [dict get $counts R]]
if {$share <= $slvt_limit} {
  puts "check_cells: PASS SLVT share: $detail"
} else {
  puts "check_cells: FAIL SLVT share: $detail"
  exit 1
}
