# SRAM CLOCK PINS
# The tree builder puts the macros on a tree of their own, clocked well ahead of the flops. Their clock
# pins (clk, or wclk and rclk on the register files) come off the clock net here and are tapped from the
# register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == $clock_net } {
      $iterm disconnect
      lappend ::sram_clock_pins $iterm
      incr found
    }
  }
  if { $found == 0 } {
    utl::error FLW 861 "[$inst getName] has no pin on the clock net"
  }
}
utl::info FLW 862 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."

source flow/scripts/gate_clone.tcl
source flow/scripts/free_cluster.tcl
