source flow/scripts/columns.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
# place_macro puts a macro's y on its 48 nm pin track grid, and every macro height here is a multiple of
# it, so the top and bottom edges that macros stand on are taken onto that grid, inside the core.
set track 0.048
set core_bottom [expr { ceil([ord::dbu_to_microns [$core yMin]] / $track - 1e-6) * $track }]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [expr { floor([ord::dbu_to_microns [$core yMax]] / $track + 1e-6) * $track }]
lassign [column_edges] column1 column2 column3 column4 east
set halo $::env(MACRO_HALO)
# Stacked macros stand this far apart. Each macro's first read data pin lies 48 nm above its bottom edge
# on M4, and with the macros flush the wire that leaves it passed the obstruction of the macro below
# closer than M4's spacing (flow-13 and flow-16: the only three router violations left, one at each
# stack). The two halos cover the gap, so no row is cut into it.
set stack_gap 0.96

# The macro instances of one master under one unit, in name order, checked against the plan's count.
proc macro_group { master unit count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string first "$unit." [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 821 "$unit has [llength $found] $master macros, the plan has $count"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# The edge that holds a master's signal pins in R0: west or east.
proc pin_side { master } {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
    incr count
  }
  set middle [expr { $sum / $count }]
  if { $middle < 0.25 * [$master getWidth] } {
    return west
  }
  if { $middle > 0.75 * [$master getWidth] } {
    return east
  }
  utl::error FLW 822 "[$master getName] has its pins on neither long edge"
}

# Places a macro with its lower left corner at x y (microns) and its pins toward facing (west or east).
proc place { inst x y facing } {
  set orientation [expr { [pin_side [$inst getMaster]] == $facing ? "R0" : "MY" }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# A facing pair: west macro's pins east, east macro's pins west, a channel between them.
proc place_pair { west_inst east_inst x y channel } {
  lassign [size $west_inst] width
  place $west_inst $x $y east
  place $east_inst [expr { $x + $width + $channel }] $y west
  return [expr { $x + 2 * $width + $channel }]
}

# COLUMN 1: WARP MESH
# Stacked on the west edge at the top, pins toward the position generator.
set mesh [macro_group fakeram7_256x32 u_mesh 2]
lassign [size [lindex $mesh 0]] mesh_width mesh_height
set y $core_top
foreach inst $mesh {
  set y [expr { $y - $mesh_height }]
  place $inst $core_left $y east
  set y [expr { $y - $stack_gap }]
}

# COLUMN 2 NORTH: SOURCE TILES
# Stacked at the east end of the column, backs to the reference banks, pins toward the fetch unit.
set source [macro_group fakeram7_128x64 u_sampler 2]
lassign [size [lindex $source 0]] source_width source_height
set back_gap [expr { 2 * $halo }]
set x [expr { $column3 - $back_gap - $source_width }]
set y $core_top
foreach inst $source {
  set y [expr { $y - $source_height }]
  place $inst $x $y west
  set y [expr { $y - $stack_gap }]
}

# COLUMN 3 NORTH: REFERENCE BANKS
# Two facing pairs on the north edge. The channel between the pairs' backs spreads the banks' power and
# carries the sampler's vertical wiring.
set banks [macro_group fakeram_256x128 u_sampler 4]
lassign [size [lindex $banks 0]] bank_width bank_height
set free [expr { $column4 - $column3 - 4 * $bank_width }]
set channel [expr { 0.36 * $free }]
set back [expr { $free - 2 * $channel }]
set y [expr { $core_top - $bank_height }]
set x [place_pair [lindex $banks 0] [lindex $banks 1] $column3 $y $channel]
place_pair [lindex $banks 2] [lindex $banks 3] [expr { $x + $back }] $y $channel
utl::info FLW 823 [format "Reference banks: pair channels %.2f um, back channel %.2f um" $channel $back]

# COLUMN 4 NORTH: MOMENT SUMS
# Two on the north edge facing across the accumulator's channel, the third under the west one.
set moments [macro_group fakeram7_64x256 u_moments 3]
lassign [size [lindex $moments 0]] moment_width moment_height
set moment_channel 23.0
set x [expr { $core_right - 2 * $moment_width - $moment_channel }]
if { $x < $column4 } {
  utl::error FLW 824 "column 4 is too narrow for the moment SRAMs and their channel"
}
set y [expr { $core_top - $moment_height }]
place_pair [lindex $moments 0] [lindex $moments 1] $x $y $moment_channel
place [lindex $moments 2] $x [expr { $y - $moment_height - $stack_gap }] east

# COLUMN 4 SOUTH: COEFFICIENT ROWS
# Two facing pairs on the south edge at the west side of the column, east of them the apply unit.
set rows [macro_group fakeregfile_128x64 u_apply 4]
lassign [size [lindex $rows 0]] row_width
set row_channel 6.0
set x [expr { $column4 + 2.0 }]
set x [place_pair [lindex $rows 0] [lindex $rows 1] $x $core_bottom $row_channel]
place_pair [lindex $rows 2] [lindex $rows 3] [expr { $x + $back_gap }] $core_bottom $row_channel

# COLUMN 2 SOUTH: COEFFICIENT GRID
# Three facing pairs on the south edge, the row interpolator in their channels. A pair holds the same
# 128-bit slice of the applied and the next set, so one channel serves one slice of both.
set grid [macro_group fakeram_256x128 u_grid 6]
lassign [size [lindex $grid 0]] grid_width grid_height
set free [expr { $column3 - $column2 - 6 * $grid_width }]
set grid_channel [expr { 0.26 * $free }]
set gap [expr { ($free - 3 * $grid_channel) / 4.0 }]
set x [expr { $column2 + $gap }]
foreach west_inst [lrange $grid 0 2] east_inst [lrange $grid 3 5] {
  set x [expr { [place_pair $west_inst $east_inst $x $core_bottom $grid_channel] + $gap }]
}
utl::info FLW 825 [format "Coefficient grid: pair channels %.2f um, gaps %.2f um" $grid_channel $gap]

# NARROW GAPS
# Where two macros stand side by side with less than a few rows of logic between their halos, the gap is
# blocked, so the placer leaves no cells stranded there.
set min_gap [expr { 2 * $halo + 3.0 }]
set placed [lsort -command compare_names [find_macros]]
foreach a $placed {
  set box_a [$a getBBox]
  foreach b $placed {
    set box_b [$b getBBox]
    if { [$box_b xMin] < [$box_a xMax] } {
      continue
    }
    set gap [ord::dbu_to_microns [expr { [$box_b xMin] - [$box_a xMax] }]]
    set y1 [expr { max([$box_a yMin], [$box_b yMin]) }]
    set y2 [expr { min([$box_a yMax], [$box_b yMax]) }]
    if { $gap >= $min_gap || $y2 <= $y1 } {
      continue
    }
    odb::dbBlockage_create $block [$box_a xMax] $y1 [$box_b xMin] $y2
    utl::info FLW 826 [format "Blocked the %.2f um gap between %s and %s" $gap [$a getName] [$b getName]]
  }
}
