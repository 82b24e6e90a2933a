# Channel partition clock branches after the tree

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Move a register's clock pin onto another net
proc move_clock_pin {inst net} {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $net
}

# Hang each lane's 32 capture flops on one buffer right after its strobe mux
# The tree builder balances them against the FIFO write side and its gates, which put
# 140 ps of delay buffers in front of them. The write side stays on its own tree, because
# the half-cycle transfer from capture to FIFO absorbs its later arrival.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach lane {0 1 2 3} {
  set prefix "g_group\\\[$lane\\\].u_lane"
  set mux [$block findInst "$prefix/u_strobe_mux"]
  set strobe [[$mux findITerm Y] getNet]
  set captures {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix/rise_capture" $name] == 0 || [string first "$prefix/fall_capture" $name] == 0} {
      lappend captures $inst
    }
  }
  if {[llength $captures] != 32} {
    error "lane $lane has [llength $captures] capture flops, not 32"
  }

  # Place the buffer at the flops' centre
  set x 0
  set y 0
  foreach inst $captures {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / 32}]
  set y [expr {$y / 32}]
  set buffer [odb::dbInst_create $block $buffer_master "strobe_capture_buffer_$lane"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "strobe_capture_$lane"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $strobe
  [$buffer findITerm Y] connect $net
  foreach inst $captures {
    move_clock_pin $inst $net
  }
  puts "Clock: lane $lane capture branch at ([expr {double($x) / $micron}], [expr {double($y) / $micron}]) um"
}

# Put the command flops and the forwarded-clock flops on one leaf
# Bit-to-clock skew then comes from the output cells only.
set leaf [[[$block findInst {u_sched/ck_rise$_SDFF_PN0_}] findITerm CLK] getNet]
set cluster 0
foreach inst [$block getInsts] {
  if {[regexp {^u_sched/(cmd_word|cmd_zero|ck_fall)} [$inst getName]]} {
    move_clock_pin $inst $leaf
    incr cluster
  }
}
puts "Clock: $cluster command-lane flops moved to [$leaf getName]"

# Clock the falling-edge flop of ck_out two buffer levels earlier
# ck_out rises through this flop, whose clock-to-output is 45 ps longer than the rising
# flop's, on the falling edge of the tree, which is about 40 ps later, and through the slower
# input of the XOR. Without the earlier tap the window around the rising edge of ck_out
# closes by about 120 ps on the hold side.
set tap $leaf
foreach level {1 2} {
  set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
}
move_clock_pin [$block findInst {u_sched/ck_fall$_DFF_N_}] $tap
puts "Clock: ck_out falling-edge flop moved to [$tap getName]"

# Keep repair off the command lane
# Its cells are matched by construction, and with both corners loaded the forwarded
# clock's latency mixes them, which shows misses of 100 to 250 ps that one corner at a
# time does not.
set held 0
set nets {}
foreach port [$block getBTerms] {
  if {[string match ca_* [$port getName]]} {
    lappend nets [$port getNet]
  }
}
# Walk back from the pins to the flops, leaving shared nets such as scan_mode alone
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[$net isDoNotTouch] || [llength [$net getITerms]] > 4} {
    continue
  }
  $net setDoNotTouch 1
  incr held
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  $inst setDoNotTouch 1
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
}
puts "Clock: $held command-lane nets held from repair"

# Remove clock buffers left without loads
set removed 1
set total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  incr total $removed
}
puts "Clock: $total clock buffers without loads removed"
global_connect

# Read the constraints again, so that port budgets count from the registers' mean clock
# arrival, and repair at both corners against the built tree
source $::env(PROJECT_DIR)/flow/lib/report.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Trim the delay chain in front of the ungated registers
# The tree builder delays the free register tree to match the gated units, which sit one or
# two clock gates deep, and can overshoot, which costs hold buffers at every boundary input.
# Remove delay buffers until the two means agree at SS, at about 20 ps a buffer.
proc clock_branch {net} {
  global clock_branch_of
  set name [$net getName]
  if {[info exists clock_branch_of($name)]} {
    return $clock_branch_of($name)
  }
  set driver [$net getFirstOutput]
  set branch other
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch gated
    } elseif {[string match clkbuf_regs_*_core_clk [$inst getName]]} {
      set branch free
    } elseif {[string match BUF* $master]} {
      set branch [clock_branch [[$inst findITerm A] getNet]]
    }
  }
  set clock_branch_of($name) $branch
  return $branch
}

proc branch_means {} {
  global clock_branch_of
  array unset clock_branch_of
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch eq "other" || ![dict exists $corners slow]} {
      continue
    }
    dict set sums $branch [expr {[dict get $sums $branch] + [dict get $corners slow] * 1e12}]
    dict incr counts $branch
  }
  return [list [expr {[dict get $sums free] / max(1, [dict get $counts free])}] \
    [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}] \
    [dict get $counts free] [dict get $counts gated]]
}

lassign [branch_means] free gated free_count gated_count
puts [format "Clock: core_clk mean arrival at SS %.1f ps free (%d), %.1f ps gated (%d)" \
  $free $free_count $gated $gated_count]
set chain {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_*_core_clk [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}
set trim [expr {min([llength $chain], max(0, int(round(($free - $gated) / 20.0))))}]
foreach inst [lrange $chain 0 [expr {$trim - 1}]] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
lassign [branch_means] free gated
puts [format "Clock: %d of %d delay buffers trimmed, now %.1f ps free, %.1f ps gated" \
  $trim [llength $chain] $free $gated]

# Take the command lane out of this session's repair. Its cells are held, and the misses
# that the mixed corners show would otherwise let hold repair spend setup slack elsewhere
# down to them.
set_false_path -to [get_ports ca_cmd*]
estimate_parasitics -placement
report_clock_skew -setup
report_stage_timing "clock tree before repair" $::env(REPORTS_DIR)/4_cts_pre_repair.timing.rpt
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb
if {[info exists ::env(CLOCK_ONLY)]} {
  return
}
# Free the kit's hold buffers for this repair. The boundary inputs need about 75 ps of delay
# at FF, which takes seven BUFx2 cells each and packs about 1,800 of them under the pin
# field, where global routing then overflows.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_stage_timing "clock tree" $::env(REPORTS_DIR)/4_cts.timing.rpt
