#------------------------------------------------------------------------------
# tfo_top_func.sdc
# Top-level constraints, functional mode
#------------------------------------------------------------------------------

# Times in ps, capacitance in fF.

#==============================================================================
# Clocks
#==============================================================================

set core_period 1000.0
set tim_period  8138.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tim_clk  -period $tim_period  [get_ports tim_clk]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

#==============================================================================
# Mode
#==============================================================================

# Scan shift is off in this mode, so the scan data pins carry no new data and
# the partition clock gates follow their functional enables.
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

# The SRAMs have typical views only, so their delays take 10% both ways.
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

#==============================================================================
# core_clk ports
#==============================================================================

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# West stream
set west_inputs [get_ports {in_valid in_data[*] in_kind[*] in_sop in_eop}]
set_input_delay  {*}$core_ref -max 500.0 $west_inputs
set_input_delay  {*}$core_ref -min   0.0 $west_inputs
set_output_delay {*}$core_ref -max 500.0 [get_ports in_ready]
set_output_delay {*}$core_ref -min   0.0 [get_ports in_ready]

# East stream
set east_outputs [get_ports {out_valid out_data[*] out_sop out_eop}]
set_output_delay {*}$core_ref -max 400.0 $east_outputs
set_output_delay {*}$core_ref -min   0.0 $east_outputs
set_input_delay  {*}$core_ref -max 400.0 [get_ports out_ready]
set_input_delay  {*}$core_ref -min   0.0 [get_ports out_ready]

# North report
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core_ref -max 550.0 $report_outputs
set_output_delay {*}$core_ref -min   0.0 $report_outputs
set_input_delay  {*}$core_ref -max 550.0 [get_ports rpt_ready]
set_input_delay  {*}$core_ref -min   0.0 [get_ports rpt_ready]

# South scan, core_clk chains
# The chains hold still in this mode. Their ports are timed at a quarter of
# the period, as in shift mode, so they need no exception.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 18} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_ref -max 250.0 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_ref -min   0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_ref -max 250.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_ref -min   0.0 [get_ports $core_scan_outputs]

#==============================================================================
# tim_clk ports
#==============================================================================

set tim_ref [at_mean_arrival tim_clk]

# North strobes
set strobes [get_ports {strb_slot strb_symbol}]
set_input_delay  {*}$tim_ref -max 3700.0 $strobes
set_input_delay  {*}$tim_ref -min    0.0 $strobes

# South scan, tim_clk chain, at about a quarter of the period
set_input_delay  {*}$tim_ref -max 2000.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$tim_ref -min    0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$tim_ref -max 2000.0 [get_ports {scan_out[19]}]
set_output_delay {*}$tim_ref -min    0.0 [get_ports {scan_out[19]}]

#==============================================================================
# Asynchronous inputs and crossings
#==============================================================================

# Both reset pins assert asynchronously and are released through their own
# two-flop synchronizers. Bound the path into each synchronizer to one core
# period and drop its hold check, which has no meaning for an asynchronous pin.
# Each pin is referred to its own clock at no delay, so that every input
# has an input delay; the bound below sets the budget.
set_input_delay  {*}$core_ref 0.0 [get_ports rst_core_n]
set_input_delay  {*}$tim_ref  0.0 [get_ports rst_tim_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_tim_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tim_n}]

# tim_clk and core_clk are asynchronous. Only the strobe handshake (request,
# acknowledge and the tim reset state) crosses, each bit into a two-flop
# synchronizer. Bound every crossing to one core period and drop hold.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tim_clk]  -to [get_clocks core_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tim_clk]
set_false_path -hold -from [get_clocks tim_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tim_clk]
