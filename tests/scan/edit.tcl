# Netlist edits for the bad cases

proc edit_fail {message} {
  error "Edit: $message"
}

proc edit_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    edit_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Flop of a chain by its position from scan_in, as the block's chain list gives it
proc edit_flop {chain index} {
  if {![info exists ::edit_chains]} {
    set ::edit_chains {}
    set file [open $::env(SCAN_CHAINS)]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line " "]
      if {[lindex $fields 4] ne "lockup"} {
        dict lappend ::edit_chains [lindex $fields 0] [lindex $fields 1]
      }
    }
    close $file
  }
  if {![dict exists $::edit_chains $chain]} {
    edit_fail "the chain list has no chain $chain"
  }
  set name [lindex [dict get $::edit_chains $chain] $index]
  set inst [[ord::get_db_block] findInst $name]
  if {$name eq "" || $inst eq "NULL"} {
    edit_fail "chain $chain has no flop $index in the database"
  }
  return $inst
}

# Output pin that drives a net, or "" for a port
proc edit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Exchange two neighbours of a chain: index + 1 comes first, then index
proc edit_swap {chain index} {
  set first [edit_flop $chain $index]
  set second [edit_flop $chain [expr {$index + 1}]]
  set third [edit_flop $chain [expr {$index + 2}]]
  set into_first [[edit_pin $first SI] getNet]
  set out_first [[edit_pin $first QN] getNet]
  set out_second [[edit_pin $second QN] getNet]
  foreach {inst net} [list $second $into_first $first $out_second $third $out_first] {
    set iterm [edit_pin $inst SI]
    $iterm disconnect
    $iterm connect $net
  }
  puts "Edit: chain $chain now runs [$second getName] before [$first getName]"
}

# Take a flop out of its chain by feeding its successor from its own scan input
proc edit_drop {chain index} {
  set dropped [edit_flop $chain $index]
  set next [edit_flop $chain [expr {$index + 1}]]
  set iterm [edit_pin $next SI]
  $iterm disconnect
  $iterm connect [[edit_pin $dropped SI] getNet]
  puts "Edit: chain $chain skips [$dropped getName]"
}

# Leave a flop's scan input open
proc edit_cut {chain index} {
  set inst [edit_flop $chain $index]
  [edit_pin $inst SI] disconnect
  puts "Edit: chain $chain is open at [$inst getName]"
}

# Exchange the nets on two pins of one instance
proc edit_swap_pins {name first second} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    edit_fail "no instance $name"
  }
  set iterm_first [edit_pin $inst $first]
  set iterm_second [edit_pin $inst $second]
  set net_first [$iterm_first getNet]
  set net_second [$iterm_second getNet]
  $iterm_first disconnect
  $iterm_second disconnect
  $iterm_first connect $net_second
  $iterm_second connect $net_first
  puts "Edit: $name has $first and $second exchanged"
}

# Input pin of the port's output buffer
proc edit_port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    edit_fail "no port $port"
  }
  set driver [edit_driver [$bterm getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    edit_fail "$port is not driven by a buffer"
  }
  return [edit_pin [$driver getInst] A]
}

# True when a net is the named port, seen back through buffers and inverters
proc edit_reaches_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [edit_driver $net]
    if {$driver eq ""} {
      set bterm [$net get1stBTerm]
      return [expr {$bterm ne "NULL" && [$bterm getName] eq $port}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[edit_pin $inst A] getNet]
  }
  return 0
}

# Hold the shift gate of an output open: the gate's scan_mode input gets the constant
# that lets the register through
proc edit_ungate {port} {
  set block [ord::get_db_block]
  set gate_output [edit_driver [[edit_port_buffer $port] getNet]]
  if {$gate_output eq ""} {
    edit_fail "nothing drives the buffer of $port"
  }
  set gate [$gate_output getInst]
  set master [[$gate getMaster] getName]
  if {[regexp {^N?OR} $master]} {
    set tie TIELOx1_ASAP7_75t_L
    set pin L
  } elseif {[regexp {^N?AND} $master]} {
    set tie TIEHIx1_ASAP7_75t_L
    set pin H
  } else {
    edit_fail "$port comes from [$gate getName] ($master), not a shift gate"
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[edit_reaches_port [$iterm getNet] scan_mode]} {
      set name edit_tie_[incr ::edit_ties]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $tie] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [edit_pin $cell $pin] connect $net
      $iterm disconnect
      $iterm connect $net
      puts "Edit: [$gate getName] ($master) pin [[$iterm getMTerm] getName] tied by $tie"
      return
    }
  }
  edit_fail "[$gate getName] has no input from scan_mode"
}

# Drive an output port from a chain flop instead of its own logic
proc edit_drive_port {port chain index} {
  set inst [edit_flop $chain $index]
  set iterm [edit_port_buffer $port]
  $iterm disconnect
  $iterm connect [[edit_pin $inst QN] getNet]
  puts "Edit: $port now follows [$inst getName]"
}
