# Top level ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl

read_db $::env(ECO_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_flavors_only 0
puts "ECO: [llength [$block getInsts]] instances in $::env(ECO_SOURCE)"

# Take the abstract of the partition that the top's views come from
# A top placed on the partition's tree-stage views (TOP_VIEWS=cts) carries that abstract, and
# sign-off judges the layout against the abstract of the routed partition: T28's came 37 nm
# short of C18H's at the right edge of each obstruction. The routed partition's abstract is
# read as a library of its own, each partition takes its master, and the old master goes.
# The nets that come within spacing of where an obstruction grew are routed again: on T28F's
# first run the router spent 26 minutes a pass on one worker with such wires held.
# The old master's access points are cleared first, since the router's catalogue would keep
# pointers into it (a crash in dbAccessPoint::destroy on T28F's first attempt).
source $::env(PROJECT_DIR)/flow/lib/eco_route.tcl
clear_pin_access
# The copy goes to the objects folder: KLayout reads every LEF beside the DEF that it streams,
# and on T28I the copy in the results folder stopped the GDS merge (duplicate MACRO).
set channel_lef $::env(OBJECTS_DIR)/bgs_channel_final.lef
file mkdir $::env(OBJECTS_DIR)
file copy -force $::env(CHANNEL_VIEWS)/bgs_channel.lef $channel_lef
set old_master [$db findMaster bgs_channel]
read_lef -library $channel_lef
set new_master [[$db findLib bgs_channel_final] findMaster bgs_channel]
if {$old_master eq "NULL" || $new_master eq "NULL"} {
  error "ECO: no partition master to take $channel_lef"
}

# A box of a master in the die's coordinates, for the orientations that the floorplan uses
proc die_box {inst x1 y1 x2 y2} {
  set bbox [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set xs [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox xMin] + $x2}]]
         set ys [list [expr {[$bbox yMin] + $y1}] [expr {[$bbox yMin] + $y2}]] }
    MY { set xs [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x2}]]
         set ys [list [expr {[$bbox yMin] + $y1}] [expr {[$bbox yMin] + $y2}]] }
    MX { set xs [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox xMin] + $x2}]]
         set ys [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y2}]] }
    R180 { set xs [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x2}]]
           set ys [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y2}]] }
    default { error "ECO: [$inst getName] stands in orientation [$inst getOrient]" }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Where the obstructions grew, in the die's coordinates
set grown {}
set partitions [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $old_master} continue
  set inst
}]
foreach new_box [$new_master getObstructions] {
  set layer [$new_box getTechLayer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    continue
  }
  set old_box ""
  foreach box [$old_master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set old_box $box
    }
  }
  if {$old_box eq ""} {
    error "ECO: the tree-stage partition has no obstruction on [$layer getName]"
  }
  if {[$old_box xMin] == [$new_box xMin] && [$old_box yMin] == [$new_box yMin] &&
      [$old_box xMax] == [$new_box xMax] && [$old_box yMax] == [$new_box yMax]} {
    continue
  }
  # The strips that the box grew by, widened by a margin. The kit states its spacings and
  # end-of-line rules in tables, which getSpacing does not read: on T28G sign-off found
  # spacing and end-of-line misses on M4 to M6 up to 35 nm from the new edges, so the margin
  # is twice the layer's pitch.
  set margin [expr {max([$layer getSpacing], 2 * [$layer getPitch])}]
  set strips {}
  if {[$new_box xMax] > [$old_box xMax]} {
    lappend strips [list [$old_box xMax] [$new_box yMin] [expr {[$new_box xMax] + $margin}] [$new_box yMax]]
  }
  if {[$new_box xMin] < [$old_box xMin]} {
    lappend strips [list [expr {[$new_box xMin] - $margin}] [$new_box yMin] [$old_box xMin] [$new_box yMax]]
  }
  if {[$new_box yMax] > [$old_box yMax]} {
    lappend strips [list [$new_box xMin] [$old_box yMax] [$new_box xMax] [expr {[$new_box yMax] + $margin}]]
  }
  if {[$new_box yMin] < [$old_box yMin]} {
    lappend strips [list [$new_box xMin] [expr {[$new_box yMin] - $margin}] [$new_box xMax] [$old_box yMin]]
  }
  foreach inst $partitions {
    foreach strip $strips {
      lassign $strip x1 y1 x2 y2
      dict lappend grown $layer [die_box $inst $x1 [expr {$y1 - $margin}] $x2 [expr {$y2 + $margin}]]
    }
  }
}

# Route again the nets whose wires come near where an obstruction grew
proc overlaps {rect box} {
  lassign $rect a1 b1 a2 b2
  lassign $box x1 y1 x2 y2
  return [expr {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1}]
}
set obstructed {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict size $grown] == 0 || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $paths begin [$net getWire]
  while {![dict exists $obstructed $net] && [$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set rects [lmap box [$via getBoxes] {
          list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
      } else {
        set rects [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach rect $rects {
        set layer [lindex $rect 0]
        if {![dict exists $grown $layer]} {
          continue
        }
        foreach strip [dict get $grown $layer] {
          if {[overlaps [lrange $rect 1 4] $strip]} {
            dict set obstructed $net 1
          }
        }
      }
    }
  }
}
foreach net [dict keys $obstructed] {
  set cells [lmap pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    set pin
  }]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $cells $driver] >= 0} {
    set cells [list $driver]
  }
  if {[llength $cells] == 0} {
    error "ECO: net [$net getName] by a grown obstruction has no standard cell"
  }
  mark_changed [[lindex $cells 0] getInst]
  puts "ECO: [$net getName] runs by a grown obstruction, to be routed again"
}
puts "ECO: [dict size $obstructed] nets by grown obstructions to be routed again"

# Swap the partitions' master
set swapped 0
foreach inst $partitions {
  if {![$inst swapMaster $new_master]} {
    error "ECO: [$inst getName] does not take the master of $channel_lef"
  }
  incr swapped
}
odb::dbMaster_destroy $old_master
if {[[$db findMaster bgs_channel] getLib] ne [$db findLib bgs_channel_final]} {
  error "ECO: the old partition master is still found first"
}
puts "ECO: $swapped partitions take the abstract of $::env(CHANNEL_VIEWS)"

# Route again the nets of the route stage's remaining violations
# T22's detailed routing kept one short on M6 through its late passes. A cell on each signal
# net named in the stage's report, its driver or else a load, counts as changed, so that the
# hold session routes the net again from a new global route.
set route_report [file dirname $::env(ECO_SOURCE)]/reports/5_route_drc.rpt
if {![file exists $route_report]} {
  error "ECO: no report of the route stage's violations at $route_report"
}
set violation_nets 0
foreach net [report_nets $route_report] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells [lmap pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    set pin
  }]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $cells $driver] >= 0} {
    set cells [list $driver]
  }
  if {[llength $cells] == 0} {
    error "ECO: net [$net getName] of the route stage's violations has no standard cell"
  }
  mark_changed [[lindex $cells 0] getInst]
  incr violation_nets
}
puts "ECO: $violation_nets nets of the route stage's violations to be routed again"

# Time the routed top at SS on its extracted parasitics, one corner a session, since a
# session with both corners times the divided and forwarded clocks with the slow corner's
# latency at the fast one too. scan_en stays free, as in the flow, so that the chains' shift
# paths keep their checks. Hold is repaired at FF in the next session (eco_hold.tcl).
read_spef $::env(ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Register clock pins over 58 ps of slew at SS
# Sign-off bounds a register clock pin's slew at 60 ps at TT. On T28 four pins missed it, at
# the end of a long wire from a leaf buffer or, at the cfg_clk divider, 140 um from its clock
# mux (169.7 ps), and the slews of those wires at TT were 0.90 to 0.93 of those at SS. These
# pins are taken from their leaves below, before any edit changes the parasitics.
set slow_limit [sta::time_sta_ui 58e-12]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "ECO: no slew at [get_full_name $pin]"
  }
  if {$slew > $slow_limit} {
    dict lappend slow_pins [$iterm getNet] $iterm
    puts [format "ECO: clock pin %s at %.1f ps of slew" [get_full_name $pin] \
      [expr {[sta::time_ui_sta $slew] * 1e12}]]
  }
}
puts "ECO: [llength [concat {*}[dict values $slow_pins]]] register clock pins over 58 ps of slew at SS"

# Move displaced clock leaves to their registers
# Legalization left some leaf buffers of the gated branches 40 to 60 um from their
# registers, with the delay buffers in front of them, and the leaf wires broke the clock
# pin slew limit. Each such leaf, its dummy loads and the single-fanout buffers that feed it
# move to the registers' centre.
proc leaf_registers {net output} {
  set registers {}
  foreach pin [$net getITerms] {
    if {$pin eq $output} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($::micron)}]
}

set leaf_moves 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [leaf_registers $net $output]
  if {[llength $registers] < 3} {
    continue
  }
  set x 0
  set y 0
  foreach pin $registers {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  if {[distance $inst $x $y] < 20} {
    continue
  }
  set cells [list $inst]
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {$load ne $inst && [string match INV* [[$load getMaster] getName]] &&
        [[$load findITerm Y] getNet] eq "NULL"} {
      lappend cells $load
    }
  }
  set feed $inst
  while {1} {
    set input [[$feed findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || [$input getITermCount] != 2} {
      break
    }
    set feed [$driver getInst]
    if {![string match BUF* [[$feed getMaster] getName]] || [distance $feed $x $y] < 20} {
      break
    }
    lappend cells $feed
  }
  puts [format "ECO: clock leaf %s moves %.1f um to its %d registers with %d more cells" \
    [$inst getName] [distance $inst $x $y] [llength $registers] [expr {[llength $cells] - 1}]]
  foreach cell $cells {
    # The tree stage locks its buffers once balanced, and ODB moves no locked cell
    if {[$cell getPlacementStatus] eq "LOCKED"} {
      $cell setPlacementStatus PLACED
    }
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    mark_changed $cell
  }
  incr leaf_moves
}
puts "ECO: $leaf_moves clock leaves moved"

# Split the clock leaves whose registers stretch far, or that hold a slow pin
# The tree builder clustered some leaves over 56 to 108 um, such as the descriptor registers
# of u_cmdq2 and u_cmdq3 on one BUFx8, and on T21E 15 register clock pins at the far ends
# came to 68 to 164 ps of slew at TT against sign-off's 60 ps. The registers nearer to the
# leaf's far end (its slowest pin, or else its farthest register) than to its buffer get a
# copy of the leaf buffer at their centre, fed from the leaf's own input. Fed from the leaf's
# output instead (trial T21G), the copy put a buffer more in front of those registers, and
# the top's latest register at SS came 22 ps later, which took the block skew over 100 ps.
# Taking the farther half by distance along the leaf instead (T28E's trial) put registers
# from both sides of the buffer on one copy, which left u_cmdq2/phase_before 58 um from it.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set leaf_splits 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers [leaf_registers $net $output]
  set slow [expr {[dict exists $slow_pins $net] ? [dict get $slow_pins $net] : {}}]
  if {[llength $registers] < ([llength $slow] ? 2 : 4)} {
    continue
  }
  set xs [lmap pin $registers {lindex [pin_centre $pin] 0}]
  set ys [lmap pin $registers {lindex [pin_centre $pin] 1}]
  set driver [$inst getLocation]
  lassign $driver driver_x driver_y
  set width [expr {max([tcl::mathfunc::max {*}$xs], $driver_x) - min([tcl::mathfunc::min {*}$xs], $driver_x)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys], $driver_y) - min([tcl::mathfunc::min {*}$ys], $driver_y)}]
  if {[llength $slow] == 0 && ($width + $height) / double($micron) < 60} {
    continue
  }
  set end {}
  foreach pin [expr {[llength $slow] ? $slow : $registers}] {
    set distance [manhattan [pin_centre $pin] $driver]
    if {$end eq "" || $distance > [lindex $end 1]} {
      set end [list [pin_centre $pin] $distance]
    }
  }
  set far [lmap pin $registers {
    if {[manhattan [pin_centre $pin] [lindex $end 0]] >= [manhattan [pin_centre $pin] $driver]} continue
    set pin
  }]
  if {[llength $far] == 0 || [llength $far] == [llength $registers]} {
    puts "ECO: clock leaf [$inst getName] not split, [llength $far] of its [llength $registers] registers nearer its far end"
    continue
  }
  set x 0
  set y 0
  foreach pin $far {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  set branch [odb::dbNet_create $block "[$net getName]_split"]
  $branch setSigType CLOCK
  new_cell [[$inst getMaster] getName] "[$inst getName]_split" [[$inst findITerm A] getNet] $branch $x $y
  move_pins $far $branch

  # Route the leaf again as well. The later sessions take only the changed cells, and on
  # T28G the leaves' old wires, still on the moved registers' clock pins, were 8 shorts at
  # sign-off's LVS.
  mark_changed $inst
  puts [format "ECO: clock leaf %s over %.1f x %.1f um split, %d of its %d registers on a buffer of their own" \
    [$inst getName] [expr {$width / double($micron)}] [expr {$height / double($micron)}] [llength $far] \
    [llength $registers]]
  incr leaf_splits
  dict unset slow_pins $net
}
puts "ECO: $leaf_splits clock leaves split"

# Buffer the slow clock pins behind a cell other than a leaf buffer
# The cfg_clk divider's clock comes from its clock mux, an AO22 cell 140 um away on T28. A
# buffer half-way splits the wire, whose delay and slew grow with the square of its length.
set clock_buffers 0
dict for {net pins} $slow_pins {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: slow clock pin [[lindex $pins 0] getName] has no driver"
  }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "ECO: slow clock pins of leaf [[$driver getInst] getName] left as they are"
    continue
  }
  lassign [pin_centre $driver] driver_x driver_y
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set name "[[$pin getInst] getName]_clock_buffer"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType [$net getSigType]
    new_cell BUFx4_ASAP7_75t_SL $name $net $branch [expr {($driver_x + $pin_x) / 2}] \
      [expr {($driver_y + $pin_y) / 2}]
    move_pins [list $pin] $branch
    puts [format "ECO: clock pin %s buffered half-way along %.1f um from %s" [[$pin getInst] getName] \
      [expr {[manhattan [list $driver_x $driver_y] [list $pin_x $pin_y]] / double($micron)}] \
      [[$driver getInst] getName]]
    incr clock_buffers
  }
}
puts "ECO: $clock_buffers clock buffers on slow pins"

# Repair slew and load, then setup at SS with 10 ps to spare. The layers' resistance above
# serves the wire length limit only. Nets that the repair makes have no parasitics until
# extraction (EST-0027).
set before [cell_snapshot]
repair_design

# Take the delay cells off the paths that miss setup at SS
# The hold sessions on the global routes time FF alone, so they do not see setup at SS. On
# T19 two HB4 cells on res_ready (216 ps at SS) left 35 host-input endpoints up to 151 ps
# short after routing. The nets that held them are kept from the hold session, which times
# FF alone too. With both corners in one session, the forwarded and divided clocks took the
# slow corner's latency at FF, and hold repair put 1,123 cells on the command lanes and
# cfg_clk paths for misses of up to 196 ps that sign-off does not see (T19's ECO).
set path_pins {}
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    lappend path_pins [get_full_name [get_property $point pin]]
  }
}
set delay_cells {}
foreach name [lsort -unique [lmap pin $path_pins {file dirname $pin}]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [regexp {^HB} [[$inst getMaster] getName]]} {
    lappend delay_cells $inst
  }
}
set neighbours {}
foreach inst $delay_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [[$other getInst] getName]
      }
    }
  }
}
set held_nets {}
foreach inst $delay_cells {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
      lappend held_nets [[$pin getNet] getName]
    }
  }
}
set count [llength [$block getInsts]]
if {[llength $delay_cells]} {
  remove_buffers {*}[lmap inst $delay_cells {$inst getName}]
}
foreach name [lsort -unique $neighbours] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    mark_changed $inst
  }
}
puts "ECO: [expr {$count - [llength [$block getInsts]]}] of [llength $delay_cells] delay cells on paths short of setup removed"

repair_timing -setup -setup_margin 10 -repair_tns 100

# Keep the later hold sessions off the paths with little setup slack at SS
# Those sessions time the shift mode or FF alone and do not see setup at SS. On T19E the
# shift-mode session at FF put an HB4 cell (106 ps at SS) on res_ready behind its port
# buffer, ahead of the input's 128 loads, and setup missed by 71.1 ps there at sign-off. The
# nets of every path within 120 ps of setup at SS (a little more than the largest delay
# cell) are kept from their repair, except each path's first net: a register's output net
# also carries its scan step into the next register's SI pin, which shift-mode hold repair
# has to be free to delay.
set guard_paths {}
foreach path [find_timing_paths -path_delay max -slack_max 120 -group_path_count 100000 -endpoint_path_count 1] {
  lappend guard_paths [lmap point [get_property $path points] {get_property $point pin}]
}
set guarded 0
set unfound 0
foreach pins $guard_paths {
  set loads 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      if {![$pin is_top_level_port]} {
        incr unfound
      }
      continue
    }
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr loads
    if {$loads > 1} {
      lappend held_nets [[$iterm getNet] getName]
    }
  }
  incr guarded
}
puts "ECO: nets of $guarded paths within 120 ps of setup at SS kept from the hold sessions"
if {$unfound} {
  error "ECO: $unfound pins of those paths are not in the database"
}
set handle [open $::env(RESULTS_DIR)/eco_setup_nets.txt w]
set written 0
foreach name [lsort -unique $held_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
    puts $handle $name
    incr written
  }
}
close $handle
puts "ECO: $written nets written to eco_setup_nets.txt"
puts "ECO: [mark_changed_since $before] cells added or resized by repair"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
foreach port {rst_n cfg_rst_n} {
  puts [format "ECO: %s worst functional slack %.1f ps" $port [expr {[worst_slack max slow $port] * 1e12}]]
}

# Hand the edits to the hold session unplaced
write_db $::env(RESULTS_DIR)/6_1_eco_setup.odb
save_changed $::env(RESULTS_DIR)/eco_changed.txt
puts "ECO: [llength [lsort -unique $::eco_changed]] cells changed, written to 6_1_eco_setup.odb"
