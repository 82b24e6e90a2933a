# Top level global routing

# Buffer the strobe ports
# buffer_ports leaves clock ports alone. Each strobe gets a buffer in the rows under its
# partition, as its data bits have, so that the lane's bits and strobe pass one cell each.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strobe_buffers 0
foreach port [$block getBTerms] {
  if {![regexp {^rd\d+_rdqs$} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne "bgs_channel"} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x 1.5] \
    -buffer_name strobe_buffer_[incr strobe_buffers] -net_name [$port getName]_buffered
  set buffer [[lindex [$net getITerms] 0] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
}
puts "Route: $strobe_buffers strobe ports buffered"

# Report lane and command-lane port buffers that stand away from their ports
set far 0
foreach port [$block getBTerms] {
  if {![regexp {^(rd|ca)} [$port getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach iterm [[$port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($micron)}]
    if {$distance > 10.0} {
      incr far
      puts [format "Route: %s buffer %s stands %.1f um from the port" [$port getName] [[$iterm getInst] getName] $distance]
    }
  }
}
puts "Route: $far lane and command-lane port buffers more than 10 um from their ports"

# Buffer the inputs that reach logic bare. The flow's buffer_ports skips inputs under case
# analysis (scan_mode) and the scan inputs stitched after placement.
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [regexp {^(BUF|bgs_channel)} [lindex $masters 0]])} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $micron), [$core yMax] - $micron) / double($micron)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_[incr port_buffers]
  puts "Route: [$port getName] ([llength $iterms] loads) takes a port buffer"
}

source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl
set ::db [ord::get_db]
set ::block $block

# Buffer the outputs that logic drives bare. Scan stitching after placement connects each
# chain's last flop straight to its scan_out port, and sign-off found scan_out[18] without a
# buffer (run T12). The buffer stands at the port and drives the port alone, so the flop's
# other loads keep their timing.
set output_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [regexp {^(BUF|HB|TIE)} [$master getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin] + $micron), [$core yMax] - $micron)}]
  set branch [odb::dbNet_create $block "[string map {\[ _ \] {}} [$port getName]]_buffered"]
  $port disconnect
  $port connect $branch
  new_cell BUFx4_ASAP7_75t_R output_buffer_[incr output_buffers] $net $branch $x $y
  puts "Route: [$port getName], driven by [[$driver getInst] getName], takes a port buffer"
}

# Delay each command bit by an HB2 and an HB1 cell ahead of its port buffer
# In the partition the command flops leave on the rising edge through a NOR gate, while
# ca_ck comes from the falling-edge toggle flop through an XNOR gate, and the bits change too
# soon after ck_out rises. With one HB2 cell (about 42 ps at SS) flat timing F5 measured the
# bits valid 414.5 to 415.7 ps before ck_out rose and 364.1 to 374.0 ps after, against the
# specification's 380 ps either side. The window is centred with 20.9 to 25.5 ps more, and an
# HB1 cell after the HB2 adds about 28 ps at SS (14 ps at FF), which leaves at least 6 ps
# either side on every lane.
set command_delays 0
set command_cells {}
foreach port [$block getBTerms] {
  if {![regexp {^ca\d+_cmd\[\d+\]$} [$port getName]]} {
    continue
  }
  set buffer [[[$port getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "Route: [$port getName] is not driven by a port buffer"
  }
  set input [$buffer findITerm A]
  set source [$input getNet]
  set bit [string map {\[ _ \] {}} [$port getName]]
  set between [odb::dbNet_create $block "${bit}_half_delayed"]
  set delayed [odb::dbNet_create $block "${bit}_delayed"]
  $input disconnect
  $input connect $delayed
  lassign [$buffer getLocation] x y
  incr command_delays
  lappend command_cells [new_cell HB2xp67_ASAP7_75t_R command_delay_$command_delays $source $between $x $y]
  lappend command_cells [new_cell HB1xp67_ASAP7_75t_R command_delay_${command_delays}_second $between $delayed $x $y]
}
if {$command_delays != 48} {
  error "Route: $command_delays command bits delayed, not 48"
}
puts "Route: $command_delays command bits delayed"

# Buffer scan_mode in four groups along the die
# It runs from its port buffer to every clock mux and reset synchronizer of the top and to
# the four partitions, about 600 um of wire, and it is constant in both modes, so the
# repair steps leave it alone.
set port_pins [[[$block findBTerm scan_mode] getNet] getITerms]
if {[llength $port_pins] != 1} {
  error "Route: scan_mode has no single port buffer"
}
set mode_buffer [[lindex $port_pins 0] getInst]
set mode_net [[$mode_buffer findITerm Y] getNet]
set groups {}
foreach pin [$mode_net getITerms] {
  if {[$pin isOutputSignal]} {
    continue
  }
  lassign [pin_centre $pin] pin_x pin_y
  dict lappend groups [expr {int($pin_x / (120.0 * $micron))}] $pin
}
dict for {group pins} $groups {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set branch [odb::dbNet_create $block scan_mode_$group]
  move_pins $pins $branch
  new_cell BUFx4_ASAP7_75t_R scan_mode_buffer_$group $mode_net $branch \
    [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  puts "Route: scan_mode group $group, [llength $pins] loads"
}
swap_cell $mode_buffer BUFx12f_ASAP7_75t_R
detailed_placement

# Connect the supplies of the cells added here, then hold the command delays from repair
# global_connect passes over cells that are held, and T19's sign-off found the 48 command
# delay cells with their VDD and VSS on no net.
global_connect
foreach cell $command_cells {
  $cell setDoNotTouch 1
}

source $::env(BLOCK_DIR)/layers.tcl
