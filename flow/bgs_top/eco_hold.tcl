# Top level ECO, hold repair and routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_route.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_flavors_only 0
puts "ECO: [load_changed $::env(RESULTS_DIR)/eco_changed.txt] cells changed by the earlier sessions"

# Time the top at the session's corner, SS or FF, on the routed parasitics. Nets that the
# setup session made or split have none until extraction. The second pass reads the first
# pass's own extraction.
read_spef $::env(ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Keep hold repair off the nets whose delay cells the setup session removed
set held_nets [hold_setup_nets $::env(RESULTS_DIR)/eco_setup_nets.txt]

# Repair hold at the session's corner with 10 ps to spare
set before [cell_snapshot]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "ECO: hold repair stopped: $message"
}
puts "ECO: [mark_changed_since $before] cells added or resized by hold repair"
report_worst_slack -min
report_tns -min
release_nets $held_nets

# A session that names its output hands the edits on unplaced, for the FF session to route.
# The FF session legalizes the changes and routes the touched nets, globally and then in
# detail, every other net keeping its wires. The global router routes only the nets without
# wires and takes the others' wires as blockages, so its overflow is that of the touched nets
# through the room those wires leave. T28F's first attempt of 16 passes left two violations,
# so the top's takes 24.
if {[info exists ::env(ECO_OUTPUT)]} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  save_changed $::env(RESULTS_DIR)/eco_changed.txt
  puts "ECO: [llength [lsort -unique $::eco_changed]] cells changed, written to $::env(ECO_OUTPUT).odb"
} else {
  remove_fillers
  if {[llength $::eco_changed] > 0} {
    legalize_changed
    destroy_changed_wires
    source $::env(BLOCK_DIR)/layers.tcl
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    eco_route_changed 24
  } else {
    puts "ECO: no cell changed, nothing to route"
  }
  write_eco
}
