set corners $::env(VIEWS_CORNER)
set corner [lindex $corners 0]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential_dir [expr { [info exists ::env(VIEWS_MENDED)] ? $::env(VIEWS_MENDED) : $library_dir }]

# CORNERS
# A session reads one corner, or several when VIEWS_CORNER lists them, each under its own name.
set corner_options {}
foreach name $corners {
  dict set corner_options $name [expr { [llength $corners] > 1 ? [list -corner [string tolower $name]] : {} }]
}
if { [llength $corners] > 1 } {
  define_corners {*}[string tolower $corners]
}

# CELL LIBRARIES
# The platform's release of each group, as the flow reads them. VIEWS_MENDED names a folder of sequential
# groups whose clock gates pass the clock while held open, read in place of the kit's.
dict for {name options} $corner_options {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${name}_nldm_211120.lib.gz INVBUF_${vt}_${name}_nldm_220122.lib.gz \
        OA_${vt}_${name}_nldm_211120.lib.gz SIMPLE_${vt}_${name}_nldm_211120.lib.gz] {
      read_liberty {*}$options $library_dir/asap7sc7p5t_$group
    }
    read_liberty {*}$options $sequential_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
}

# DATABASE AND SRAMS
read_db $::env(VIEWS_ODB)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [[$inst getMaster] getName]
  }
}
# The SRAM views are typical only, so every corner reads the same ones.
dict for {name options} $corner_options {
  foreach macro [lsort -unique $macros] {
    read_liberty {*}$options $library_dir/$macro.lib
  }
}

# PARASITICS AND CONSTRAINTS
# The SDC sets the port budgets against the registers' propagated clock arrival, which it measures while
# it is read, so the parasitics come first. The kit's extraction rules hold one process corner, so every
# corner takes the same SPEF.
dict for {name options} $corner_options {
  read_spef {*}$options $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
