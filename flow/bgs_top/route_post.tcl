# Top level repair after global routing

# Repair slew and load on the routed estimate. Timing is repaired at the tree, one corner a
# session, since a session with both corners mistimes the divided and forwarded clocks.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
