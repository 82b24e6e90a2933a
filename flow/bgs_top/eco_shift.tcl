# Top level ECO, shift-mode hold

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_flavors_only 0
puts "ECO: [load_changed $::env(RESULTS_DIR)/eco_changed.txt] cells changed by the earlier sessions"

# Time the shift mode at one corner on the routed parasitics, with the mode's own
# constraints as sign-off reads them. The functional sessions leave scan_en free but clock
# the cfg_clk registers through the divider, not through the scan leg of the cfg_clk mux,
# and T19 after the functional ECO still missed shift-mode hold on 417 endpoints at FF and
# 18 at SS (-59.9 ps, u_regs).
read_spef $::env(ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bgs_top.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
  */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Keep hold repair off the nets whose delay cells the setup session removed
set held_nets [hold_setup_nets $::env(RESULTS_DIR)/eco_setup_nets.txt]

# Repair hold with 10 ps to spare
set before [cell_snapshot]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "ECO: hold repair stopped: $message"
}
puts "ECO: [mark_changed_since $before] cells added or resized by shift-mode hold repair at $::env(CORNERS)"
report_worst_slack -min
report_tns -min
release_nets $held_nets

# Hand the edits on unplaced
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
save_changed $::env(RESULTS_DIR)/eco_changed.txt
