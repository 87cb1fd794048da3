# Holds a placed database (CHECK_DATABASE) to one SDC (CHECK_SDC) and, with CHECK_SCOPE=layout, checks
# its macros and supplies too (CHECK_LEGALIZED=1 after detailed placement). Each SDC gets a session of its
# own, since case analysis would carry over.

set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set scope $::env(CHECK_SCOPE)
set failures 0

proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# LIBRARIES AND DATABASE
foreach lib [concat $::env(SLOW_LIB_FILES)] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

if { $scope == "layout" } {
  # MACROS
  # Each macro is fixed, inside the core, on the manufacturing grid, and clear of every other macro.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    verdict [$inst isFixed] "macro $name" "placement status [$inst getPlacementStatus]"
    set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
    verdict $inside "macro $name" "inside the core"
    verdict [expr { $x % $grid == 0 && $y % $grid == 0 }] "macro $name" "origin on the ${grid}-unit grid"
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set box_b [$other getBBox]
      set overlap [expr { [$box xMin] < [$box_b xMax] && [$box_b xMin] < [$box xMax] \
        && [$box yMin] < [$box_b yMax] && [$box_b yMin] < [$box yMax] }]
      if { $overlap } {
        verdict 0 "macro $name" "overlaps [$other getName]"
      }
    }
  }
  verdict [expr { [llength $macros] == 21 }] "macros" "[llength $macros] placed, the plan has 21"

  # SUPPLIES
  # Every supply pin of every instance is on its net, and each net holds together from its pins down.
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr open_pins
        if { $open_pins <= 10 } {
          puts "  unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict [expr { $open_pins == 0 }] "supply pins" "$open_pins unconnected"

  # The kit gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules'
  # values. Before legalization the cells stand off their rails, so only the fixed cells are checked then.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set grid_args [expr { $::env(CHECK_LEGALIZED) ? "" : "-floorplanning" }]
  foreach net {VDD VSS} {
    set ok [expr { ![catch { check_power_grid -net $net {*}$grid_args } message] }]
    verdict $ok "grid $net" [expr { $ok ? "connected" : $message }]
  }
}

# CONSTRAINTS
# Every object query in an SDC must find something. The queries are wrapped while the file is read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { ![llength $found] } {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set ::empty_queries {}
read_sdc $sdc
verdict [expr { ![llength $::empty_queries] }] "constraints $sdc" \
  [expr { [llength $::empty_queries] ? "no match for [join $::empty_queries {, }]" : "every query matched" }]

# Endpoints are judged with the flow's own SDC. In a mode that holds scan_en at 1, OpenSTA passes no edge
# through the clock gates and leaves their registers untimed, which sign-off times by its own means.
if { $scope == "layout" } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  set shown [join [lrange [split $report "\n"] 0 10] "\n"]
  verdict [expr { $report == "" }] "timing setup $sdc" [expr { $report == "" ? "clean" : $shown }]
}

puts "Flow checks: $failures failed"
