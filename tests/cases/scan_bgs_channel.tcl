# Broken bgs_channel netlist for the shift simulation
# expect: FAIL chain 0 shift
# expect: FAIL chain 0 order
# expect: FAIL chain 1 order
# expect: FAIL chain 2 length
# expect: FAIL chain 2 order
# expect: FAIL lane ca_cmd[3]

# Open chain 0
edit_cut 0 1200

# Reorder chain 1
edit_swap 1 700

# Shorten chain 2 by one flop
edit_drop 2 900

# Let ca_cmd[3] follow its register in shift. Chain 3 holds that register, so it stays whole.
edit_ungate ca_cmd[3]
