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

# Buffer the pins that the repair leaves over the slew limit, one buffer a net half-way
# between the driver and the pins' centre. On T28I the scan enable net of two column clock
# gates in u_act_store ran 115 um from its BUFx16f, and their SE pins stayed at 0.406 ns
# through this repair (0.32 ns limit).
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set over {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    continue
  }
  set pin [sta::sta_to_db_pin [get_pins $name]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "ECO: slew pin $name not found in the database"
  }
  dict lappend over [$pin getNet] $pin
}
set slew_buffers 0
dict for {net pins} $over {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: slew pin [[lindex $pins 0] getName] has no driver"
  }
  if {[lsearch -exact $pins $driver] >= 0} {
    puts "ECO: slew at the driver [$driver getName] left to the repair"
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  set name "[$net getName]_slew_buffer"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType [$net getSigType]
  new_cell BUFx4f_ASAP7_75t_R $name $net $branch [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  move_pins $pins $branch
  puts [format "ECO: %d slew pins of %s buffered half-way from %s" [llength $pins] [$net getName] \
    [[$driver getInst] getName]]
  incr slew_buffers
}
puts "ECO: $slew_buffers buffers on the pins left over the slew limit"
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
