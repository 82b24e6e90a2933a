# Strobe wired to the wrong lane

# Clock capture flop rise_capture[5] of lane 5 (u_ch1, group 1) from the strobe tree of
# lane 6, as a swapped clock net in the partition would. Lane 5 is then left with 31 capture
# flops on its own strobe.
proc capture_clock_pin {instance group half bit} {
    set pattern "^$instance/g_group\\\[$group\\\]\\.u_lane\\W+${half}_capture(_reg)?\\\[$bit\\\]"
    foreach cell [get_cells $instance/*] {
        if {[regexp $pattern [get_full_name $cell]]} {
            set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
            return [get_pins $name/CLK]
        }
    }
    error "no $half capture flop $bit in group $group of $instance"
}

set victim [capture_clock_pin u_ch1 1 rise 5]
set donor [capture_clock_pin u_ch1 2 rise 5]
set victim_net [get_nets -of_objects $victim]
set donor_net [get_nets -of_objects $donor]
disconnect_pin $victim_net $victim
connect_pin $donor_net $victim
puts "flat: fault: [get_full_name $victim] moved from [get_full_name $victim_net] to [get_full_name $donor_net]"
