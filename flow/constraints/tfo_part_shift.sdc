#------------------------------------------------------------------------------
# tfo_part_shift.sdc
# Partition constraints, scan shift mode
#------------------------------------------------------------------------------

# Times in ps, capacitance in fF.

#==============================================================================
# Clock
#==============================================================================

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

#==============================================================================
# Drivers, loads and derates
#==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

#==============================================================================
# Port budgets
#==============================================================================

# Functional ports keep their functional budgets, which are absolute times.
# Each scan_in comes from a south pin of the top, which takes 2500 ps outside
# the die and up to 500 ps for its own route. Each scan_out feeds the first
# flip-flop of a segment of top flip-flops, whose link is held to the same
# 3000 ps outside the partition.

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

set west_inputs [get_ports {rst_n re_* acc_req acc_users[*]}]
set_input_delay  {*}$core_ref -max 350.0 $west_inputs
set_input_delay  {*}$core_ref -min   0.0 $west_inputs

set readout_outputs [get_ports {acc_valid acc_data[*]}]
set_output_delay {*}$core_ref -max 450.0 $readout_outputs
set_output_delay {*}$core_ref -min   0.0 $readout_outputs

set east_outputs [get_ports {cor_*}]
set_output_delay {*}$core_ref -max 450.0 $east_outputs
set_output_delay {*}$core_ref -min   0.0 $east_outputs

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_ref -max 3000.0 $scan_inputs
set_input_delay  {*}$core_ref -min    0.0 $scan_inputs
set_output_delay {*}$core_ref -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min    0.0 [get_ports {scan_out[*]}]
