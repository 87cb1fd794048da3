# Row segments that lie in a blocked gap between macros, and the endcaps and taps that the tapcell step
# put into them, are removed: nothing may be placed there, and a cell left inside a blockage fails
# the legality check. A blockage spans the two macros' common height, which the first and last rows
# overlap by a few nanometres, so a row counts when it lies across the gap and overlaps the blockage.
set block [ord::get_db_block]
set removed_rows 0
set removed_cells 0
foreach blockage [$block getBlockages] {
  set blocked [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$blocked xMin] && [$box xMax] <= [$blocked xMax]
         && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin] } {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if { $type != "CORE_WELLTAP" && ![string match ENDCAP* $type] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] >= [$blocked xMin] && [$box xMax] <= [$blocked xMax]
         && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin] } {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
utl::info FLW 861 "Removed $removed_rows row segments and $removed_cells endcaps and taps inside blocked gaps."
