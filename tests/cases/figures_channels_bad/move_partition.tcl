# Top with u_ch1 moved 3 um east

set inst [$block findInst u_ch1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
puts "edit: u_ch1 moved from $x to [lindex [$inst getLocation] 0]"
