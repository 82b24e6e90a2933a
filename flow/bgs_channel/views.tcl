# Channel partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set corner $::env(CORNERS)
# Views in abstract/, or in the folder that VIEW_DIR names (abstract_cts for the tree stage's)
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(RESULTS_DIR)/$::env(VIEW_DIR)
} else {
  set views $::env(RESULTS_DIR)/abstract
}
file mkdir $views
puts "Views: $corner timing model of $::env(VIEW_SOURCE)"

# Read the functional constraints without port drivers, which the model would count into
# every arc. The model takes the clock tree's insertion from the built tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bgs_channel.func.sdc

# Free the scan controls and clock the chains, so that the model carries the shift arcs
# from scan_clk beside the functional ones. The top selects the mode by its own case
# analysis, which a black box cannot pass on.
unset_case_analysis [get_ports {scan_mode scan_clk}]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group [get_clocks {core_clk rdqs*}]
set_propagated_clock [all_clocks]

# Take the routed partition's extracted parasitics, or estimates before routing
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bgs_channel_$corner $views/bgs_channel_$corner.lib

# Limit the slew at every input pin
# The model gives each input a scalar constraint, so a slow edge on a long top net costs the
# top nothing, while the pin's input buffer inside takes up to 850 ps on it (flat timing F3).
# The limit is the cells' own 320 ps, so that the top's repair buffers such nets.
set file [open $views/bgs_channel_$corner.lib]
set model [read $file]
close $file
set limited [regsub -all {(\n\s*)direction : input;} $model "\\0\\1max_transition : 320;" model]
set file [open $views/bgs_channel_$corner.lib w]
puts -nonewline $file $model
close $file
puts "Views: $limited inputs limited to 320 ps of slew"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bgs_channel.lef
  puts "Views: abstract in $views/bgs_channel.lef"
}
