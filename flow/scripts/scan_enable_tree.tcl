# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, over 22,000 pins. repair_design buffers such a net one
# buffer at a time and re-estimates the whole net after each, which took most of its 50 minutes, so the
# tree is built here by location: a leaf buffer for each 7.56 um square (14 rows), a branch buffer for each
# 37.8 um square of leaves.
set block [ord::get_db_block]
set enable_net [[[lindex $flops 0] findITerm SE] getNet]
if { [source_net $enable_net] != [net_of [$block findBTerm scan_en]] } {
  utl::error FLW 845 "[$enable_net getName] is not driven from scan_en"
}

# Moves the sinks of each square of the given size onto a new buffer at their centroid, and returns the
# buffers' inputs.
proc buffer_by_square { sinks size master prefix } {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu $size]
  array set squares {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend squares([expr { $x / $step }],[expr { $y / $step }]) [list $iterm $x $y]
  }
  set inputs {}
  foreach key [lsort [array names squares]] {
    set members $squares($key)
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set name "${prefix}_[string map {, _} $key]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set sinks {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaves [buffer_by_square $sinks 7.56 $leaf_master scan_enable_leaf]
set branches [buffer_by_square $leaves 37.8 $branch_master scan_enable_branch]
foreach iterm $branches {
  $iterm connect $enable_net
}
global_connect
utl::info FLW 846 "scan_en: [llength $sinks] pins under [llength $leaves] leaf and [llength $branches] branch buffers."
