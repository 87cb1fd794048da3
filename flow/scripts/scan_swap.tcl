# Each DFFHQN becomes its SDFH twin under the same name, and every SE pin, clock gates included, joins scan_en.
# swapMaster needs equal pin lists, so the instance is rebuilt. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 801 "scan_en has no net"
}

# FLOP SWAP
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    utl::error FLW 802 "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES WITH A CONSTANT ENABLE
# Logic optimization can leave a gate's enable tied high after the gate was inferred. Such a gate only
# passes the clock, and OpenSTA leaves its registers untimed, so it is removed and its registers take the
# clock directly.
set bypassed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if { [$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
    }
  }
  if { $tie == "" } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if { [llength [$enable getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
  incr bypassed
}

# CLOCK GATE TEST ENABLES
# Synthesis tied SE of its own clock gates low. Tie cells left without a load are removed.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $scan_enable } {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr joined
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

utl::info FLW 803 "Scan swap: $swapped flops to SDFH, $bypassed constant clock gates removed,\
 $joined clock gates joined to scan_en."
