# Hold rule of group 2 with the unit driving the scheduler

[tasks]
prove
search
reach

[options]
prove: mode prove
prove: depth 4
search: mode bmc
search: depth 40
reach: mode cover
reach: depth 40
vcd_sim on
timeout 1200

[engines]
prove: smtbmc yices
search: abc bmc3
reach: smtbmc yices

[script]
prove: read_rtlil proof.il
search: read_rtlil plain.il
reach: read_rtlil plain.il
prep -top hold_rule_harness

[files]
proof.il
plain.il
