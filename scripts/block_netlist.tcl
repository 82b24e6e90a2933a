# Netlist and parasitics of a block for the power figures

foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

# Rename instances to plain identifiers. The timer reads a dump scope with a slash or a
# bracket in its name as a path or a bus, and would leave those cells without activity.
# Verilator also refuses an instance named like a net, as the clock tree's delay buffers are.
set renamed 0
set names [open $::env(FIGURES_NAMES).part w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  if {$plain eq $name && [$block findNet $name] eq "NULL"} {
    continue
  }
  while {[$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
    append plain _
  }
  $inst rename $plain
  puts $names "$plain\t$name"
  incr renamed
}
close $names
file rename -force $::env(FIGURES_NAMES).part $::env(FIGURES_NAMES)
puts "netlist: $renamed instances renamed"
write_verilog $::env(FIGURES_NETLIST)

# Extract routed wires, else estimate them from placement
source $::env(FIGURES_RC)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FIGURES_RCX)
  write_spef $::env(FIGURES_SPEF)
  puts "parasitics: extracted"
} else {
  estimate_parasitics -placement -spef_file $::env(FIGURES_SPEF)
  puts "parasitics: estimated from placement"
}
