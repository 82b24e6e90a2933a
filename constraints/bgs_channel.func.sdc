# bgs_channel functional mode

source /opt/signoff/sdc.tcl

set period 1111.0
set boundary_budget [expr {0.65 * $period}]
set lanes {0 1 2 3}

# Test controls
# Hold scan_mode low so that every clock root selects its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low. The implementation flow leaves it free, so that the shift paths get hold
# repair under the functional clocks.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Drop the setup checks from the free scan_en. It changes only between shift and
    # capture, many scan clock cycles apart.
    set_false_path -setup -from [get_ports scan_en]
}
# Hold scan_clk low, as the tester does outside shift. It reaches only the multiplexer
# inputs that scan_mode leaves closed.
set_case_analysis 0 [get_ports scan_clk]

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# Read strobes
foreach lane $lanes {
    create_clock -name rdqs$lane -period $period [get_ports rd${lane}_rdqs]
}

# Forwarded command clock, core_clk inverted. The partition's timing views leave it out, so
# that they carry the arcs from core_clk to ca_ck through which the top generates its own.
if {![info exists ::env(VIEW_SESSION)]} {
    create_generated_clock -name ck_out -source [get_ports core_clk] -divide_by 1 -invert \
        [get_ports ca_ck]
}

# Mark the forwarded clock's port as constrained. No data path ends there: the port is the
# reference that the command outputs are timed against.
set_output_delay -clock core_clk 0 [get_ports ca_ck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# Leave the drivers out when writing the partition's timing views, since the model would
# count the clock driver into every arc.
if {![info exists ::env(VIEW_SESSION)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
        [get_ports {core_clk scan_clk rd*_rdqs}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
        [get_ports {rst_n scan_mode scan_en scan_in* rd*_dq* desc_valid desc_group* desc_data* fetch_credit* bcast_* obuf_credit* par_*}]
}
set_load 5 [all_outputs]

# Read lanes: 150 ps of setup and hold at the pin to each strobe edge
foreach lane $lanes {
    set data [get_ports rd${lane}_dq*]
    set_input_delay -clock rdqs$lane -max 405.5 $data
    set_input_delay -clock rdqs$lane -min 150 $data
    set_input_delay -clock rdqs$lane -clock_fall -add_delay -max 405.5 $data
    set_input_delay -clock rdqs$lane -clock_fall -add_delay -min 150 $data
}

# Command lane: valid 380 ps before and after the rising edge of ck_out
if {![info exists ::env(VIEW_SESSION)]} {
    set_output_delay -clock ck_out -max 380 [get_ports ca_cmd*]
    set_output_delay -clock ck_out -min -380 [get_ports ca_cmd*]
}

# Partition boundary, registered on both sides, with 65% of the period outside
set outside [at_mean_arrival core_clk]
set boundary_inputs [get_ports {desc_valid desc_group* desc_data* fetch_credit* bcast_* obuf_credit* par_*}]
set boundary_outputs [get_ports {desc_credit* fetch_valid* fetch_addr* obuf_valid* obuf_addr* obuf_last* obuf_size* obuf_data* stat_*}]
set_input_delay {*}$outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Test ports, budgeted like the boundary
set_input_delay {*}$outside -max $boundary_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# Time scan_in from the clock's ideal edge. Its bound below ignores clock latency, and from the
# registers' mean arrival it would lose that arrival (about 340 ps at SS) from the period.
set_input_delay -clock core_clk -max $boundary_budget [get_ports scan_in*]
set_input_delay -clock core_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Bound the chain inputs to a period and drop the rest of their functional timing. The
# bound keeps the crossings from scan_in into the strobe domains bounded. scan_in reaches
# only scan-flop SI pins, lockup latches, which scan_en at 0 deselects, and scan_out is
# driven by chain ends alone. The shift mode times both against scan_clk, and tests/scan
# checks the structure.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $period
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Asynchronous reset
# Bound the reset's path to the synchronizer and drop its hold check. It is asserted
# and released asynchronously, and the synchronizer times its release.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]

# Lane crossings
foreach lane $lanes {
    # Bound the strobe-to-core paths and drop their hold checks. The Gray write pointer
    # passes a two-stage synchronizer, and a FIFO entry is read only after its pointer has
    # been synchronized, so one core period bounds the skew between the bits.
    set_max_delay -ignore_clock_latency -from [get_clocks rdqs$lane] -to [get_clocks core_clk] $period
    set_false_path -hold -from [get_clocks rdqs$lane] -to [get_clocks core_clk]

    # Bound lane_clear into the strobe domain and drop its hold check. The scheduler
    # changes it only while the strobe rests, long before the next strobe edge.
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rdqs$lane] $period
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rdqs$lane]
}
