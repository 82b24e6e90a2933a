# A fresh global routing of a top database with the top's layer settings
# (flow/bgs_top/layers.tcl), as the top ECO's hold session runs it (flow/bgs_top/eco_hold.tcl),
# but with congestion allowed, so that a database whose global routing would overflow still
# gives its congestion table and report instead of stopping. The global router routes only
# the nets without wires and takes the wires of the others as blockages: on a database before
# detailed routing it routes every net, on a routed one none (C19's 5_route.odb), and in the
# ECO only the nets whose wires the ECO destroyed.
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
