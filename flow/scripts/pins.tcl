source flow/scripts/columns.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
lassign [column_edges] column1 column2 column3 column4 east

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { ![llength $names] } {
    utl::error FLW 811 "no port matches $pattern"
  }
  return $names
}

proc span { low high } {
  return [format "%.2f-%.2f" $low $high]
}

# SOURCE STREAM
# West edge on M4, beside the ingress in the south half of column 1.
set_io_pin_constraint -pin_names [ports_matching src_*] \
  -region left:[span [expr { 0.10 * $die_height }] [expr { 0.45 * $die_height }]]

# CORRECTED STREAM
# East edge on M4, beside the egress in the south half of column 4.
set_io_pin_constraint -pin_names [ports_matching cor_*] \
  -region right:[span [expr { 0.10 * $die_height }] [expr { 0.45 * $die_height }]]

# FABRIC READ MASTER
# North edge on M5, over the fetch unit, clear of the source tile SRAMs at the east end of column 2.
set_io_pin_constraint -pin_names [ports_matching mem_*] \
  -region top:[span [expr { $column2 + 5.0 }] [expr { $column3 - 25.0 }]]

# CLOCK, RESET AND TEST
# South edge on M5, under column 3.
set_io_pin_constraint -pin_names [concat [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*]] \
  -region bottom:[span [expr { $column3 + 2.0 }] [expr { $column4 - 2.0 }]]
