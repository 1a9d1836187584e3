#------------------------------------------------------------------------------
# trunk_routing.tcl
# Router settings for the core_clk trunk's nets
#------------------------------------------------------------------------------

# The trunk keeps to M6 and M7, and the two nets from the H to the partition
# gates are routed to one length.
set_net_routing -layers M6-M7 $::clock_trunk_nets
set_net_routing -match_length 1 $::clock_branch_nets
