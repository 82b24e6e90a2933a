# Top level floorplan

source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_top [expr {double([$core yMax]) / $micron}]
set middle [expr {double([$die xMax]) / $micron / 2.0}]
set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]

# Make the netlist scannable
scan_swap_flops scan_en

# Instances of a master, by name
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $micron}] [expr {double([$cell getHeight]) / $micron}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts [format "Floorplan: %-36s %8.3f %8.3f %s" $name $x $y $orient]
}

# Place the partitions along the south edge, channel 0 at the west. Channels 2 and 3 are
# mirrored so that each pin field faces the die's middle.
lassign [master_size bgs_channel] partition_width partition_height
foreach name [instances_of bgs_channel] {
  regexp {u_ch(\d+)} $name -> channel
  set x [expr {$::partition_margin + $channel * ($partition_width + $::partition_channel)}]
  set orient R0
  if {$channel >= 2} {
    set x [expr {$x + $::mirror_shift}]
    set orient MY
  }
  set partition_x($channel) $x
  place_block $name $x $::partition_south $orient
}

# Stand the activation banks at the north edge in the middle, two either side of a central
# column for the arbiters and broadcast registers, their pins facing the column
lassign [master_size fakeram_256x64] bank_width bank_height
set y [snap [expr {$core_top - $bank_height}] $row]
set banks [instances_of fakeram_256x64]
set offsets [list [expr {-$::bank_column / 2 - 2 * $bank_width - $::bank_channel}] \
  [expr {-$::bank_column / 2 - $bank_width}] [expr {$::bank_column / 2}] \
  [expr {$::bank_column / 2 + $bank_width + $::bank_channel}]]
foreach name $banks offset $offsets orient {MY MY R0 R0} {
  place_block $name [snap [expr {$middle + $offset}] $site] $y $orient
}

# The least move of a macro's west edge, east (direction 1) or west (-1), that puts a whole
# M7 strap pair over it. The queue SRAMs are 6.08 um wide and the pairs 10.8 um apart, so a
# queue can stand between two pairs: u_cmdq0 did in T12, and its static drop was 1.71%
# against the top's 1.5%.
proc under_strap {left width direction} {
  lassign $::strap_pairs first pair pitch
  for {set step 0} {$step <= 1080} {incr step} {
    set edge [expr {$left + $direction * $step * 0.01}]
    set index [expr {ceil(($edge + $::strap_margin - $first) / $pitch)}]
    set strap [expr {$first + $index * $pitch}]
    if {$strap + $pair + $::strap_margin <= $edge + $width} {
      return $edge
    }
  }
  error "Floorplan: no strap pair within reach of a macro at $left"
}

# Stand each channel's output buffers and its descriptor queue side by side above the
# partition, at the end of its north edge away from the die's middle, pins facing the
# partition's pin field. The queue of an inner row stands flush with the buffers' north edge.
# An inner row's buffer SRAMs have their pins in 2 um gaps, so the nets between them and the
# die's middle pass the queue SRAM, which blocks M1 to M4. In T31, with the queue at the row's
# south edge, 560 nets had global routes over channel 1's queue SRAM, and after ten passes of
# detailed routing 282 of the 502 violations lay over it and beside it (x 165 to 185 um), 175
# of them on M6, most on the write data of u_obuf6 and u_obuf7; the route stage had not
# converged after twelve passes. Raised, the queue leaves the rows under it to those nets on
# every layer: in T33, 932 nets had global routes over the queue and the rows under it,
# against T31's 1,128, and its detailed routing had 107 violations after six passes, none
# over the queue, against T31's 889. A soft blockage east of the queue instead (run T32)
# moved the buffers' registers but not their routes: 557 nets still crossed the queue SRAM.
set y [snap_up [expr {$::partition_south + $partition_height + $::macro_halo}] $row]
set row_height [lindex [master_size fakeregfile_64x64] 1]
foreach channel $::channels {
  set macros {}
  foreach group {0 1 2 3} {
    lappend macros [lsearch -inline -glob [instances_of fakeregfile_64x64] "u_obuf[expr {4 * $channel + $group}]/*"]
  }
  lappend macros [lsearch -inline -glob [instances_of fakeregfile_32x46] "u_cmdq$channel/*"]
  set west [expr {$channel < 2}]
  set gap [lindex $::obuf_gaps $channel]
  set x [expr {$west ? $partition_x($channel) : $partition_x($channel) + $partition_width}]
  foreach name $macros {
    lassign [master_size [[[$block findInst $name] getMaster] getName]] width height
    set bottom $y
    if {[string match u_cmdq* $name]} {
      set x [expr {$west ? [under_strap $x $width 1] : [under_strap [expr {$x - $width}] $width -1] + $width}]
      if {$gap <= 2 * $::macro_halo} {
        set bottom [expr {$y + floor(($row_height - $height) / $row) * $row}]
      }
    }
    if {$west} {
      set left [snap $x $site]
      place_block $name $left $bottom MY
      set x [expr {$x + $width + $gap}]
      set gap_box [list [expr {$left + $width}] [expr {$left + $width + $gap}]]
    } else {
      set left [snap [expr {$x - $width}] $site]
      place_block $name $left $bottom R0
      set x [expr {$x - $width - $gap}]
      set gap_box [list [expr {$left - $gap}] $left]
    }
    # Keep global placement out of the rows behind the outer rows' first SRAM, at the die's
    # edge. Its write registers and their hold cells stood there in T18 (147 HB cells behind
    # u_obuf0), and each of their nets crossed the SRAM on M6 to its pins: detailed routing
    # stalled on M6 over these SRAMs in T17 and T18. A hard blockage failed the row check on
    # the end caps inside it, and shortened rows stopped the grid's channel repair (PDN-0179),
    # both in attempts at run T19.
    if {$gap > 2 * $::macro_halo && $name eq [lindex $macros 0]} {
      set edge [expr {$west ? [$core xMin] : [$core xMax]}]
      set side [expr {round(($west ? $left : $left + $width) * $micron)}]
      set blockage [odb::dbBlockage_create $block [expr {min($edge, $side)}] \
        [expr {round(($y - $::macro_halo) * $micron)}] [expr {max($edge, $side)}] \
        [expr {round(($y + $height + $::macro_halo) * $micron)}]]
      $blockage setSoft
      puts [format "Floorplan: soft blockage behind %s" $name]
    }

    # Keep global placement out of a wide gap on the pin side, so that its routing tracks
    # serve the pins; repair buffers may still be legalized there
    if {$gap > 2 * $::macro_halo && $name ne [lindex $macros end]} {
      lassign $gap_box low high
      set blockage [odb::dbBlockage_create $block [expr {round($low * $micron)}] \
        [expr {round($y * $micron)}] [expr {round($high * $micron)}] [expr {round(($y + $height) * $micron)}]]
      $blockage setSoft
      puts [format "Floorplan: soft blockage %.3f to %.3f beside %s" $low $high $name]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place each lane and command lane port straight under its partition pin
set south {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![regexp {^(rd|ca)} [$port getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bgs_channel"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      pin_place [$port getName] $::pin_layer [pin_nearest_track [pin_tracks $::pin_layer [expr {$x - 0.1}] [expr {$x + 0.1}]] $x] south
      lappend south [$port getName]
    }
  }
}
puts "Pins: [llength $south] on the south edge under the partitions"

# Place each channel's scan ports on the north edge above its partition's scan pins, in the
# pins' order, moved clear of any field they would fall in
set north {}
foreach channel $::channels {
  set pins {}
  foreach kind {scan_in scan_out} {
    for {set bit [expr {4 * $channel}]} {$bit < 4 * $channel + 4} {incr bit} {
      set port [$block findBTerm "$kind\[$bit\]"]
      foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bgs_channel"} {
          set box [$iterm getBBox]
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [$port getName]]
        }
      }
    }
  }
  set pins [lsort -real -index 0 $pins]
  set centre [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set names {}
  foreach pin $pins {
    lappend names [lindex $pin 1]
  }
  set half [expr {[llength $names] * $::scan_pitch / 2.0}]
  foreach {patterns west east} $::north_fields {
    set low [expr {$middle + $west - $::scan_clearance - $half}]
    set high [expr {$middle + $east + $::scan_clearance + $half}]
    if {$centre > $low && $centre < $high} {
      set centre [expr {$centre - $low < $high - $centre ? $low : $high}]
    }
  }
  pin_place_cluster $names $::pin_layer $centre $::scan_pitch north
  lappend north {*}$names
  puts [format "Pins: scan ports of channel %d at %.2f um" $channel $centre]
}

# Place the host streams, AXI, clocks, resets and test ports in fields on the north edge
foreach {patterns west east} $::north_fields {
  set names {}
  foreach pattern $patterns {
    foreach name [pin_names $pattern] {
      if {$name ni $north && $name ni $south} {
        lappend names $name
        lappend north $name
      }
    }
  }
  pin_place_field $names $::pin_layer [expr {$middle + $west}] [expr {$middle + $east}] north
}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $north && $name ni $south} {
    error "Pins: port $name belongs to no field"
  }
}
