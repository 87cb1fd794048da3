if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] || ![info exists ::env(NETLIST)] } {
  puts "FAIL odb_netlist: set ODB to a database and NETLIST to the file to write"
  exit 1
}
read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(ODB)"
