# Scan input fan-out

# Follow each scan_in port through buffers and lockup latches. Every other load must be the
# scan input of a scan flop, or at the top a partition's scan_in pin. This is the structure
# that the functional mode's false path from scan_in rests on.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Break the database first for a bad case
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}
set failures 0
set ports 0
set reached 0

foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  incr ports
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set terminal [[$pin getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master] && $terminal eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && $terminal eq "D"} {
        lappend nets [[$inst findITerm Q] getNet]
      } elseif {[string match SDF* $master] && $terminal eq "SI"} {
        incr reached
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $terminal]} {
        incr reached
      } else {
        puts "Scan inputs: [$port getName] reaches [$inst getName]/$terminal ($master)"
        incr failures
      }
    }
  }
}

puts "Scan inputs: $ports ports reach $reached scan inputs, $failures other loads"
if {$ports == 0 || $reached < $ports || $failures > 0} {
  puts "SCAN INPUTS FAIL"
  exit 1
}
puts "SCAN INPUTS PASS"
