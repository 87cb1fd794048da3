# SCAN CHAIN TRACE
# The chains as the netlist holds them, each traced from its scan_in port through buffers, delay cells
# and inverters to the next scan input, until it reaches its scan_out port.

# Cells that pass the scan data on: buffers, delay cells and inverters with one input and one output.
proc scan_pass_output { inst } {
  if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
    return NULL
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] == "NULL" } {
    return NULL
  }
  return [lindex $outputs 0]
}

# Scan inputs ({flop instance}) and scan outputs ({port name}) that a net reaches through pass cells.
proc scan_sinks { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      }
      continue
    }
    set output [scan_pass_output $inst]
    if { $output != "NULL" } {
      lappend found {*}[scan_sinks [$output getNet]]
    }
  }
  return $found
}

# Chains as {scan_in scan_out flops}, with bterms and flop instances; an error where a chain forks, ends
# on no port or on another chain's port.
proc scan_trace_chains { block chain_count } {
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
      utl::error FLW 892 "scan_in\[$chain\] or scan_out\[$chain\] is not stitched"
    }
    set flops {}
    set net [$scan_in getNet]
    while { 1 } {
      set sinks [scan_sinks $net]
      if { [llength $sinks] != 1 } {
        set after [expr { [llength $flops] > 0 ? " ([[lindex $flops end] getName])" : "" }]
        utl::error FLW 893 "chain $chain reaches [llength $sinks] scan inputs and ports after [llength $flops] flops$after"
      }
      lassign [lindex $sinks 0] kind sink
      if { $kind == "port" } {
        break
      }
      lappend flops $sink
      set net [[$sink findITerm QN] getNet]
      if { $net == "NULL" || [llength $flops] > 100000 } {
        utl::error FLW 894 "chain $chain does not reach a port after [$sink getName]"
      }
    }
    if { $sink != [$scan_out getName] } {
      utl::error FLW 894 "chain $chain ends at $sink"
    }
    lappend chains [list $scan_in $scan_out $flops]
  }
  return $chains
}

# Compares the chains as traced with a chain list (scan_in, position, instance, as the reorder writes it)
# and stops at the first difference.
proc scan_order_check { block chain_count list_file } {
  set expected [dict create]
  set file [open $list_file r]
  gets $file header
  if { $header != "scan_in\tposition\tinstance" } {
    utl::error FLW 886 "$list_file does not start with the chain list's header"
  }
  while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 3 } {
      utl::error FLW 886 "$list_file: line not read: $line"
    }
    lassign $fields port position name
    if { $position != [expr { [dict exists $expected $port] ? [llength [dict get $expected $port]] : 0 }] } {
      utl::error FLW 886 "$list_file: $port position $position out of order"
    }
    dict lappend expected $port $name
  }
  close $file
  set checked 0
  foreach entry [scan_trace_chains $block $chain_count] {
    lassign $entry scan_in scan_out flops
    set port [$scan_in getName]
    set names {}
    foreach flop $flops {
      lappend names [$flop getName]
    }
    set listed [expr { [dict exists $expected $port] ? [dict get $expected $port] : {} }]
    for { set i 0 } { $i < max([llength $names], [llength $listed]) } { incr i } {
      if { [lindex $names $i] != [lindex $listed $i] } {
        utl::error FLW 887 "$port position $i: the netlist has '[lindex $names $i]', the chain list '[lindex $listed $i]'"
      }
    }
    incr checked [llength $names]
    dict unset expected $port
  }
  if { [dict size $expected] > 0 } {
    utl::error FLW 887 "the chain list names ports that were not traced: [dict keys $expected]"
  }
  utl::info FLW 888 "$chain_count scan chains with $checked flops follow $list_file."
}
