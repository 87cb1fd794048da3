set sdc $::env(VIEWS_SDC)
set netlist $::env(VIEWS_NETLIST)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential_dir $::env(VIEWS_MENDED)
set failures 0

proc verdict { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS views_sdc_check: $item: $detail"
  } else {
    puts "FAIL views_sdc_check: $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures sdc
  puts "views_sdc_check: $sdc, $failures failed"
  exit [expr { $failures > 0 }]
}

foreach file [list $sdc $netlist $library_dir $sequential_dir] {
  if { ![file exists $file] } {
    verdict 0 "inputs" "$file not found"
    finish
  }
}

# COMMANDS
# A command that sources a file or names the repository or the sign-off tool cannot run at the chip. The
# file is not read when one is found. Comments are not commands, and the first line names its generator.
set sdc_file [open $sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set foreign {}
set line_number 0
foreach line $sdc_lines {
  incr line_number
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { [regexp {(^|[\s;\[])source\s} $line] || [regexp {flow/|/opt/signoff} $line] } {
    lappend foreign "line $line_number: [string range $line 0 80]"
  }
}
verdict [expr { ![llength $foreign] }] "commands" \
  [expr { [llength $foreign] ? "sources or names outside files, [join $foreign {; }]" : "none sources a file" }]
if { [llength $foreign] } {
  finish
}

# LIBRARIES
# The slow corner of the kit as the views read it, with the mended sequential groups, and the Liberty of
# every macro that the netlist uses.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set netlist_file [open $netlist]
set macros [lsort -unique [regexp -all -inline -line {^\s*fake(?:ram|regfile)\w*} [read $netlist_file]]]
close $netlist_file
verdict [expr { [llength $macros] > 0 }] "macros" "[llength $macros] macro masters in $netlist"
foreach macro $macros {
  read_liberty $library_dir/[string trim $macro].lib
}

# NETLIST
read_verilog $netlist
if { ![link_design porgy] } {
  verdict 0 "netlist" "porgy does not link"
  finish
}

# CONSTRAINTS
# Every warning counts: a name that matches nothing leaves its constraint out without stopping the read.
sta::redirect_string_begin
set read_failed [catch { read_sdc $sdc } message]
set report [string trim [sta::redirect_string_end]]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $report]
if { $read_failed } {
  lappend messages $message
}
set shown [join [lrange $messages 0 9] "\n  "]
verdict [expr { ![llength $messages] }] "read_sdc" \
  [expr { [llength $messages] ? "warnings and errors: [llength $messages]\n  $shown" : "read without a warning" }]

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks
set report [string trim [sta::redirect_string_end]]
set shown [join [lrange [split $report "\n"] 0 10] "\n  "]
verdict [expr { $report == "" }] "endpoints" [expr { $report == "" ? "every endpoint constrained" : $shown }]

finish
