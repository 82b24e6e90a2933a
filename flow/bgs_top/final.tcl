# Top level final database

# Rename each net that shares its name with an instance. Yosys refuses such a netlist, and
# sign-off reads the layout through it.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
  incr renamed
}
puts "Final: $renamed nets renamed apart from instances of the same name"
