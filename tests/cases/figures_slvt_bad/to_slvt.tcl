# Partition with every LVT and RVT cell swapped for its SLVT twin

set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name _SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "edit: $swapped cells swapped to SLVT"
