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

# Take every activity from the window's dump. The timer wants a clock before it reads one,
# and a virtual clock drives no pin, so gated branches keep the dump's activity.
set_cmd_units -time ns
create_clock -name figures_virtual -period $::env(FIGURES_PERIOD_NS)
read_vcd -scope $::env(FIGURES_SCOPE) $::env(FIGURES_VCD)
report_activity_annotation

# Sum the standard cells of each level
set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 bgs_channel}
set levels [dict create top [get_cells *]]
foreach partition $::env(FIGURES_PARTITIONS) {
  dict set levels $partition [get_cells $partition/*]
}
set out [open $::env(FIGURES_OUT).part w]
set pins 0
set annotated 0
set rows {}
dict for {level cells} $levels {
  set total 0.0
  set count 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {$master in $macros || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr count
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "internal"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
      }
    }
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  puts "LEVEL $level $count cells $total W"
  lappend rows "\"$level\": \[$count, $total\]"
}
puts $out "\{\"levels\": \{[join $rows {, }]\}, \"pins\": $pins, \"annotated\": $annotated\}"
close $out
file rename -force $::env(FIGURES_OUT).part $::env(FIGURES_OUT)
