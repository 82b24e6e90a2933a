# Broken bgs_top netlist for the shift simulation
# expect: FAIL chain 4 shift
# expect: FAIL chain 4 order
# expect: FAIL chain 4 lockup
# expect: FAIL chain 5 shift
# expect: FAIL chain 5 order
# expect: FAIL chain 17 length
# expect: FAIL chain 17 order
# expect: FAIL chain 18 order
# expect: FAIL lane ca2_cmd[7]

# Cross the first two chains of u_ch1 at their scan inputs
edit_swap_pins u_ch1 scan_in[0] scan_in[1]

# Shorten the top's chain 17 by one flop
edit_drop 1 500

# Reorder the top's chain 18
edit_swap 2 300

# Drive ca2_cmd[7] from a flop of chain 19
edit_drive_port ca2_cmd[7] 3 40
