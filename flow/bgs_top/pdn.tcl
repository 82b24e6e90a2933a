# Top level power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps over the top's own rows, and M7 straps across the
# whole die, partitions included. The M5 offset puts a strap pair in each 4.9 um strip
# between the outer partitions' halos and the die edge, whose rows have no other feed. The
# M6 to M7 vias need a wider cut pitch than the default to keep their spacing.
# The M7 pitch is 10.8 um, and the floorplan moves each command-queue SRAM under a pair.
# At 10.8 um no pair crossed u_cmdq0, whose supply then came 2.4 um sideways on M6, and its
# drop was 1.71% against the top's 1.5% share (run T12). At 5.4 um, T16 and T17 stalled in
# detailed routing on M6 over the SRAMs at the die's ends, but T18 stalled there at 10.8 um
# too, so the pitch was not the cause. 10.8 um leaves M7 twice the signal room.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions: their M6 supply pins under the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bgs_channel
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 straps. The core grid's
# 5.4 um pitch left each 6.08 um wide command-queue SRAM under one strap pair, and its
# drop reached 3.46% (run T8). At 1.08 um the narrowest SRAM has six pairs.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
