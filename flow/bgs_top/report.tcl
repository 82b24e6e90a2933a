# Top level clock and timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(BLOCK_DIR)/clock_lib.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
puts "Report: $stage at the $corner corner"

# Read the functional constraints as sign-off does, with scan_en held and the tree built
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bgs_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/[string map {.odb .spef} $stage.odb]
if {[file exists $spef]} {
  read_spef $spef
  puts "Report: parasitics from $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Report: parasitics estimated from the placement"
}
set block [ord::get_db_block]
set failures {}

# Clock arrivals at the registers, grouped by the cell at their root
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {[$master isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL" ||
      [string match ICG* [$master getName]]} {
    continue
  }
  set pin [get_pins [clock_pin_name $clock]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    lappend failures "no clock arrival at [clock_pin_name $clock]"
    continue
  }
  dict lappend groups [lindex [scan_clock_root $clock] 0] [list $early $late]
}
proc group_range {groups root} {
  if {![dict exists $groups $root]} {
    error "Report: no registers under $root"
  }
  set entries [dict get $groups $root]
  set early [lmap entry $entries {lindex $entry 0}]
  set late [lmap entry $entries {lindex $entry 1}]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $entries]}]
  return [list [llength $entries] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
    [tcl::mathfunc::min {*}$late]]
}

# Insertion runs from the earliest early arrival to the latest late one. Skew compares late
# arrivals, so that the derates stay out of it.
lassign [group_range $groups u_clkrst/u_core_mux] count top_early top_late top_mean top_first
set top_skew [expr {$top_late - $top_first}]
puts [format "Report: core_clk at %d top registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $count $top_early $top_late $top_mean $top_skew]

# Partition pins, and the partitions' registers behind them as the view gives them
set view_late 0.0
set view_early 1e9
set pin_early 1e9
set pin_late 0.0
set file [open $::env(CHANNEL_VIEWS)/bgs_channel_$corner.lib]
set text [read $file]
close $file
foreach type {min max} {
  set start [string first "pin(\"core_clk\")" $text]
  regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
    [string range $text $start end] -> internal($type)
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bgs_channel"} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set pin_early [expr {min($pin_early, [get_property $pin arrival_min_rise])}]
  set pin_late [expr {max($pin_late, [get_property $pin arrival_max_rise])}]
}
set partition_early [expr {$pin_early + $internal(min)}]
set partition_late [expr {$pin_late + $internal(max)}]
set partition_mean [expr {($partition_early + $partition_late) / 2.0}]
puts [format "Report: core_clk at the partition pins %.1f to %.1f ps" $pin_early $pin_late]
puts [format "Report: core_clk at the partition registers %.1f to %.1f ps, mean %.1f ps (view %.1f to %.1f ps inside)" \
  $partition_early $partition_late $partition_mean $internal(min) $internal(max)]
puts [format "Report: top registers against the partition registers, mean %+.1f ps" \
  [expr {$top_mean - $partition_mean}]]
set block_late [expr {max($top_late, $partition_late)}]
set block_skew [expr {$block_late - min($top_first, $pin_late + $internal(min))}]
puts [format "Report: core_clk skew across the block %.1f ps" $block_skew]

lassign [group_range $groups u_clkrst/u_cfg_mux] count cfg_early cfg_late cfg_mean cfg_first
puts [format "Report: cfg_clk at %d registers %.1f to %.1f ps, mean %.1f ps" $count $cfg_early $cfg_late $cfg_mean]

# Judge the clock plan's limits: the skew among the top's registers at every corner, the
# insertion at the slow corner
if {$top_skew > 80.0} {
  lappend failures [format "core_clk skew %.1f ps among the top's registers, over 80 ps" $top_skew]
}
if {$corner eq "slow"} {
  if {$block_late > 595.0} {
    lappend failures [format "core_clk insertion %.1f ps over the specification's 595 ps" $block_late]
  }
  if {$cfg_late > 420.0} {
    lappend failures [format "cfg_clk insertion %.1f ps over the specification's 420 ps" $cfg_late]
  }
  if {$block_skew > 100.0} {
    lappend failures [format "core_clk skew %.1f ps across the block, over the specification's 100 ps" $block_skew]
  }
}

# Worst paths of the corner
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set total 0.0
set failing 0
foreach path [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  incr failing
}
set lines {}
set worst 0.0
foreach path [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path slack]]
  set worst [expr {min($worst, $slack)}]
  lappend lines [format "  %8.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts [format "Report: %s at %s worst %.1f ps, total %.1f ps, %d failing endpoints" $kind $corner $worst $total $failing]
puts [join $lines \n]
report_check_types -max_slew -max_capacitance -violators

foreach failure $failures {
  puts "Report FAIL: $failure"
}
if {[llength $failures]} {
  puts "Clock plan: FAIL"
  if {[info exists ::env(REPORT_JUDGE)]} {
    exit 1
  }
} else {
  puts "Clock plan: PASS"
}
