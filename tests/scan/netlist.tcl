# Netlist for the shift simulation

read_db $::env(SCAN_ODB)

# Break the copy as a bad case asks
if {$::env(SCAN_CASE) ne ""} {
  source [file join [file dirname [info script]] edit.tcl]
  source $::env(SCAN_CASE)
  puts "Edit: applied [file tail $::env(SCAN_CASE)]"
}

write_verilog $::env(SCAN_NETLIST)
puts "Netlist: wrote $::env(SCAN_NETLIST)"
