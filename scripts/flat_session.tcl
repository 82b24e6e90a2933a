# Flat timing session

# The caller sets flat(...) and sources this file: one mode and one corner per session,
# since generated clock latencies mix corners when several are loaded.
set records [open $flat(records) w]
fconfigure $records -buffering line

proc note {text} {
    puts "flat: $text"
    flush stdout
}

proc record {args} {
    puts $::records [join $args \t]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Read the libraries and netlists
set start [clock seconds]
foreach library $flat(libs) {
    read_liberty $library
}
note "read [llength $flat(libs)] libraries"
foreach netlist $flat(netlists) {
    read_verilog $netlist
}
link_design $flat(top)
note "linked $flat(top) in [expr {[clock seconds] - $start}] s"

# Apply a test fault
if {$flat(fault) ne ""} {
    note "applying fault $flat(fault)"
    source $flat(fault)
}

# Count the partitions' cells
foreach instance $flat(instances) {
    set cells [get_cells -quiet $instance/*]
    record partition $instance [llength $cells]
}

# Read the parasitics
proc read_parasitics {} {
    global flat
    if {$flat(top_spef) ne ""} {
        read_spef $flat(top_spef)
    }
    if {$flat(block_spef) ne ""} {
        foreach instance $flat(instances) {
            read_spef -path $instance $flat(block_spef)
        }
    }
}

if {$flat(top_spef) eq "" && $flat(block_spef) eq ""} {
    note "note: no parasitics, wires are not timed"
    record parasitics none
} else {
    read_parasitics
    note "read parasitics"
}

# Read the constraints. With clock_tree_built set, the port budgets count from the mean
# arrival at the registers, as they do after the tree is built.
set ::clock_tree_built 1
read_sdc $flat(sdc)
if {$flat(sram_derate)} {
    set srams [get_lib_cells [lmap name $flat(srams) {string cat */ $name}]]
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
    note "added the 10% derate on [llength $srams] SRAM cells"
}

# Bound the strobe crossings inside the partitions as the partition's own constraints do
# The top's constraints have no path between core_clk and a strobe, since the two meet only
# inside a partition. Without the partition's exceptions the crossings are timed here as one
# synchronous clock with each clock's full insertion (F5: ck_fall into a capture flop's SI
# pin at -70.6 ps), which the partition's sign-off does not do.
set core [get_clocks -quiet core_clk]
set strobes [get_clocks -quiet rdqs*]
if {[llength $core] && [llength $strobes]} {
    set period [get_property $core period]
    set_max_delay -ignore_clock_latency -from $strobes -to $core $period
    set_false_path -hold -from $strobes -to $core
    set_max_delay -ignore_clock_latency -from $core -to $strobes $period
    set_false_path -hold -from $core -to $strobes
    note "bounded the crossings between core_clk and [llength $strobes] strobes to $period"
}
set_propagated_clock [all_clocks]
note "read $flat(sdc)"

# Read the parasitics again. OpenSTA times a load set after read_spef wrongly until the
# parasitics are read once more, and the constraints set the port loads.
if {$flat(top_spef) ne "" || $flat(block_spef) ne ""} {
    read_parasitics
    report_parasitic_annotation -report_unannotated > $flat(out)/annotation.txt
    note "read parasitics again after the constraints"

    # Sort the unannotated drivers into floating outputs and loaded nets
    set report [open $flat(out)/annotation.txt]
    set floating 0
    set loaded 0
    foreach line [split [read $report] \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            record annotation_total $kind $count
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]]} {
                incr loaded
                record unannotated $name port
            } else {
                record unparsed annotation $name $line
            }
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
            incr floating
            continue
        }
        incr loaded
        record unannotated $name [get_full_name $net]
    }
    close $report
    record annotation $loaded $floating
}

# Describe the clocks
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    record clock [get_name $clock] [ps [$clock period]] [$clock is_generated] \
        [ps [$clock time rise]] [ps [$clock time fall]] [join $sources " "]
}

# Report setup and hold
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    record slack $check $worst $total
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -digits 1 > $flat(out)/$check.paths.txt
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 1 > $flat(out)/$check.ends.txt
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 \
                     -endpoint_path_count 1 -sort_by_slack] {
        if {[incr count] > 10} break
        set path [$end path]
        set from [get_full_name [[$path start_path] pin]]
        record path $check [ps [$end slack]] $from [get_full_name [$end pin]]
    }
    note "$check: worst [format %.1f $worst] ps, total [format %.1f $total] ps"
}

if {!$flat(measure)} {
    note "done in [expr {[clock seconds] - $start}] s"
    close $records
    return
}

# Find each cell's active clock edge
proc active_edge {library_cell pin_name} {
    global active_edges
    set key "[get_name $library_cell]/$pin_name"
    if {[info exists active_edges($key)]} {
        return $active_edges($key)
    }
    set edge ""
    foreach arc_set [$library_cell timing_arc_sets] {
        if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        if {[get_name [$arc_set from]] ne $pin_name} continue
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
    }
    set active_edges($key) $edge
    return $edge
}

# List the clock arrivals at a pin as {clock source_edge side seconds}
proc clock_arrivals {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[string match "* (genclk) *" $tag]} continue
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag \
                      -> clock mark kind]} {
                record unparsed tag [get_full_name $pin] $tag
                continue
            }
            if {$kind ne "prop"} {
                record unparsed ideal [get_full_name $pin] $tag
                continue
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            lappend found [list $clock $source $side $latency]
        }
        $paths finish
    }
    return $found
}

# Fold arrivals into one late and one early latency per clock and source edge
proc fold {arrivals} {
    set folded {}
    foreach item $arrivals {
        lassign $item clock source side latency
        set key [list $clock $source $side]
        if {[dict exists $folded $key]} {
            set latency [expr {$side eq "max" ? max($latency, [dict get $folded $key])
                               : min($latency, [dict get $folded $key])}]
        }
        dict set folded $key $latency
    }
    return $folded
}

# Measure every register clock pin
set sinks 0
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set library_cell [$instance liberty_cell]
    set cell_name [get_name $library_cell]
    set pin_name [get_name [$pin port]]
    set name [get_full_name $pin]
    if {![string match *_ASAP7_75t_* $cell_name]} {
        record macro $name $cell_name
        continue
    }
    set edge [active_edge $library_cell $pin_name]
    if {$edge eq ""} {
        record unparsed edge $name $cell_name
        continue
    }
    set folded [fold [clock_arrivals $pin $edge]]
    if {![dict size $folded]} {
        record unclocked $name $cell_name $edge
        continue
    }
    foreach pair [lsort -unique [lmap key [dict keys $folded] {lrange $key 0 1}]] {
        set times {}
        foreach side {max min} {
            set key [list {*}$pair $side]
            lappend times [expr {[dict exists $folded $key] ? [ps [dict get $folded $key]] : "-"}]
        }
        record sink $name $cell_name $edge {*}$pair {*}$times
    }
    incr sinks
}
note "measured $sinks register clock pins"

# Name the registers that make generated clocks
foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [get_property $clock sources] {
        foreach pin [get_fanin -to $source -startpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            record generator [get_name $clock] [get_full_name $source] [get_full_name $pin]
        }
    }
}

# Time each read lane from its data ports
foreach lane $flat(lanes) {
    set ports [get_ports -quiet rd${lane}_dq*]
    record lane_ports $lane [llength $ports]
    if {![llength $ports]} continue
    foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 1000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set path [$end path]
            set from [get_full_name [[$path start_path] pin]]
            set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
            record lane_path $lane $check [get_full_name [$end pin]] $from $clock [ps [$end slack]]
        }
    }
}
note "timed [llength $flat(lanes)] read lanes"

# Time each command lane
foreach channel $flat(channels) {
    set clock_port [get_ports -quiet ca${channel}_ck]
    set bits [get_ports -quiet ca${channel}_cmd*]
    record command_ports $channel [llength $clock_port] [llength $bits]
    if {![llength $clock_port] || ![llength $bits]} continue

    # Take the constraints' window checks
    foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -to $bits -path_delay $side -group_path_count 1000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
            record command_path $channel $check [get_full_name [$end pin]] $clock [ps [$end slack]]
        }
    }

    # Take each bit's arrival from its launching edge
    foreach port $bits {
        set pin [sta::get_port_pin $port]
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } $tag -> clock mark]} {
                        record unparsed tag [get_full_name $port] $tag
                        continue
                    }
                    set source [expr {$mark eq "^" ? "rise" : "fall"}]
                    set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
                    record command_bit $channel [get_full_name $port] $transition $side $clock $source [ps $delay]
                }
                $paths finish
            }
        }
    }

    # Find the forwarded clock and the registers that drive its port
    set forwarded ""
    foreach clock [all_clocks] {
        if {[$clock is_generated] && [get_full_name [get_property $clock sources]] eq [get_full_name $clock_port]} {
            set forwarded $clock
        }
    }
    if {$forwarded eq ""} {
        record unparsed forwarded ca${channel}_ck "no generated clock on the port"
        continue
    }

    # The timer also lets the rising-edge toggle register make a rise at the port through the
    # XOR, earlier than the real one. Disable that register's clock-to-output arcs while the
    # clock's rising edge is read, so that it comes from the falling-edge register alone.
    set disabled {}
    foreach pin [get_fanin -to $clock_port -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        set edge [active_edge [$instance liberty_cell] [get_name [$pin port]]]
        set falling 0
        foreach pin_edge {rise fall} {
            dict for {key latency} [fold [clock_arrivals $pin $pin_edge]] {
                lassign $key clock source side
                set active [expr {$pin_edge eq $edge}]
                record toggle $channel [get_full_name $pin] $active $pin_edge $clock $source $side [ps $latency]
                if {$active && $source eq "fall"} {
                    set falling 1
                }
            }
        }
        if {!$falling} {
            set_disable_timing $instance
            lappend disabled $instance
        }
    }
    worst_slack -max
    set vertex [lindex [[sta::get_port_pin $clock_port] vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} $tag -> clock mark]} {
                record unparsed tag [get_full_name $clock_port] $tag
                continue
            }
            if {$clock ne [get_name $forwarded] || $mark ne "^"} continue
            set delay [expr {[$path arrival] - [$forwarded time rise]}]
            record command_clock $channel [get_name $forwarded] $side [ps $delay] \
                [join [lmap instance $disabled {get_full_name $instance}] " "]
        }
        $paths finish
    }
    foreach instance $disabled {
        unset_disable_timing $instance
    }
    worst_slack -max
}
note "timed [llength $flat(channels)] command lanes"

note "done in [expr {[clock seconds] - $start}] s"
close $records
