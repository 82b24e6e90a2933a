# Partition core cut back to the first estimate of 90 by 80 um

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
$block setCoreArea [odb::new_Rect $x $y [expr {$x + 90 * $units}] [expr {$y + 80 * $units}]]
puts "edit: core set to 90 x 80 um"
