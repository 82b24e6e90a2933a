# ECO detailed routing of the touched nets

# A net's wire shapes, patches included: {via VIA x y} and {box LAYER x1 y1 x2 y2}
proc wire_shapes {net tech} {
  set wire [$net getWire]
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }

  # The path iterator leaves patches out. The router writes each patch as a path of its own
  # (opcodes 0, 4 and 5 for layer, x and y, then 14 for the rectangle's offsets from that
  # point), and a patch in any other form stops the hold.
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    if {$index < 3 || ([$wire getOpcode [expr {$index - 3}]] & 31) != 0 ||
        ([$wire getOpcode [expr {$index - 2}]] & 31) != 4 ||
        ([$wire getOpcode [expr {$index - 1}]] & 31) != 5} {
      error "ECO: patch of [$net getName] at entry $index has no point of its own"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
    lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# The shapes by layer and via name, to compare a net's wires before and after
proc wire_geometry {net tech} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set names [lmap shape [wire_shapes $net $tech] {
    lreplace $shape 1 1 [[lindex $shape 1] getName]
  }]
  return [lsort $names]
}

# Copy a net's wires into one special wire, and detach the net's own wire: the router
# destroys the wires of every net, special ones too, when it writes its result back
proc hold_net {net tech} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net $tech] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y COREWIRE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  set wire [$net getWire]
  $net setSpecial
  $wire detach
  return [list $special $wire]
}

# The router reads the global routes of special nets too and stops on them (DRT-0218), so a
# held net's guides are kept aside
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

# The database hands a net's guides back in the reverse of their order of creation, so they
# are created again from the last, which keeps their order. A held net released in reverse
# order stopped the router (DRT-0218 on T21G's second pass).
proc put_guides {net guides} {
  foreach record [lreverse $guides] {
    lassign $record layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set length [$wire length]
  set sum 0
  for {set index 0} {$index < $length} {incr index} {
    set sum [expr {($sum * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 1000000007}]
  }
  return [list $length $sum]
}

# Clear the pin access catalogue of every cell
# A resized cell keeps its index into the catalogue, which its new master does not have,
# and the router then crashes (SIGSEGV in dbITerm::setAccessPoint) when it writes the access
# points back. With only the changed cells' indices cleared it stops there with DRT-0300
# instead, so the router builds the whole catalogue again.
proc clear_pin_access {} {
  set masters {}
  foreach inst [$::block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [llength [$mpin getPinAccess]]} {$index > 0} {incr index -1} {
          $mpin clearPinAccess [expr {$index - 1}]
        }
      }
    }
  }
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Routed nets with wires on M1, M2 or the vias next to them over a changed cell. A new or
# moved cell can sit under another net's M2 wire, which then covers every access to its
# pins, so these nets stay routable.
proc nets_over_changed {touched tech} {
  set margin [expr {$::micron / 10}]
  set boxes {}
  foreach inst [lsort -unique $::eco_changed] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return [nets_over_boxes $boxes $touched $tech 2]
}

# Routed nets, other than those in skip, with a wire or via up to the routing level given
# over one of the boxes {x1 y1 x2 y2}, each with its wire geometry. Nets that carry a
# non-default rule, the clock tree's roots, stay held: on T28I's second pass the root
# clknet_0_u_obuf6/write_clk, released beside a changed cell with its double spacing, was in
# all 12 violations left after 24 passes, and releasing 464 nets around them stopped the
# router (DRT-0218).
proc nets_over_boxes {boxes skip tech top_level} {
  set tile [expr {2 * $::micron}]
  set tiles {}
  foreach cell $boxes {
    lassign $cell x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
        dict lappend tiles $tx,$ty $cell
      }
    }
  }

  set nets {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip $net] ||
        [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set over 0
    while {!$over && [$paths getNextPath $path]} {
      while {!$over && [$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set tx [expr {$x1 / $tile}]} {!$over && $tx <= $x2 / $tile} {incr tx} {
          for {set ty [expr {$y1 / $tile}]} {!$over && $ty <= $y2 / $tile} {incr ty} {
            if {![dict exists $tiles $tx,$ty]} {
              continue
            }
            foreach cell [dict get $tiles $tx,$ty] {
              lassign $cell cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      dict set nets $net [wire_geometry $net $tech]
    }
  }
  return $nets
}

# Nets named in the router's violation report
proc report_nets {file} {
  set nets {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # Keep the names' escapes, which the database's names carry too
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: net $name of the violation report is not in the database"
      }
      dict set nets $net 1
    }
  }
  close $in
  return [dict keys $nets]
}

# Boxes of the violations in the router's report, widened by a margin in microns
proc report_boxes {file margin} {
  set boxes {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]] { expr {int(round($value * $::micron))} }]
    }
  }
  close $in
  return $boxes
}

# Route the touched nets (::eco_nets) in detail and keep every other net's wires.
#
# The detailed router reads a routed database back with violations all over it (618 on the
# partition of run C14, which had routed clean), and from its fourth pass on it rips up
# every net near a violation, so a plain detailed_route reroutes most of the die. Here every
# routed net outside the ECO is held as a special net with a copy of its wires: the router
# routes around those wires, and neither checks them against each other nor rips them up.
# The nets over the changed cells stay routable with their wires, and if violations remain,
# the nets named in them are released too and the router runs again. The held nets' own
# wires are never edited, and the copies go after each run.
#
# The touched nets must have lost their wires (destroy_changed_wires) and have global
# routes. Stops with an error if the router stops, a touched net stays open, violations
# remain, or a held net's wires changed.
proc eco_route_changed {{passes 16} {attempts 4}} {
  set tech [[ord::get_db] getTech]
  set start [clock seconds]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt

  # Check the touched nets
  set touched {}
  foreach net [dict keys $::eco_nets] {
    if {[$net getWire] ne "NULL"} {
      error "ECO: touched net [$net getName] still has wires"
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms > 1 && [llength [$net getGuides]] == 0} {
      error "ECO: touched net [$net getName] has no global route"
    }
    dict set touched $net $terms
  }

  # Route the touched nets at the default width and spacing
  # The tree's root nets carry a rule of double spacing. On T28E the drain's gate root, which
  # a leaf split touched, took part in 20 of the 30 violations left after 16 passes, among the
  # partitions' outputs beside the drain, and another root with a split leaf in 6 more.
  set default_rule 0
  foreach net [dict keys $touched] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr default_rule
    }
  }
  puts "ECO: $default_rule touched nets routed without their non-default rule"

  clear_pin_access
  set released [nets_over_changed $touched $tech]
  puts "ECO: [dict size $touched] touched nets, [dict size $released] nets over changed cells released"

  # Keep the global routes of the routable nets, which the router drops as it routes them
  set routes {}
  foreach net [concat [dict keys $touched] [dict keys $released]] {
    dict set routes $net [take_guides $net]
    put_guides $net [dict get $routes $net]
  }

  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # Hold every other routed net
    set held {}
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
          [dict exists $touched $net] || [dict exists $released $net]} {
        continue
      }
      if {[llength [$net getSWires]] > 0} {
        error "ECO: signal net [$net getName] already has special wiring"
      }
      set signature [wire_signature $net]
      dict set held $net [list [hold_net $net $tech] $signature [take_guides $net]]
    }
    puts "ECO: attempt $attempt, [dict size $held] routed nets held\
      ([expr {[clock seconds] - $start}] s)"

    # Route, then free the held nets whatever the outcome
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
    } message]
    if {$failed || [catch {detailed_route_num_drvs} violations]} {
      set violations unknown
    }
    set changed 0
    dict for {net record} $held {
      lassign $record copy signature guides
      lassign $copy special wire
      odb::dbSWire_destroy $special
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        incr changed
      }
      $wire attach $net
      put_guides $net $guides
      if {[wire_signature $net] ne $signature} {
        incr changed
      }
    }
    puts "ECO: attempt $attempt ended with $violations violations ([expr {[clock seconds] - $start}] s)"
    if {$failed} {
      write_db $::env(RESULTS_DIR)/eco_route_failed.odb
      error "ECO: detailed routing stopped: $message, the database so far in eco_route_failed.odb"
    }
    if {$changed > 0} {
      error "ECO: the wires of $changed held nets changed"
    }
    if {$violations == 0} {
      break
    }

    # Release the held nets named in the violations or routed within 1 um of one, with their
    # wires, so that the router can move them aside. On T21F and T21G a short on M2 under an
    # activation bank's corner stayed through 16 passes between two routable nets. Routing the
    # nets named there again from their global routes, in the same session, stopped the router
    # on T28F (DRT-0053), as a second global routing of the whole die had (T21G), and releasing
    # held nets without their own guides stopped it with DRT-0218.
    set more 0
    foreach net [report_nets $report] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [dict exists $held $net]} {
        dict set released $net [wire_geometry $net $tech]
        dict set routes $net [lindex [dict get $held $net] 2]
        incr more
      }
    }
    set skip [dict merge $touched $released]
    dict for {net geometry} [nets_over_boxes [report_boxes $report 1.0] $skip $tech 9] {
      if {[$net getSigType] ni {POWER GROUND} && [dict exists $held $net]} {
        dict set released $net $geometry
        dict set routes $net [lindex [dict get $held $net] 2]
        incr more
      }
    }
    puts "ECO: $more held nets named in the violations or near them released with their wires"
    if {$more == 0} {
      break
    }
  }

  # Count the nets routed again
  set rerouted 0
  set open {}
  dict for {net terms} $touched {
    if {[$net getWire] ne "NULL"} {
      incr rerouted
    } elseif {$terms > 1} {
      lappend open [$net getName]
    }
  }
  dict for {net geometry} $released {
    if {[wire_geometry $net $tech] ne $geometry} {
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets routed again ([dict size $touched] touched), $violations violations\
    ([expr {[clock seconds] - $start}] s)"
  if {[llength $open] > 0} {
    error "ECO: [llength $open] touched nets left open: [lrange $open 0 9]"
  }
  if {$violations != 0} {
    write_db $::env(RESULTS_DIR)/eco_route_failed.odb
    error "ECO: $violations routing violations remain, see $report and eco_route_failed.odb"
  }
  return $rerouted
}
