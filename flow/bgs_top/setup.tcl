# Top level parameters

source $::env(PROJECT_DIR)/flow/lib/pins.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

set ::channels {0 1 2 3}

# Partitions in a row along the south edge. Offsets of whole sites and whole M5 tracks
# (multiples of 0.432 um) keep the partitions' pins on the top's tracks. Mirroring moves a
# partition's tracks by half a pitch, so the mirrored copies stand 0.216 um further east.
set ::partition_margin 6.912
set ::partition_channel 11.664
set ::partition_south 4.32
set ::mirror_shift 0.216

# SRAMs. Halos of 2 um keep rows, and with them cells, away from every macro.
set ::macro_halo 2.0
# Gaps between the SRAMs of each channel's output-buffer row, channel 0 to 3. Every pin of
# an output buffer lies on one 28 um edge, and each gap takes the pins of one SRAM. The
# outer channels' buffers are furthest from the drain and the result port field, so their
# nets carry repair buffers: T8 and T11 routed in detail for over 40 passes on shorts in
# those gaps at 2 um. The inner rows end at the activation banks and keep 2 um.
set ::obuf_gaps {10.0 2.0 2.0 10.0}
# M7 strap pairs of the grid (pdn.tcl): the first pair's west edge, its width and the pitch,
# read from T12's routed grid. Each command-queue SRAM is moved, away from its row, until a
# whole pair with this margin crosses it.
set ::strap_pairs {1.728 1.216 10.8}
set ::strap_margin 0.3
set ::bank_channel 8.0
set ::bank_column 20.0

# Pins, all on M5
set ::pin_layer M5
set ::pin_width 0.024
set ::pin_depth 0.192

# North edge fields, in microns either side of the die's middle: AXI and the top's own scan
# chains to the west, the activation stream above the banks, the result stream to the east
set ::north_fields {
  {axi_* cfg_clk_out scan_in* scan_out*}                 -225 -160
  {act_*}                                                 -55  -4
  {core_clk rst_n cfg_rst_n scan_clk scan_mode scan_en}    -3   3
  {res_*}                                                  60 140
}

# Each channel's scan ports stand above its partition's scan pins, at least this far from a field
set ::scan_clearance 5.0
set ::scan_pitch 0.864

# Scan chains of the top's own logic
set ::scan_inputs {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set ::scan_outputs {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
