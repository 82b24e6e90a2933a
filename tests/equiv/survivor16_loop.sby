# Channel loop of group 2 against its mutant 16

[tasks]
ports
search
reach

[options]
ports: mode prove
ports: depth 4
search: mode bmc
search: depth 40
reach: mode cover
reach: depth 40
vcd_sim on
timeout 1500

[engines]
ports: smtbmc yices
search: abc bmc3
reach: smtbmc yices

[script]
ports: read_rtlil proof.il
search: read_rtlil plain.il
reach: read_rtlil plain.il
prep -top survivor16_loop_miter

[files]
proof.il
plain.il
