# Top level clock tree after the tree builder

source $::env(BLOCK_DIR)/clock_lib.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim the top's registers at the middle of the partitions' registers at the slow corner:
# the arrival at the partition clock pins plus the partition's earliest register in its slow
# view, plus half of the in-partition skew that flat timing of the routed partition measured
# (74.3 ps, run F1). The view's latest path lies 100 ps after its earliest, past the latest
# core_clk register, so its midpoint would put the top late. The block skew limit (100 ps)
# holds only while the top's registers stay inside the partitions' spread.
set partition_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bgs_channel"} {
    lappend partition_arrivals [clock_arrival [$inst getName]/core_clk]
  }
}
lassign [clock_spread $partition_arrivals] pin_mean pin_least pin_latest
set internal [clock_view_latency $::env(CHANNEL_VIEWS)/bgs_channel_slow.lib core_clk min]
set half_partition_skew 37.0
set target [expr {$pin_mean + $internal + $half_partition_skew}]
# The fast corner may move the target later by at most this much, so that the top stays
# inside the partitions' spread at the slow corner
set target_limit [expr {$target + 15.0}]
puts [format "Clock: partition pins at %.1f to %.1f ps, earliest register %.1f ps inside, target %.1f ps, at most %.1f ps" \
  $pin_least $pin_latest $internal $target $target_limit]
set fast_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bgs_channel"} {
    lappend fast_arrivals [get_property [get_pins [$inst getName]/core_clk] arrival_min_rise]
  }
}
set fast_partition [expr {[lindex [clock_spread $fast_arrivals] 0] + \
  [clock_view_latency $::env(CHANNEL_VIEWS)/bgs_channel_fast.lib core_clk min] + \
  $half_partition_skew * [clock_view_latency $::env(CHANNEL_VIEWS)/bgs_channel_fast.lib core_clk min] / $internal}]

# Clock leaves that legalization left away from their registers
# The flow legalizes the tree builder's cells before this script. On T8 some leaves of the
# gated branches stood 22 to 66 um from their registers, and their wires broke the clock pin
# slew limit; on T12, 45 leaves stood over 20 um away, those of u_obuf12's write registers
# 56 to 64 um, since the registers fill the rows between the east edge and their SRAM. Each
# such leaf is put back on a free site at its registers' centre, and held there until the
# legalization at the end of this script, before the tree is balanced: moved after the
# balance (T14's first tree), the leaves took the top's registers from 71.6 to 96.9 ps of
# skew at SS. The single-fanout buffers in front of a leaf follow it unheld.
proc displaced_leaves {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set x 0.0
    set y 0.0
    set registers 0
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG|DLL|DHL)} [[[$pin getInst] getMaster] getName]]} {
        lassign [pin_centre $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr registers
      }
    }
    if {$registers < 3} {
      continue
    }
    set x [expr {$x / $registers}]
    set y [expr {$y / $registers}]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / [clock_micron]}]
    if {$distance > $limit} {
      lappend leaves [list $inst $x $y $registers $distance]
    }
  }
  return $leaves
}

# A free site in a row near (x, y), in database units, for a cell of the given width, or
# nothing. Free means clear of every cell that is not PLACED, such as the taps, and of macros
# with a margin for their halos.
proc free_site {x y width} {
  set block [ord::get_db_block]
  set reach [expr {20 * [clock_micron]}]
  set halo [expr {2 * [clock_micron]}]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - 2 * $reach || [$box xMin] > $x + 2 * $reach ||
        [$box yMax] < $y - 2 * $reach || [$box yMin] > $y + 2 * $reach} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] ne "PLACED"} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    for {set step 0} {$step < 60} {incr step} {
      foreach sign {1 -1} {
        set site_x [expr {[$box xMin] + (round(($x - [$box xMin]) / double($site_width)) + $sign * $step) * $site_width}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
          continue
        }
        set cost [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
        if {$best ne "" && $cost >= [lindex $best 2]} {
          continue
        }
        set blocked 0
        foreach obstacle $obstacles {
          lassign $obstacle x0 y0 x1 y1
          if {$x1 > $site_x && $x0 < $site_x + $width && $y1 > [$box yMin] && $y0 < [$box yMax]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          set best [list $site_x [$box yMin] $cost]
        }
      }
    }
  }
  return $best
}

set moved {}
foreach leaf [displaced_leaves 20.0] {
  lassign $leaf inst x y registers distance
  set site [free_site $x $y [[$inst getMaster] getWidth]]
  if {$site eq ""} {
    puts [format "Clock: leaf %s, %.1f um from its %d registers, has no free site there" \
      [$inst getName] $distance $registers]
    continue
  }
  lassign $site site_x site_y
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus LOCKED
  lappend moved $inst
  set feed $inst
  while {1} {
    set input [[$feed findITerm A] getNet]
    set driver ""
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [$input getITermCount] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed $driver
    $feed setLocation $site_x $site_y
    $feed setPlacementStatus PLACED
  }
  puts [format "Clock: leaf %s moves %.1f um to its %d registers" [$inst getName] $distance $registers]
}
puts "Clock: [llength $moved] displaced leaves moved to their registers"

# Registers far from their leaf
# The tree builder clusters a gated branch's registers wherever they stand. On T22 the
# drain's clock gate, at x = 241 um, clocked channel 0's four returned registers at
# x = 81 um through 190 um of leaf wire and a repeater, and they came at 592.6 ps at SS
# after the tree stage, 75 ps after every other register of the top. A flop more than
# far_limit from the leaf that clocks it (the repeaters that the tree builder's wire repair
# adds are passed over) goes onto the nearest ungated leaf within half that distance when
# its own branch is ungated; otherwise it moves to a free site beside its leaf, so that its
# data wire, which has setup slack, carries the distance instead of the clock. Lockup
# latches keep their branch.
set far_limit 50.0
set root [[[$block findInst u_clkrst/u_core_mux] findITerm Y] getNet]
set ::clock_leaves {}
set ::clock_sinks {}
clock_survey $root
# A repeater of the tree's wire repair: a wire buffer that drives a clock net. Repair at
# placement names its data buffers the same way.
proc repeater {inst} {
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}
# The leaf above a net: the first driver up the tree that is not a repeater
proc leaf_above {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set ungated {}
foreach leaf $::clock_leaves {
  lassign $leaf net gated
  set driver [clock_driver $net]
  if {!$gated && $driver ne "" && ![repeater [$driver getInst]] &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend ungated [list $net {*}[clock_centre [$driver getInst]]]
  }
}
set rehung 0
set pulled 0
set micron [clock_micron]
foreach leaf $::clock_leaves {
  lassign $leaf net gated
  set driver [leaf_above $net]
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [clock_centre [$driver getInst]] x y
  foreach iterm [clock_net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_centre $inst] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set best ""
    if {!$gated} {
      foreach entry $ungated {
        lassign $entry other other_x other_y
        set other_distance [expr {abs($register_x - $other_x) + abs($register_y - $other_y)}]
        if {$other ne $net && ($best eq "" || $other_distance < [lindex $best 1])} {
          set best [list $other $other_distance]
        }
      }
    }
    if {$best ne "" && [lindex $best 1] <= $far_limit / 2.0} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr rehung
      puts [format "Clock: %s, %.1f um from its leaf, onto %s %.1f um away" [$inst getName] $distance \
        [[lindex $best 0] getName] [lindex $best 1]]
      continue
    }
    set site [free_site [expr {round($x * $micron)}] [expr {round($y * $micron)}] [[$inst getMaster] getWidth]]
    if {$site eq ""} {
      puts [format "Clock: %s, %.1f um from its leaf, finds no free site beside it" [$inst getName] $distance]
      continue
    }
    $inst setLocation [lindex $site 0] [lindex $site 1]
    $inst setPlacementStatus LOCKED
    lappend moved $inst
    if {[$iterm getNet] ne [$driver getNet]} {
      $iterm disconnect
      $iterm connect [$driver getNet]
    }
    incr pulled
    puts [format "Clock: %s moves %.1f um to its leaf %s" [$inst getName] $distance [[$driver getInst] getName]]
  }
}
# Repeaters left with no load go
set removed 1
set repeaters 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![repeater $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [clock_net_loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr repeaters
    }
  }
}
estimate_parasitics -placement
puts "Clock: $rehung far registers onto nearer ungated leaves, $pulled moved beside their leaves, $repeaters repeaters removed"

# Delay the top's core clock tree at its root, measuring the delay buffer on the first four
set root [[[$block findInst u_clkrst/u_core_mux] findITerm Y] getNet]
set master BUFx2_ASAP7_75t_SL
set ::clock_delay_count 0
set ::clock_delay_buffers 0
set mux_location [clock_centre [$block findInst u_clkrst/u_core_mux]]
proc survey {root} {
  set ::clock_leaves {}
  set ::clock_sinks {}
  return [clock_survey $root]
}
set before [survey $root]
clock_chain $root [clock_net_loads $root] 4 $master $mux_location
estimate_parasitics -placement
set step [expr {([survey $root] - $before) / 4.0}]
puts [format "Clock: %s delays %.1f ps at the slow corner" $master $step]

# Clock the SRAMs from a branch of their own
# The SRAMs' inputs need 50 ps of hold, and their read paths start 218 ps after the clock, so
# they can run ahead of the registers. Hung on the register tree, beside their nearest leaf
# and then climbing it under a guard against spreading the registers, only one of T25's 24
# SRAMs came to 50 ps ahead of the registers' mean at FF; the others stayed at 205.7 to
# 289.7 ps against an aim of 196.8 ps, and 927 of their inputs were under the hold margin
# before the tree stage's hold repair (3,333 hold buffers). Taps high in the register tree
# (trial T16a) and the tree builder's own macro tree (150 ps ahead) had failed before. Here
# the SRAMs take their clock from the core clock mux's output, ahead of the root's delay
# buffers, through a trunk of their own: a root buffer beside the mux, a buffer for each
# group of SRAMs within sram_group um of each other, BUFx12f repeaters each 80 um from the
# root to the group, and each SRAM's own buffer beside its clock pin. After the balance of
# the registers, each SRAM's buffer is delayed by whole delay buffers toward its aim.
set srams {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}
set sram_group 80.0
set sram_places {}
dict for {inst_name pin_names} $srams {
  lassign [clock_centre [[$block findInst $inst_name] findITerm [lindex $pin_names 0]]] x y
  lappend sram_places [list $inst_name $x $y]
}
set groups {}
foreach place [lsort -real -index 1 $sram_places] {
  lassign $place inst_name x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index 0] - first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= $sram_group} {
      lset groups $index [concat [lindex $groups $index] [list $place]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $place]
  }
}
lassign $mux_location mux_x mux_y
set sram_root [clock_buffer sram_clock_root BUFx12f_ASAP7_75t_SL $mux_x $mux_y $root]
set micron [clock_micron]
set group_index 0
foreach group $groups {
  set x 0.0
  set y 0.0
  foreach place $group {
    set x [expr {$x + [lindex $place 1] / [llength $group]}]
    set y [expr {$y + [lindex $place 2] / [llength $group]}]
  }
  set site [free_site [expr {round($x * $micron)}] [expr {round($y * $micron)}] \
    [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] getWidth]]
  if {$site ne ""} {
    set x [expr {[lindex $site 0] / double($micron)}]
    set y [expr {[lindex $site 1] / double($micron)}]
  }
  set net $sram_root
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  set count [expr {int(ceil($distance / 80.0))}]
  for {set index 1} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [clock_buffer sram_clock_${group_index}_repeater_$index BUFx12f_ASAP7_75t_SL \
      [expr {$mux_x + ($x - $mux_x) * $fraction}] [expr {$mux_y + ($y - $mux_y) * $fraction}] $net]
  }
  set net [clock_buffer sram_clock_$group_index BUFx12f_ASAP7_75t_SL $x $y $net]
  foreach place $group {
    lassign $place inst_name sram_x sram_y
    set sram [$block findInst $inst_name]
    set sram_net [clock_buffer ${inst_name}_clock BUFx4_ASAP7_75t_SL $sram_x $sram_y $net]
    foreach pin_name [dict get $srams $inst_name] {
      [$sram findITerm $pin_name] connect $sram_net
    }
  }
  puts [format "Clock: SRAM group %d at (%.1f, %.1f), %.1f um from the mux through %d repeaters: %s" \
    $group_index $x $y $distance [expr {max(0, $count - 1)}] [join [lmap place $group {lindex $place 0}] " "]]
  incr group_index
}
estimate_parasitics -placement

# Late clock gates climb the tree
# The balance below can only delay a branch. Behind a unit's clock gate the tree builder
# builds a subtree of its own, and where the gate hangs on a leaf of the core tree, the
# registers below come late: T23's tree stage put the drain's registers, six levels below
# u_drain/u_clock_gate, at 517.4 ps at SS against a target of 467.0 ps, and the hold repair
# on the host inputs then cost res_ready's paths 109.3 ps of setup. A gate whose latest
# register is later than the target takes its clock from the net above its driver, one level
# at a time, while that makes its registers earlier. A climb that makes them later, through
# the longer wire, or that puts more than climb_slew on the gate's clock pin at SS, is undone.
# A gate climbs only onto a net that a buffer drives: on T24's first tree the drain's four
# returned-word gates climbed onto the output of the drain's own gate, which then drove
# 67.6 fF with a slew of 257.7 ps at SS.
proc gate_latest {iterm} {
  set leaves $::clock_leaves
  set sinks $::clock_sinks
  set latest [clock_survey [clock_output $iterm] 1]
  set ::clock_leaves $leaves
  set ::clock_sinks $sinks
  return $latest
}
set climbs 0
set climb_slew 60.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set latest [gate_latest $clock_pin]
  if {$latest eq ""} {
    continue
  }
  set start $latest
  set levels 0
  while {$latest > $target + 0.5 * $step && $levels < 4} {
    set driver [clock_driver [$clock_pin getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set here [$clock_pin getNet]
    set above [[[$driver getInst] findITerm A] getNet]
    set upper [clock_driver $above]
    if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $above
    estimate_parasitics -placement
    set climbed [gate_latest $clock_pin]
    set slew [get_property [get_pins [clock_pin_name $clock_pin]] slew_max]
    if {$climbed >= $latest - 2.0 || $slew > $climb_slew} {
      $clock_pin disconnect
      $clock_pin connect $here
      estimate_parasitics -placement
      break
    }
    set latest $climbed
    incr levels
  }
  if {$levels} {
    incr climbs
    puts [format "Clock: gate %s climbs %d levels, its registers from %.1f to %.1f ps" \
      [$inst getName] $levels $start $latest]
  } elseif {$start > $target + 0.5 * $step} {
    puts [format "Clock: gate %s stays, its registers at %.1f ps" [$inst getName] $start]
  }
}
puts "Clock: $climbs clock gates climbed"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set slew [get_property [get_pins [clock_pin_name [$inst findITerm GCLK]]] slew_max]
    if {$slew > $climb_slew} {
      puts [format "Clock: gate %s drives its clock with a slew of %.1f ps at SS" [$inst getName] $slew]
    }
  }
}
# Tree buffers left with no load go
set removed 1
set idle 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [clock_net_loads $output]] ||
        [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
    incr idle
  }
}
estimate_parasitics -placement
puts "Clock: $idle tree buffers without loads removed"

# Delay each early branch at its highest cell, so that every register comes within about one
# buffer's delay of the target. Counting with a longer delay than the measured one leaves
# each round short of the target, since a buffer in front of a branch also carries that
# branch's wire. The top's tree scales more between the corners than the partition's, so
# the last rounds move the target toward balance at the fast corner, with a margin for hold,
# as far as the limit above allows.
set hold_margin 10.0
for {set round 1} {$round <= 5} {incr round} {
  survey $root
  set slow [lmap pin $::clock_sinks {clock_arrival $pin}]
  set fast [lmap pin $::clock_sinks {get_property [get_pins $pin] arrival_min_rise}]
  lassign [clock_spread $slow] mean least latest
  set fast_mean [lindex [clock_spread $fast] 0]
  puts [format "Clock: round %d, %d registers at %.1f to %.1f ps, mean %.1f ps, %.1f ps at the fast corner, %d delay buffers" \
    $round [llength $::clock_sinks] $least $latest $mean $fast_mean $::clock_delay_buffers]
  if {$round == 5} {
    break
  }
  if {$round >= 3} {
    set target [expr {min($target_limit, max($target, ($fast_partition + $hold_margin) * $mean / $fast_mean))}]
    puts [format "Clock: target %.1f ps, for %.1f ps at the fast corner" $target [expr {$fast_partition + $hold_margin}]]
  }
  clock_pad $root $target [expr {1.25 * $step}] $master
  estimate_parasitics -placement
}

# Delay each SRAM toward 50 ps ahead of the registers' mean at the fast corner
set sram_lead 50.0
survey $root
set fast_mean [lindex [clock_spread [lmap pin $::clock_sinks {get_property [get_pins $pin] arrival_min_rise}]] 0]
set sram_target [expr {$fast_mean - $sram_lead}]
dict for {inst_name pin_names} $srams {
  set buffer [$block findInst ${inst_name}_clock]
  set input [$buffer findITerm A]
  set pin [get_pins $inst_name/[lindex $pin_names 0]]
  set before [get_property $pin arrival_min_rise]
  set arrival $before
  # One buffer measures the step, and the rest go in at once
  set count 0
  if {$arrival + 6.0 < $sram_target} {
    clock_chain [$input getNet] [list $input] 1 $master [clock_centre $buffer]
    estimate_parasitics -placement
    set later [get_property $pin arrival_min_rise]
    set fast_step [expr {max(5.0, $later - $arrival)}]
    set arrival $later
    incr count
    set more [expr {min(15, int(floor(($sram_target - $arrival) / $fast_step + 0.5)))}]
    if {$more > 0} {
      clock_chain [$input getNet] [list $input] $more $master [clock_centre $buffer]
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_min_rise]
      incr count $more
    }
  }
  puts [format "Clock: %s at %.1f ps at the fast corner (%.1f ps at SS), %.1f ps on its trunk, %d delay buffers, target %.1f ps" \
    $inst_name $arrival [clock_arrival $inst_name/[lindex $pin_names 0]] $before $count $sram_target]
}

# Forward cfg_clk from beside its registers' leaves, so that the port's edge comes with
# theirs and not ahead of the tree
set port_net [[$block findBTerm cfg_clk_out] getNet]
set port_buffer [[clock_driver $port_net] getInst]
set cfg_root [[[$block findInst u_clkrst/u_cfg_mux] findITerm Y] getNet]

# Delay the early cfg_clk branches toward the core registers
# The tree builder left cfg_clk's registers at 326 to 403 ps at SS, against 452 ps for the
# core registers (T19), and their parameter registers' copies into core_clk missed hold by
# up to 100 ps at FF before repair. The target stays under the specification's 420 ps
# cfg_clk insertion.
set cfg_target 405.0
survey $cfg_root
set cfg_before [lindex [clock_spread [lmap pin $::clock_sinks {clock_arrival $pin}]] 0]
clock_pad $cfg_root $cfg_target [expr {1.25 * $step}] $master
estimate_parasitics -placement
survey $cfg_root
lassign [clock_spread [lmap pin $::clock_sinks {clock_arrival $pin}]] cfg_mean cfg_least cfg_latest
puts [format "Clock: cfg_clk at %d registers %.1f to %.1f ps, mean %.1f ps, %.1f ps before, %d delay buffers" \
  [llength $::clock_sinks] $cfg_least $cfg_latest $cfg_mean $cfg_before $::clock_delay_buffers]
lassign [clock_centre [lindex [[$block findBTerm cfg_clk_out] getBPins] 0]] port_x port_y
set best ""
foreach leaf $::clock_leaves {
  lassign $leaf net gated
  set driver [clock_driver $net]
  if {$gated || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [clock_centre [$driver getInst]] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list [$driver getInst] $distance]
  }
}
set input [$port_buffer findITerm A]
$input disconnect
$input connect [[[lindex $best 0] findITerm A] getNet]
puts [format "Clock: cfg_clk_out from beside %s, %.1f um from the port" [[lindex $best 0] getName] [lindex $best 1]]
estimate_parasitics -placement

# Balance scan_clk into the cfg_clk root
# In shift mode scan_clk reaches the cfg_clk registers through the cfg_clk mux without
# the divider's tap, about 270 ps at SS and 170 ps at FF before the core registers, and
# every path from them into the core domain missed hold (run T8). A chain of the tree's
# delay buffers on the mux's scan input makes up the difference. The chain stands only in
# the scan_clk leg, so functional timing is unchanged.
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl
set ::db [ord::get_db]
set ::block $block
set ::held_cells {}
set scan_leg [[$block findInst u_clkrst/u_cfg_mux] findITerm A1]
if {[[$scan_leg getNet] getName] ne "scan_clk_trunk_root_net"} {
  error "Clock: the cfg_clk mux's A1 is not on scan_clk"
}
# The cfg_clk pads above stand behind the mux, so the chain is shortened by as many buffers
set scan_leg_count [expr {max(0, 16 - int(round(($cfg_mean - $cfg_before) / $step)))}]
puts "Clock: $scan_leg_count delay buffers on the cfg_clk mux's scan_clk leg"
insert_chain [$scan_leg getNet] [list $scan_leg] [lrepeat $scan_leg_count BUFx2_ASAP7_75t_SL] cfg_scan_delay
foreach index [lsearch -all [lrepeat $scan_leg_count x] x] {
  [$block findNet "cfg_scan_delay_net_$index"] setSigType CLOCK
  lappend ::held_cells [$block findInst "cfg_scan_delay_$index"]
}

# Delay the resets into their synchronizers for shift mode
# In shift mode rst_n and cfg_rst_n count from scan_clk's mean arrival and reach
# synchronizers that the tree clocks later, so removal missed by 36 ps and 24 ps at SS
# (run T8). The functional mode bounds these inputs by a period and drops their hold check.
proc delay_loads {port pattern masters name} {
  set net [[$::block findBTerm $port] getNet]
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $pins 0] getInst] findITerm Y] getNet]
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match $pattern [[$pin getInst] getName]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "Clock: $port reaches no $pattern"
  }
  insert_chain $net $loads $masters $name
  foreach index [lsearch -all $masters *] {
    lappend ::held_cells [$::block findInst "${name}_$index"]
  }
  puts "Clock: $port delayed by [llength $masters] cells into [llength $loads] pins of $pattern"
}
delay_loads rst_n u_clkrst/u_core_reset_sync/* {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} rst_n_shift_hold
delay_loads cfg_rst_n u_clkrst/u_cfg_reset_core_sync/* {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} \
  cfg_rst_n_shift_hold
# cfg_rst_n also reaches the cfg_clk domain's own synchronizer, whose removal then missed by
# 36.3 ps at SS in shift mode (run T12)
delay_loads cfg_rst_n u_clkrst/u_cfg_reset_sync/* {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} \
  cfg_rst_n_cfg_shift_hold

# Delay the chain end on scan_out[19]
# Chain 19 ends at the cfg_clk divider, which the tree clocks from an early tap, so in shift
# mode scan_out[19] changed 226 ps at SS before the tester's hold point (run T8). The
# functional mode has no path to scan_out.
set scan_port [[$block findBTerm scan_out\[19\]] getNet]
if {[$scan_port getFirstOutput] eq "NULL"} {
  error "Clock: scan_out\[19\] has no driver"
}
set scan_end [odb::dbNet_create $block scan_out_19_end]
move_pins [$scan_port getITerms] $scan_end
lassign [behind_port scan_out\[19\]] x y
set input $scan_end
foreach index {0 1 2 3 4 5} {
  set output [expr {$index == 5 ? $scan_port : [odb::dbNet_create $block scan_out_19_net_$index]}]
  lappend ::held_cells [new_cell HB4xp67_ASAP7_75t_R scan_out_19_hold_$index $input $output $x $y]
  set input $output
}

# Lockup latches where a chain steps to a later branch (scan_lockup.tcl), or where the SI
# pin already misses hold. On T14's tree 621 of 5,613 steps came more than 5 ps later at the
# fast corner, 351 more than 10 ps.
source $::env(BLOCK_DIR)/scan_lockup.tcl
estimate_parasitics -placement
branch_lockups $::env(RESULTS_DIR)/scan_chains_place.txt $::env(RESULTS_DIR)/scan_chains.txt 5.0 0.0

# Connect the new cells' supplies, then hold them from repair
global_connect
foreach inst $::held_cells {
  $inst setDoNotTouch 1
}

# Read the constraints again, so that port budgets count from the registers' mean clock
# arrival
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Legalize the delay and SRAM buffers around the held leaves, then release the leaves
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose


set displaced 0
foreach leaf [displaced_leaves 20.0] {
  lassign $leaf inst x y registers distance
  puts [format "Clock: leaf %s stands %.1f um from its %d registers" [$inst getName] $distance $registers]
  incr displaced
}
puts "Clock: [llength $moved] leaves moved, $displaced leaves more than 20 um from their registers"

# Hold the tree's buffers where the balance left them
# On T22 the balance's delay chain in front of u_act_store/u_write_gate stood within 5 um of
# the gate after this stage, and up to 25 um away on the routed database, where the later
# legalizations had made room for repair cells: each stage then drove 6 to 11 fF, and the
# write registers below came 186 ps later at SS (644.5 against 458.6 ps at one register,
# routed against estimated). Every buffer that drives a clock net is locked from here on, so
# that the legalizations after repair move only data cells. Clock gates stay free, since
# timing repair may size them. The ECO unlocks what it resizes.
# A leaf moved to its registers is held through this script's legalization and keeps the
# orientation it was created with. Once locked, no later legalization flips it to its row's,
# and on T26 the final report found 31 such leaves with their VDD pins off the rails
# (PSM-0069). Each locked cell takes its row's orientation here, and one off every row
# stops the stage; on T26's tree-stage database the same steps turned those 31 and left
# check_placement clean.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set locked 0
set turned 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] ||
      [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set net [$output getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set location [$inst getLocation]
    set y [lindex $location 1]
    if {![dict exists $row_orients $y]} {
      error "Clock: [$inst getName] stands off every row (y = $y)"
    }
    # A row takes a cell as it stands or mirrored about the vertical axis. setOrient keeps
    # the origin, so the lower left corner is put back.
    set row [dict get $row_orients $y]
    if {[lsearch -exact [dict get {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}} $row] [$inst getOrient]] < 0} {
      $inst setOrient $row
      $inst setLocation {*}$location
      incr turned
    }
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "Clock: $locked clock buffers locked, $turned of them turned to their row's orientation"
check_placement -verbose
