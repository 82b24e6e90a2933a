# Lockup latches where a scan chain steps from an earlier clock branch to a later one
#
# The chains are stitched by location before the tree exists (flow/lib/scan.tcl), so a
# chain crosses from branch to branch wherever its serpentine does. Where the capturing
# flop's clock comes later than the launching flop's, its SI pin needs hold, and the
# Liberty's SI pin carries an unconditional setup and hold check beside the two that are
# conditioned on SE, so the functional mode times these paths too, with scan_en held at 0.
# In T12 such steps, from the activation store's registers into the command queues'
# gated branches, missed hold at FF by up to 50.4 ps on 395 SI pins, and buffering them on
# the global routes took 1,535 to 3,884 cells. A latch, open while the launching flop's clock
# is low, holds the bit for half a cycle instead: one cell a step, clocked from the
# launching flop's own leaf.
#
# branch_lockups SOURCE OUTPUT THRESHOLD MARGIN: after the tree, with propagated clocks and
# parasitics estimated, put a latch on each step between two flops of one root and edge whose
# capturing clock pin comes more than THRESHOLD ps after the launching one at the fast
# corner (the earliest arrival of the loaded corners), or whose SI pin has less than MARGIN
# ps of hold slack, and write the chain file of SOURCE to OUTPUT with each latch ahead of its
# capturing flop. Returns the number of latches.
#
# The arrivals alone missed steps that OCV makes late: on T19's tree with the SRAM climbs
# guarded, 485 SI pins missed hold at FF before repair, the worst by 15.4 ps, on steps whose
# capture came under 5 ps later by the earliest arrivals and 43 ps later with the derates.
proc branch_lockups {chain_file output threshold margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $chain_file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  # Read every SI pin's hold slack ahead of the edits, since timing queries between them
  # crashed the timer (signal 11 in its arrival search)
  set si_slacks [dict create]
  foreach line [lrange $lines 1 end] {
    set element [lindex [regexp -all -inline {\S+} $line] 1]
    set si [sta::find_pin "$element/SI"]
    if {$si ne "" && $si ne "NULL"} {
      dict set si_slacks $element [get_property $si slack_min]
    }
  }

  set result [list [lindex $lines 0]]
  set count 0
  set steps 0
  set shared 0
  set previous ""
  set worst -1e9
  set short 0
  for {set index 1} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    # Split on white space: the names keep the backslashes of the database
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
      error "Scan lockups: line [expr {$index + 1}] of $chain_file is not chain, element, master, root, edge: $line"
    }
    lassign $fields chain element master root edge
    if {$previous ne "" && $edge ne "lockup"} {
      lassign [regexp -all -inline {\S+} $previous] previous_chain previous_element - previous_root previous_edge
      if {$previous_chain eq $chain && $previous_edge eq $edge && $previous_root eq $root} {
        set launch [$block findInst $previous_element]
        set capture [$block findInst $element]
        if {$launch eq "NULL" || $capture eq "NULL"} {
          error "Scan lockups: $previous_element or $element not in the database"
        }
        # The step's input into the latch: the capturing SI pin itself, or the first of the
        # buffers that placement's repair may have put on the step, where they serve it alone
        set net [[$launch findITerm QN] getNet]
        set input [$capture findITerm SI]
        set exclusive 1
        while {[[$input getNet] getName] ne [$net getName]} {
          set driver [[$input getNet] getFirstOutput]
          if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            error "Scan lockups: $previous_element does not feed the SI pin of $element"
          }
          if {[[$input getNet] getITermCount] != 2} {
            set exclusive 0
          }
          set input [[$driver getInst] findITerm A]
        }
        set property [expr {$edge eq "fall" ? "arrival_min_fall" : "arrival_min_rise"}]
        set launch_at [get_property [sta::find_pin "[$launch getName]/CLK"] $property]
        set capture_at [get_property [sta::find_pin "[$capture getName]/CLK"] $property]
        if {$launch_at eq "" || $capture_at eq "" || abs($launch_at) > 1e6 || abs($capture_at) > 1e6} {
          error "Scan lockups: no clock arrival at $previous_element or $element"
        }
        set later [expr {$capture_at - $launch_at}]
        set worst [expr {max($worst, $later)}]
        lappend ::scan_lockup_steps $later
        incr steps
        set slack [expr {[dict exists $si_slacks $element] ? [dict get $si_slacks $element] : ""}]
        set tight [expr {$slack ne "" && abs($slack) < 1e6 && $slack < $margin}]
        if {($later > $threshold || $tight) && !$exclusive} {
          puts "Scan lockups: the step into $element shares its buffers, no latch"
          incr shared
        } elseif {$later > $threshold || $tight} {
          if {$later <= $threshold} {
            incr short
          }
          set latch_master [$db findMaster [expr {$edge eq "fall" ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L"}]]
          set name "scan_lockup_branch_$count"
          set latch [odb::dbInst_create $block $latch_master $name]
          $latch setLocation {*}[$launch getLocation]
          $latch setPlacementStatus PLACED
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
          set q [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $q
          $input disconnect
          $input connect $q
          lappend result "$chain $name [$latch_master getName] $root lockup"
          incr count
        }
      }
    }
    lappend result $line
    set previous $line
  }
  set handle [open $output w]
  puts $handle [join $result "\n"]
  close $handle
  puts [format "Scan lockups: %d latches on %d steps within one root, %d of them for SI hold slack alone (%d left without, their buffers shared), the latest capture %.1f ps after its launch at the fast corner" \
    $count $steps $short $shared $worst]
  return $count
}
