# Top level tree as the builder leaves it

# Read the constraints against the tree, without delaying the top's branches
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
