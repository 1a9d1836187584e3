# -----------------------------------------------------------------------------
# post_global_route.tcl: partition hook after global routing
# -----------------------------------------------------------------------------

# ---- slew repair on the routes ----
# The timing repair's last buffers and the hold buffers come after the
# stage's design repair. Nets from the west logic to the SRAM pins in the
# channels are routed around the macros, and 45 of these drivers broke the
# slew limit at global routing. The design repair runs once more on the
# routes, then setup and hold again, since it resizes hold buffers too
# (hold fell to -36 ps without). A second round of both broke setup by
# 68 ps and still left a hold buffer at the far end of a long net.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
