# Channel partition ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_lib.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_route.tcl

read_db $::env(ECO_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "ECO: [llength [$block getInsts]] instances in $::env(ECO_SOURCE)"

# Time the routed partition at SS and FF, with scan_en held low as in sign-off
read_spef $::env(ECO_SPEF)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bgs_channel.func.sdc
set_propagated_clock [all_clocks]

# ECO_SCOPE=flavors swaps threshold voltages only, with no edit that needs routing. hold
# adds a delay cell in front of each boundary input's endpoint whose hold the swaps leave
# under the margin. slew adds the slew drivers' upsizing. full steps delay cells as well.
# Only the nets of new and resized cells are routed again, since a swapped flavour keeps
# its layout.
set scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "full"}]
if {$scope ni {flavors hold slew full}} {
  error "ECO: ECO_SCOPE is flavors, hold, slew or full, not $scope"
}
set ::eco_flavors_only [expr {$scope ne "full"}]
puts "ECO: scope $scope"

# Take the fillers out and keep the global routes of untouched nets
if {$scope ne "flavors"} {
  remove_fillers
  source $::env(BLOCK_DIR)/route.tcl
  global_route -start_incremental
}

set setup_margin 10e-12
# Shift mode reads hold about 13 ps tighter at the boundary inputs than the functional mode,
# because its budgets count from scan_clk's mean arrival, which lies earlier. Keep 25 ps at
# FF here, so that shift keeps about 12. ECO_HOLD_MARGIN (ps) sets a smaller margin where the
# delay cells of the full margin cannot be routed (C18: 255 cells, stopped on DRT-0218).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) * 1e-12 : 25e-12}]
puts [format "ECO: hold margin %.1f ps at FF" [expr {$hold_margin * 1e12}]]
set boundary_inputs [get_ports {desc_valid desc_group* desc_data* fetch_credit* bcast_* obuf_credit* par_*}]

# Speed up boundary inputs that miss setup at SS
# The hold repair after the tree left HB4 cells on long wires, at over 200 ps each. Step the
# slowest cells of each path down towards BUFx2 while hold at FF keeps its margin.
set late {}
foreach end [find_timing_paths -from $boundary_inputs -path_delay max -corner slow \
    -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend late [get_full_name [$end pin]]
}
puts "ECO: [llength $late] boundary endpoints under the setup margin at SS"
foreach endpoint $late {
  foreach stage [path_cells max slow $endpoint] {
    lassign $stage inst pin
    retune $inst $pin faster $setup_margin $hold_margin
    if {[worst_slack max slow $endpoint] >= $setup_margin} {
      break
    }
  }
  puts [format "ECO: %s setup %.1f ps at SS, hold %.1f ps at FF" $endpoint \
    [expr {[worst_slack max slow $endpoint] * 1e12}] [expr {[worst_slack min fast $endpoint] * 1e12}]]
}

# Slow down boundary inputs whose hold at FF is under the margin
set topped 0
foreach port $boundary_inputs {
  set name [get_full_name $port]
  if {[worst_slack min fast $name] >= $hold_margin} {
    continue
  }
  foreach stage [lsort -real -index 2 [path_cells min fast $name]] {
    lassign $stage inst pin
    if {[retune $inst $pin slower $setup_margin $hold_margin]} {
      incr topped
      break
    }
  }
}
puts "ECO: $topped boundary inputs slowed for hold"

# Put a delay cell in front of the worst endpoint of each boundary input still under the
# hold margin, the least delay that meets it. C17's input buffers and hold cells on
# fetch_credit were in the slowest flavour already, and shift mode missed hold by 4.3 ps.
if {$scope eq "hold"} {
  set delayed 0
  set short {}
  foreach port $boundary_inputs {
    set name [get_full_name $port]
    for {set count 0} {$count < 4 && [worst_slack min fast $name] < $hold_margin} {incr count} {
      set path [lindex [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1] 0]
      set endpoint [get_full_name [$path pin]]
      set load [sta::sta_to_db_pin [$path pin]]
      set cell "eco_hold_$delayed"
      insert_chain [$load getNet] [list $load] [list [lindex $::ladder 1]] $cell
      set inst [$::block findInst ${cell}_0]
      set sta_inst [sta::find_instance ${cell}_0]
      set limited [expr {[worst_slack max slow $endpoint] < $setup_margin}]
      foreach master [lrange $::ladder 2 end] {
        if {$limited || [worst_slack min fast $endpoint] >= $hold_margin} {
          break
        }
        replace_cell $sta_inst $master
        if {[worst_slack max slow $endpoint] < $setup_margin} {
          replace_cell $sta_inst [lindex $::ladder [expr {[rung $master] - 1}]]
          set limited 1
        }
      }
      incr delayed
      puts [format "ECO: %s before %s, hold %.1f ps at FF, setup %.1f ps at SS" \
        [[$inst getMaster] getName] $endpoint [expr {[worst_slack min fast $endpoint] * 1e12}] \
        [expr {[worst_slack max slow $endpoint] * 1e12}]]
      if {$limited} {
        break
      }
    }
    if {[worst_slack min fast $name] < $hold_margin} {
      lappend short $name
    }
  }
  puts "ECO: $delayed delay cells on boundary inputs, [llength $short] inputs still under the hold margin: $short"
}

if {$scope eq "flavors"} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "ECO: [llength [lsort -unique $::eco_changed]] cells swapped, written to $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}
if {$scope in {hold slew}} {
  # The swapped flavours keep their place and their wires
  set swapped 0
  set delay_cells {}
  foreach inst [lsort -unique $::eco_changed] {
    if {[string match eco_hold_* [$inst getName]]} {
      lappend delay_cells $inst
    } else {
      incr swapped
    }
  }
  puts "ECO: $swapped cells swapped in place"
  set ::eco_changed {}
  set ::eco_nets {}
  foreach inst $delay_cells {
    mark_changed $inst
  }
}

# Upsize the drivers of nets over the slew limit
# The port nets are buffered below instead.
foreach pass [expr {$scope eq "hold" ? {} : {1 2}}] {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  set resized 0
  foreach inst [dict keys $drivers] {
    set master [stronger [[$inst getMaster] getName]]
    if {$master ne ""} {
      puts "ECO: slew driver [$inst getName] [[$inst getMaster] getName] -> $master"
      replace_cell [sta::find_instance [$inst getName]] $master
      mark_changed $inst
      incr resized
    }
  }
  puts "ECO: pass $pass, $resized slew drivers upsized"
}

legalize_changed

if {[info exists ::env(ECO_STOP)]} {
  write_db $::env(ECO_STOP)
  puts "ECO: placed edits written to $::env(ECO_STOP)"
  exit
}

# Route the touched nets only, every other net keeping its wires
destroy_changed_wires
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_route_changed
write_eco
