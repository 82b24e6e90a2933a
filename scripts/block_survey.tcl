# Block survey for the figures script

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

# Apply a bad-input edit, in memory only
if {$::env(FIGURES_EDIT) ne ""} {
  source $::env(FIGURES_EDIT)
}
set units [$block getDbUnitsPerMicron]
set out [open $::env(FIGURES_OUT) w]

# Write the outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [join [list BLOCK [$block getName] $units] "\t"]
puts $out [join [list DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]
puts $out [join [list CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\t"]

# Write each instance with its master, class and box
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $out [join [list INST [$inst getName] [$master getName] [$master getType] $signals \
    [$master getWidth] [$master getHeight] [$inst getPlacementStatus] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $out
puts "survey: [llength [$block getInsts]] instances of [$block getName]"
