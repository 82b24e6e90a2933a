# A fresh global routing of a top database over the whole die, as the top ECO's hold session
# runs it (flow/bgs_top/eco_hold.tcl, with the top's layer settings), but with congestion
# allowed, so that a database whose global routing would overflow still gives its
# congestion table and report instead of stopping.
#
#   PROBE_ODB=DB PROBE_OUT=PREFIX openroad -no_init -exit -threads N scripts/grt_probe.tcl
#
# Writes PREFIX.rpt (the congestion report); the table is in the log. Nothing is written
# back to the database.

foreach name {PROBE_ODB PROBE_OUT} {
  if {![info exists ::env($name)]} {
    error "grt_probe: $name is not set"
  }
}
read_db $::env(PROBE_ODB)
source [file dirname [info script]]/../flow/bgs_top/layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(PROBE_OUT).rpt
