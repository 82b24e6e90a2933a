# Channel partition clock tree

# Estimate the tree's wires on M5, where it is routed, rather than at the platform's
# average, which has nearly three times the resistance
set_wire_rc -clock -layer M5

# Speed up the clock roots and gates
# The unit gates stand in series with the tree, two deep in the groups, and the weak
# ICGx1 of synthesis adds about 40 ps at each. Swap them, and the clock muxes, for strong
# SLVT cells of the same pins.
set db [ord::get_db]
set block [ord::get_db_block]
set swaps {ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_SL AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {
    $inst swapMaster [$db findMaster [dict get $swaps $master]]
    incr swapped
  }
}
puts "Clock: $swapped clock gates and muxes swapped to SLVT"
