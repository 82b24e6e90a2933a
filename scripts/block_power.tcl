# Standard-cell power of one workload window

foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FIGURES_NETLISTS) {
  read_verilog $netlist
}
link_design bgs_top

# Read the parasitics of each level
read_spef $::env(FIGURES_TOP_SPEF)
foreach partition $::env(FIGURES_PARTITIONS) {
  read_spef -path $partition $::env(FIGURES_CHANNEL_SPEF)
}

# Take every activity from the window's dump, the partitions' from the VCD and the top's own
# cells' from the SAIF. The timer wants a clock before it reads one, and a virtual clock drives
# no pin, so gated branches keep the dump's activity.
set_cmd_units -time ns
create_clock -name figures_virtual -period $::env(FIGURES_PERIOD_NS)
read_vcd -scope $::env(FIGURES_SCOPE) $::env(FIGURES_VCD)
if {$::env(FIGURES_SAIF) ne ""} {
  read_saif -scope $::env(FIGURES_SCOPE) $::env(FIGURES_SAIF)
}
report_activity_annotation

# Sort the standard cells of each level
set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 bgs_channel}
set levels [dict create top [get_cells *]]
foreach partition $::env(FIGURES_PARTITIONS) {
  dict set levels $partition [get_cells $partition/*]
}
set kinds [dict create]
set sinks {}
dict for {level cells} $levels {
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {$master in $macros} {
      if {$master ne "bgs_channel"} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[regexp -nocase {clk} [get_property $pin lib_pin_name]]} {
            lappend sinks $pin
          }
        }
      }
      continue
    }
    if {[regexp {^ICG} $master]} {
      dict set kinds [get_full_name $cell] clock_gate
      lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
      dict set kinds [get_full_name $cell] register
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
        }
      }
    } else {
      dict set kinds [get_full_name $cell] combinational
    }
  }
}
puts "cells: [dict size $kinds] standard cells, [llength $sinks] clock sinks"

# Walk the clock network back from every clock sink. Buffers, inverters and muxes on the way
# are clock tree, and the walk stops at ports, registers and macros.
set queue $sinks
set tree 0
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [get_nets -of_objects $pin -quiet]
  if {$net eq ""} {
    continue
  }
  foreach driver [sta::net_driver_pins $net] {
    if {[get_property $driver is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $kinds $name]} {
      continue
    }
    set kind [dict get $kinds $name]
    if {$kind eq "combinational"} {
      dict set kinds $name clock_tree
      incr tree
      lappend queue {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
}
puts "cells: $tree cells on clock paths"

# Sum the standard cells of each level and list each cell
set out [open $::env(FIGURES_OUT).part w]
set table [open $::env(FIGURES_CELLS).part w]
puts $table [join {level cell master kind internal switching leakage net density duty} "\t"]
set rows {}
dict for {level cells} $levels {
  set total 0.0
  set count 0
  set pins 0
  set annotated 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $kinds $name]} {
      continue
    }
    incr count
    set net ""
    set activity {0 0 none}
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "internal"} {
        continue
      }
      incr pins
      set pin_activity [get_property $pin activity]
      if {[lindex $pin_activity 2] in {vcd saif}} {
        incr annotated
      }
      # Take an unconnected pin's net as NULL, since the timer lists it so
      set pin_net [$pin net]
      if {$direction eq "output" && $net eq "" && $pin_net ne "NULL"} {
        set net [get_full_name $pin_net]
        set activity $pin_activity
      }
    }
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage power
    set total [expr {$total + $power}]
    puts $table [join [list $level $name [get_property $cell ref_name] [dict get $kinds $name] \
      $internal $switching $leakage $net {*}[lrange $activity 0 1]] "\t"]
  }
  puts "LEVEL $level $count cells $total W, $annotated of $pins pins from the dump"
  lappend rows "\"$level\": \[$count, $total, $pins, $annotated\]"
}
close $table
puts $out "\{\"levels\": \{[join $rows {, }]\}\}"
close $out
file rename -force $::env(FIGURES_CELLS).part $::env(FIGURES_CELLS)
file rename -force $::env(FIGURES_OUT).part $::env(FIGURES_OUT)
