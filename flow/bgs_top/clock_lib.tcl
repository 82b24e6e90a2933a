# Top level clock procedures

proc clock_micron {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc clock_centre {object} {
  set box [$object getBBox]
  set micron [clock_micron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc clock_move {inst x y} {
  set micron [clock_micron]
  $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $inst setPlacementStatus PLACED
}

# A buffer at a location, driving a new net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  clock_move $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Register clock pin arrival at the slow corner, late, in ps
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    error "Clock: no arrival at $pin_name"
  }
  return $arrival
}

# Partition trunk: a root buffer under the port drives the root cells and a centre buffer
# above the partitions' north edges. The centre drives a leaf buffer over each partition
# clock pin, the near two through a delay buffer each, which is chosen to match the far
# two's longer wires.
proc clock_trunk {port partition_pins root_pins root_x root_y middle} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set top 0.0
  foreach iterm $partition_pins {
    set top [expr {max($top, [lindex [clock_centre $iterm] 1])}]
  }
  set branch_y [expr {$top + 3.5}]

  # Root under the port
  set root_net [clock_buffer ${port}_trunk_root BUFx12f_ASAP7_75t_L $root_x $root_y $port_net]
  foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $root_net
  }
  set centre_net [clock_buffer ${port}_trunk_centre BUFx16f_ASAP7_75t_L $middle $branch_y $root_net]

  # Near and far partitions by their distance from the middle
  set distances [lmap iterm $partition_pins {expr {abs([lindex [clock_centre $iterm] 0] - $middle)}}]
  set limit [expr {[tcl::mathfunc::max {*}$distances] / 2.0}]
  set near {}
  set far {}
  foreach iterm $partition_pins distance $distances {
    set name [[$iterm getInst] getName]
    set x [lindex [clock_centre $iterm] 0]
    set driver $centre_net
    if {$distance < $limit} {
      set side [expr {$x < $middle ? -1.0 : 1.0}]
      set delay_name ${port}_trunk_delay_$name
      set driver [clock_buffer $delay_name BUFx2_ASAP7_75t_R [expr {$middle + 3.0 * $side}] $branch_y $centre_net]
      lappend near [list $iterm $delay_name]
    } else {
      lappend far $iterm
    }
    $iterm disconnect
    $iterm connect [clock_buffer ${port}_trunk_leaf_$name BUFx8_ASAP7_75t_L $x $branch_y $driver]
  }
  puts [format "Clock: %s trunk with %d near and %d far partitions" $port [llength $near] [llength $far]]
  return [list $near $far]
}

# Choose each near branch's delay buffer so that its pin arrives with the far pins
proc clock_trunk_tune {near far candidates} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set far_arrival 0.0
  foreach iterm $far {
    set far_arrival [expr {$far_arrival + [clock_arrival [clock_pin_name $iterm]] / [llength $far]}]
  }
  set chosen {}
  foreach pair $near {
    lassign $pair iterm delay_name
    set inst [$block findInst $delay_name]
    set best ""
    foreach master $candidates {
      $inst swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival [clock_pin_name $iterm]] - $far_arrival)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
    dict set chosen [[$iterm getInst] getName] [lindex $best 0]
    puts [format "Clock: %s takes %s, %.1f ps from the far pins at %.1f ps" \
      $delay_name {*}$best $far_arrival]
  }
  estimate_parasitics -placement
  return $chosen
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets below the roots that the tree builder is to build: the roots and every gated net
# under them
proc clock_tree_nets {roots} {
  set found {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Cells of the tree on a net, and the register clock pins it reaches directly
proc clock_loads {net} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      # The builder's dummy loads drive nothing
      if {[clock_output $iterm] ne "NULL"} {
        lappend cells $iterm
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [clock_pin_name $iterm]
    }
  }
  return [list $cells $sinks]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_output {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

# Latest register arrival below a net, with the leaf nets that reach registers and whether
# a clock gate stands above them
proc clock_survey {net {gated 0}} {
  lassign [clock_loads $net] cells sinks
  set latest ""
  foreach pin $sinks {
    set arrival [clock_arrival $pin]
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
  }
  if {[llength $sinks]} {
    lappend ::clock_leaves [list $net $gated [llength $sinks]]
    set ::clock_sinks [concat $::clock_sinks $sinks]
  }
  foreach iterm $cells {
    set below [clock_survey [clock_output $iterm] \
      [expr {$gated || [string match ICG* [[[$iterm getInst] getMaster] getName]]}]]
    set ::clock_latest($iterm) $below
    if {$below ne ""} {
      set latest [expr {$latest eq "" ? $below : max($latest, $below)}]
    }
  }
  return $latest
}

# Delay each branch at its highest cell by whole buffers, as far as its latest register
# allows, so that every register comes within a buffer's delay of the target
proc clock_pad {net target step master {added 0.0}} {
  lassign [clock_loads $net] cells sinks
  foreach iterm $cells {
    set latest $::clock_latest($iterm)
    if {$latest eq ""} {
      continue
    }
    set count [expr {int(floor(($target - $latest - $added) / $step))}]
    set pad 0.0
    if {$count > 0} {
      clock_chain $net [list $iterm] $count $master [clock_centre [$iterm getInst]]
      set pad [expr {$count * $step}]
    }
    clock_pad [clock_output $iterm] $target $step $master [expr {$added + $pad}]
  }
}

# A chain of delay buffers between a net and some of its loads
proc clock_chain {net loads count master location} {
  lassign $location x y
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clock_delay_[incr ::clock_delay_count] $master $x $y $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  incr ::clock_delay_buffers $count
}

# Mean, least and latest of a list
proc clock_spread {values} {
  if {![llength $values]} {
    return {0 0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Partition clock latency in a view: the midpoint of its rising clock tree paths
# The partition's clock tree path in its view: min, max or mid (their mean)
proc clock_view_latency {lib_file pin {which mid}} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "Clock: no pin $pin in $lib_file"
  }
  set body [string range $text $start [expr {[string first "pin(" $text [expr {$start + 4}]] - 1}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" $body -> value]} {
      error "Clock: no $type on $pin in $lib_file"
    }
    lappend values $value
  }
  switch $which {
    min {return [lindex $values 0]}
    max {return [lindex $values 1]}
    mid {return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]}
  }
  error "Clock: no clock tree path $which"
}
