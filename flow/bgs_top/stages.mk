# Top level stages from the clock tree to GDS
