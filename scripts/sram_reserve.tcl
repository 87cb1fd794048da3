set reserve_ps 42.0
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/porgy_func.sdc" }]
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]

proc fail { message } {
  puts "FAIL sram_reserve: $message"
  exit 1
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  fail "no database (set ODB)"
}
foreach file [concat $sdc $spef] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# SLOW CORNER LIBERTY
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]
if { [llength $libraries] != 15 } {
  fail "found [llength $libraries] slow-corner cell libraries in $platform, not 15"
}
foreach library $libraries {
  read_liberty $library
}

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
set macro_masters {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macro_masters [$master getName]
  } elseif { ![$inst isPlaced] } {
    incr unplaced
  }
}
set macro_masters [lsort -unique $macro_masters]
if { $macro_masters == {} } {
  fail "no macro in $::env(ODB)"
}
if { $unplaced > 0 } {
  fail "$unplaced cells of $::env(ODB) are not placed"
}
foreach master $macro_masters {
  if { ![file exists $platform/lib/NLDM/$master.lib] } {
    fail "no Liberty for $master"
  }
  read_liberty $platform/lib/NLDM/$master.lib
}

# CONSTRAINTS
read_sdc $sdc
# The macros have only a typical view, which sign-off derates by 10%. They get it here as well, whether or
# not the SDC sets it already.
foreach master $macro_masters {
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$master]
  set_timing_derate -early 0.90 -cell_check [get_lib_cells */$master]
}

# PARASITICS
if { $spef != "" } {
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics "extracted ($spef), propagated clocks"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}

# WORST SLACK PER MACRO
proc worst_path { direction pins } {
  if { $direction == "input" } {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

puts "SRAM reserve: [file tail $sdc] at the slow corner, parasitics $parasitics, reserve $reserve_ps ps"
puts "Figures are estimates: the SRAM timing models are abstract."
set count 0
set failures 0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  incr count
  set name [get_full_name $cell]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if { $direction == "input" && ![string match *clk [get_property $pin lib_pin_name]] } {
      lappend inputs $pin
    } elseif { $direction == "output" } {
      lappend outputs $pin
    }
  }
  set line [format "%-48s %-20s" $name [get_property $cell ref_name]]
  set verdict PASS
  foreach direction {input output} pins [list $inputs $outputs] {
    set path [worst_path $direction $pins]
    if { $path == "" } {
      append line [format " %6s %8s ps" $direction "no path"]
      set verdict FAIL
      continue
    }
    set slack [get_property $path slack]
    if { $direction == "input" } {
      set other [get_full_name [get_property $path startpoint]]
    } else {
      set other [get_full_name [get_property $path endpoint]]
    }
    append line [format " %6s %8.1f ps (%s)" $direction $slack $other]
    if { $slack < $reserve_ps } {
      set verdict FAIL
    }
  }
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts "$line $verdict"
}

if { $count == 0 } {
  fail "no macro found by the timer"
}
if { $failures > 0 } {
  puts "FAIL sram_reserve: $failures of $count macros below $reserve_ps ps or without a path (estimates)"
  exit 1
}
puts "PASS sram_reserve: $count macros keep $reserve_ps ps (estimates)"
