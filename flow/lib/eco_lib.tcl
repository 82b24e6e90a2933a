# ECO procedures

set ::eco_changed {}
set ::eco_nets {}

# Mark an instance as new or resized, and its nets as touched
proc mark_changed {inst} {
  lappend ::eco_changed $inst
  foreach pin [$inst getITerms] {
    mark_net [$pin getNet]
  }
}

proc mark_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_nets $net 1
  }
}

# Place a new cell with input A and output Y at a point, which legalization will move
proc new_cell {master name input output x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  mark_changed $inst
  return $inst
}

# Move pins to another net. The command lane's cells are held from repair, and are released
# only for the move.
proc move_pins {pins net} {
  foreach pin $pins {
    set inst [$pin getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    mark_net [$pin getNet]
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $held
  }
  mark_net $net
}

proc pin_centre {pin} {
  if {[catch {$pin getAvgXY} centre] || [lindex $centre 0] == 0} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $centre 1 2]
}

# A point inside the core just behind a port's pin
proc behind_port {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 540, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# Put a buffer between an input port and everything it drives
proc buffer_input {port master} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  set name [string map {[ _ ] {}} $port]
  set inner [odb::dbNet_create $::block "${name}_buffered"]
  move_pins $loads $inner
  lassign [behind_port $port] x y
  return [new_cell $master "${name}_port_buffer" $net $inner $x $y]
}

# Put a buffer between an output port and the logic that drives it
proc buffer_output {port master} {
  set net [[$::block findBTerm $port] getNet]
  set name [string map {[ _ ] {}} $port]
  set inner [odb::dbNet_create $::block "${name}_unbuffered"]
  move_pins [$net getITerms] $inner
  lassign [behind_port $port] x y
  return [new_cell $master "${name}_port_buffer" $inner $net $x $y]
}

# Put a chain of cells in front of some loads of a net, placed beside the first load. The
# nets take names of their own, since a netlist cannot give a net and an instance one name.
proc insert_chain {net loads masters name} {
  lassign [pin_centre [lindex $loads 0]] x y
  set input $net
  set index 0
  foreach master $masters {
    set output [odb::dbNet_create $::block "${name}_net_$index"]
    new_cell $master "${name}_$index" $input $output $x $y
    set input $output
    incr index
  }
  move_pins $loads $input
}

proc swap_cell {inst master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  $inst swapMaster $cell
  mark_changed $inst
}

# The next stronger cell of the same function and threshold voltage, or nothing
proc stronger {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix vt]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= $drive + 4} {incr next} {
    foreach candidate [list ${base}x${next}_ASAP7_75t_$vt ${base}x${next}f_ASAP7_75t_$vt] {
      if {[$::db findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}

# A pin or port by name
proc timing_point {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

proc worst_slack {side corner pin} {
  set ends [find_timing_paths -through [timing_point $pin] -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [[lindex $ends 0] slack]
}

# Delay cells in rising order of delay
set ::ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc rung {master} {
  if {[string match BUFx2_* $master]} {
    return 0
  }
  if {[regexp {^HB(\d)xp67_} $master -> rung]} {
    return $rung
  }
  return -1
}

# The same cell in the faster or slower threshold voltages, nearest first. The flavours share
# their layout, so a swap needs no new routing.
proc flavors {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  set order {R L SL}
  set at [lsearch $order $vt]
  if {$direction eq "faster"} {
    set others [lrange $order [expr {$at + 1}] end]
  } else {
    set others [lreverse [lrange $order 0 [expr {$at - 1}]]]
  }
  return [lmap vt $others { string cat $base $vt }]
}

# Step a delay cell on a boundary input path, to speed it up or to slow it, and keep the
# step that helps most while the other check keeps its margin: setup at SS, hold at FF.
# The first step that meets both margins ends the search. The pin is the cell's output, by
# name. Returns 1 if a step was kept.
proc retune {inst pin direction setup_margin hold_margin} {
  set original [[$inst getMaster] getName]
  if {$::eco_flavors_only} {
    set masters [flavors $original $direction]
  } else {
    set rung [rung $original]
    if {$rung < 0} {
      return 0
    }
    if {$direction eq "faster"} {
      set masters [lrange $::ladder 0 [expr {$rung - 1}]]
    } else {
      set masters [lrange $::ladder [expr {$rung + 1}] end]
    }
  }
  set sta_inst [sta::find_instance [$inst getName]]
  set setup [worst_slack max slow $pin]
  set hold [worst_slack min fast $pin]
  set kept $original
  foreach master $masters {
    replace_cell $sta_inst $master
    set new_setup [worst_slack max slow $pin]
    set new_hold [worst_slack min fast $pin]
    if {$direction eq "faster"} {
      set better [expr {$new_hold >= $hold_margin && $new_setup > $setup}]
      set enough [expr {$new_setup >= $setup_margin}]
    } else {
      set better [expr {$new_setup >= $setup_margin && $new_hold > $hold}]
      set enough [expr {$new_hold >= $hold_margin}]
    }
    if {$better} {
      set kept $master
      set setup $new_setup
      set hold $new_hold
      if {$enough} {
        break
      }
    }
  }
  replace_cell $sta_inst $kept
  if {$kept eq $original} {
    return 0
  }
  mark_changed $inst
  puts "ECO: [$inst getName] $original -> $kept"
  return 1
}

# Delay cells along the worst path of a side and corner through a pin, by name, slowest first
proc path_cells {side corner pin} {
  set ends [find_timing_paths -through [timing_point $pin] -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set stages {}
  set previous 0
  foreach point [get_property [lindex $ends 0] points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$point_pin is_top_level_port] && [sta::pin_direction $point_pin] eq "output"} {
      set inst [sta::sta_to_db_inst [$point_pin instance]]
      if {[rung [[$inst getMaster] getName]] >= 0} {
        lappend stages [list $inst [get_full_name $point_pin] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $stages]
}

# Masters of every instance, to find what a repair command added or resized
proc cell_snapshot {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Mark what changed since a snapshot, and return how many instances that was
proc mark_changed_since {snapshot} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      mark_changed $inst
      incr count
    }
  }
  return $count
}

# Legalize the new, moved and resized cells only
proc legalize_changed {} {
  # The tree stage locks the clock buffers: a changed one is placed again with the rest
  foreach inst [lsort -unique $::eco_changed] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength [lsort -unique $::eco_changed]] cells to place, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Keep the changed instances' names across sessions
proc save_changed {file} {
  set out [open $file w]
  foreach inst [lsort -unique $::eco_changed] {
    puts $out [$inst getName]
  }
  close $out
}

proc load_changed {file} {
  set in [open $file]
  set count 0
  foreach name [split [string trim [read $in]] \n] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: changed instance $name is not in the database"
    }
    mark_changed $inst
    incr count
  }
  close $in
  return $count
}

# Destroy the wires of the touched nets
proc destroy_changed_wires {} {
  foreach inst [lsort -unique $::eco_changed] {
    foreach pin [$inst getITerms] {
      mark_net [$pin getNet]
    }
  }
  set destroyed 0
  foreach net [dict keys $::eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed of [dict size $::eco_nets] touched nets destroyed"
}

# Fill, connect the supplies and write the database for the final report
proc write_eco {} {
  filler_placement $::env(FILL_CELLS)

  # Release the held cells for global_connect, which passes over them
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "ECO: [llength [lsort -unique $::eco_changed]] cells changed, written to $::env(RESULTS_DIR)/6_1_fill.odb"
}

# Hold the nets named in a file from repair, and return them
proc hold_setup_nets {file} {
  set nets {}
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of the setup session is not in the database"
    }
    $net setDoNotTouch 1
    lappend nets $net
  }
  close $handle
  puts "ECO: [llength $nets] nets kept from hold repair"
  return $nets
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
