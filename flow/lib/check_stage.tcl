# Stage checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}
puts "Check: $::env(CHECK_ODB) in mode $::env(CHECK_MODE)"

# Read the mode's constraints as sign-off reads them, with scan_en held, since the flow's
# setting of a free scan_en leaves every SE pin of a stitched chain unconstrained. A pattern
# that matches nothing is reported by the timer as a warning, which the log check turns into a
# failure.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and ports without a delay. The timer passes no clock edge through a
# clock gate whose test enable is held high, so shift is checked with scan_en free.
if {$::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 0 [get_ports scan_en]
}
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
puts -nonewline $findings

# The partition's views carry checks against both core_clk and scan_clk, and each mode holds
# the other clock constant. The timer then lists that clock pin of each partition as
# unclocked, and each partition input as unconstrained for the held clock. Such an item is
# let stand only where the partition's pin of the held clock is at a constant, and, for an
# input, where a path of the mode's own clocks still ends there. Any other finding fails,
# and so does a finding whose items are not all listed.
set held_clock [dict get {func scan_clk shift core_clk} $::env(CHECK_MODE)]
proc held_partition_pin {name held_clock} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    return 0
  }
  set clock_pin [get_pins -quiet $inst_name/$held_clock]
  return [expr {$clock_pin ne "" && [sta::pin_sim_logic_value $clock_pin] in {0 1}}]
}
set kind ""
set let_stand 0
set findings_listed {}
foreach line [split $findings \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count kind]} {
    dict set findings_listed $kind [list $count 0 0]
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    if {[regexp {Warning|Error} $line]} {
      lappend failures "check_setup: [string trim $line]"
    }
    continue
  }
  lassign [dict get $findings_listed $kind] count listed stands
  incr listed
  if {$kind eq "unclocked register/latch pins" && [held_partition_pin $name $held_clock] &&
      [string match */$held_clock $name]} {
    incr stands
  } elseif {$kind eq "unconstrained endpoints" && [held_partition_pin $name $held_clock] &&
      [llength [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]] > 0} {
    incr stands
  } else {
    lappend failures "check_setup: $kind: $name"
  }
  dict set findings_listed $kind [list $count $listed $stands]
}
dict for {kind figures} $findings_listed {
  lassign $figures count listed stands
  incr let_stand $stands
  if {$listed != $count} {
    lappend failures "check_setup: $count $kind, $listed of them listed"
  }
}
puts "Check: $let_stand findings at partition pins under the held $held_clock let stand"

# Macros: inside the core, on the placement grid, clear of each other
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  } elseif {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {[string compare [$other getName] $name] > 0 &&
        [$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] &&
        [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "Check: [llength $macros] macros"

# Supplies: every supply pin on its net, and each net one grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 20} {
        puts "Check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose unconnected supply pins"
}

# Check the grid with its cells once they are legal. Before legalization cells sit off their
# rows, so the grid is checked alone.
set grid_args {}
if {[catch {check_placement} message]} {
  puts "Check: cells not yet legal, grid checked without them"
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Check FAILED: $failure"
  }
  exit 1
}
puts "Check: passed"
