source [file dirname [info script]]/views_session.tcl

# RESOLVED CONSTRAINTS
# The mode's files have run, so every budget stands as a number and every query as the names it found.
write_sdc -no_timestamp -digits 4 $::env(VIEWS_WRITTEN)

# Each corner holds its own copy of a macro's library, so write_sdc gives each macro derate once for every
# corner. The copies are dropped.
set written [open $::env(VIEWS_WRITTEN)]
set lines [split [string trimright [read $written] "\n"] "\n"]
close $written
set kept {}
foreach line $lines {
  if { [string match "set_timing_derate *" $line] } {
    if { [info exists derates($line)] } {
      continue
    }
    set derates($line) 1
  }
  lappend kept $line
}

# The sign-off times on-chip variation, which write_sdc leaves to the timer's default, and the derates
# above apply only in that analysis.
lappend kept "set_operating_conditions -analysis_type on_chip_variation"
set written [open $::env(VIEWS_WRITTEN) w]
puts $written [join $kept "\n"]
close $written
