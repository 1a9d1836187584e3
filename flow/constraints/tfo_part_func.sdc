#------------------------------------------------------------------------------
# tfo_part_func.sdc
# Partition constraints, functional mode
#------------------------------------------------------------------------------

# Times in ps, capacitance in fF.

#==============================================================================
# Clock
#==============================================================================

set core_period 1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

#==============================================================================
# Mode
#==============================================================================

# Scan shift is off in this mode, so the scan data pins carry no new data.
set_case_analysis 0 [get_ports scan_en]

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

# Every partition port is a register on both sides: the top drives each input
# from a register and takes each output into a register. The outside share is
# the top's part of that register-to-register path, at SS:
#
#   west inputs (re_*, acc_req, acc_users, rst_n)     ps
#     channel repeater register, clock to output       60
#     route along the west edge, one repeater          80
#     clock skew, top register to partition registers 100
#     hold buffers and repair                         110
#     outside                                         350
#
#   outputs (cor_* east, acc_valid and acc_data west)  ps
#     route across the neighbouring partition on M6,
#     about 150 um with three repeaters               180
#     setup of the top's collect register              30
#     clock skew, partition registers to top register 100
#     hold buffers and repair                          40
#     reserve for the narrowed revision                100
#     outside                                         450
#
# Inside, 620 ps are left from an input pin to the input register and 520 ps
# from the output register to its pin, both far more than the port buffer and
# a short wire need. Scan ports are still in this mode and take the output
# budget on both sides.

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

set_input_delay  {*}$core_ref -max 450.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_ref -min   0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max 450.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min   0.0 [get_ports {scan_out[*]}]
