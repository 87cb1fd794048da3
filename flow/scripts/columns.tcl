# Column edges of the floorplan in microns, west to east, scaled from the plan's 330 um core.
proc column_edges { } {
  set core [[ord::get_db_block] getCoreArea]
  set left [ord::dbu_to_microns [$core xMin]]
  set width [expr { [ord::dbu_to_microns [$core xMax]] - $left }]
  set edges {}
  foreach x {0 25 155 240 330} {
    lappend edges [expr { $left + $width * $x / 330.0 }]
  }
  return $edges
}
