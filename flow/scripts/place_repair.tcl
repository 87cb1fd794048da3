# SETUP REPAIR
# Hold waits for the clock tree, so placement repairs setup only. On the flat block repair_timing moves
# about 40 paths a minute, so a run that only needs a layout can leave it out (PORGY_SETUP_REPAIR = 0).
estimate_parasitics -placement
if { $::env(PORGY_SETUP_REPAIR) } {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
}
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 851 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

# PLACED TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
