# BLOCKED GAPS
source flow/scripts/gap_rows.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose M9 straps are the block's pins.
# M6 and M8 both run east to west, so sparse M7 straps join them. Signals keep the rest of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# flow-13 dropped 3.39% of VDD between the bumps at 275 and 325 um on the south edge, where the apply's
# row buffers draw their current through M8 to the one or two M9 straps of its net under each pad. M8
# and M9 run at half the pitch of M7, so each pad covers two or three straps and M8 carries twice the
# current.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# The M1 and M2 rails overlap along their whole length, and the default array puts a V1 cut every
# 0.036 um there: 5.2 million cuts, which every detailed-route worker loads and checks. The router of
# flow-20 peaked at 48.2 GB with them, on a machine of 48 GiB. One cut every 0.54 um (ten contacted
# poly pitches) leaves 0.35 million; on flow-20's global-route database the router's first pass then
# read 22.5 GB a fifth of the way through, against 33.1 GB (flow-21 record). No cell pin is more than
# 0.27 um of rail from a cut, and the rails' share of the drop stays negligible.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays break the V6 and V8 spacing rules of the kit, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Fakeram supply pins are M4 stripes across the whole macro, and the macros' obstructions stop at M4.
# With only the core's M5 straps (one pair every 5.4 um) an 8.4 um wide register file met one or two
# straps of each net, and flow-8's VDD dropped 4.10% at the apply's row buffers, against 3%, through
# those few M4 to M5 via stacks. Each macro gets its own M5 straps at a quarter of the core's pitch,
# joined to the M4 pins below and the core's M6 straps above. The halo keeps the rails clear of the pins.
set macro_masters {}
foreach inst [find_macros] {
  set name [[$inst getMaster] getName]
  if { [lsearch -exact $macro_masters $name] < 0 } {
    lappend macro_masters $name
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

