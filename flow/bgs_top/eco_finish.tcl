# Top level ECO, fill and write a routed database that kept its violations

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Write the reroute's result with its violation, so that sign-off judges the rest
# On T28F one spacing violation between an HB4 cell's input net and a VSS via stack stayed
# through every reroute, and moving the cell did not clear it.
puts "ECO: $::env(ECO_INPUT) written with the violations of its last route"
write_eco
