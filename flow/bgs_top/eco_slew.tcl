# Top level ECO, slew, load and setup on the routed parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_flavors_only 0
puts "ECO: [load_changed $::env(RESULTS_DIR)/eco_changed.txt] cells changed by the earlier sessions"

# Time the top at SS on the first pass's own extraction. The nets that the first pass routed
# again can come out longer than their estimates, and on T21E one repeater's input reached
# 0.338 ns against the 0.32 ns limit.
read_spef $::env(ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew and load with 10% to spare
# Sign-off extracts the parasitics again, and on T21E and T21G it measured 0.3385 ns at
# wire11351/A where this session's timing stayed inside the 0.32 ns limit.
set before [cell_snapshot]
repair_design -slew_margin 10 -cap_margin 10
puts "ECO: [mark_changed_since $before] cells added or resized by slew and load repair at SS"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max

# Repair setup at SS on the same extraction
# The first session repairs setup on the parasitics of the layout before the ECO. On T28G the
# leaf splits and the routes of the first pass left u_act_store/unit_reset 28.3 ps short into
# the enable of u_act_store/u_queue_gate at sign-off, and this session read -30.7 ps there
# (T28I) with no repair of its own.
set before [cell_snapshot]
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "ECO: [mark_changed_since $before] cells added or resized by setup repair at SS"
report_worst_slack -max

# Hand the edits on unplaced
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
save_changed $::env(RESULTS_DIR)/eco_changed.txt
