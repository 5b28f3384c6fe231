# Jird-MVRE functional mode
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set core_period 943.0
set ring_period 10000.0

# core_clk

create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring_clk

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock slew
# The specification gives 60 ps at every clock pin at TT. The tree is built to meet it at SS, so the limit stands at every corner.
set_max_transition -clock_path 60 [all_clocks]

# Test controls
# Hold scan off in functional mode. The flow sets JIRD_TEST_FREE to leave both free, so that shift paths get hold repair.
if {![info exists ::env(JIRD_TEST_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # scan_en also reaches the ring node's scan flops. The flow leaves that path to sign-off, which times it in shift mode against both shift clocks.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry 10% each way.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Core interfaces
set core_edge [at_mean_arrival core_clk]
set core_budget [expr {0.4 * $core_period}]

# Hypotheses
set_input_delay {*}$core_edge -max 380 [get_ports {hyp_valid hyp_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {hyp_valid hyp_data*}]
set_output_delay {*}$core_edge -max $core_budget [get_ports hyp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hyp_ready]

# CU requests
set_input_delay {*}$core_edge -max 330 [get_ports {cu_valid cu_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {cu_valid cu_data*}]
set_output_delay {*}$core_edge -max $core_budget [get_ports cu_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cu_ready]

# Rate records
set_output_delay {*}$core_edge -max 470 [get_ports {rate_valid rate_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {rate_valid rate_data*}]
set_input_delay {*}$core_edge -max $core_budget [get_ports rate_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rate_ready]

# Candidates
set_output_delay {*}$core_edge -max 430 [get_ports {cand_valid cand_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {cand_valid cand_data*}]
set_input_delay {*}$core_edge -max $core_budget [get_ports cand_ready]
set_input_delay {*}$core_edge -min 0 [get_ports cand_ready]

# Motion write-back
set_input_delay {*}$core_edge -max 500 [get_ports {wb_valid wb_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {wb_valid wb_data*}]
set_output_delay {*}$core_edge -max $core_budget [get_ports wb_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wb_ready]

# Collocated fetch
set_input_delay {*}$core_edge -max 400 [get_ports {col_valid col_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {col_valid col_data*}]
set_output_delay {*}$core_edge -max $core_budget [get_ports col_ready]
set_output_delay {*}$core_edge -min 0 [get_ports col_ready]

# Scan chains on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $core_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $core_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Ring interfaces
set ring_edge [at_mean_arrival ring_clk]

# Register ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data* ring_in_ready}]

# Scan chain on ring_clk
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted asynchronously and reach only the clear pins of their synchronizers, so they get a bound of one period of their own clock and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings
# The ring node and the core meet through a four-phase handshake whose request and acknowledge pass two-stage synchronizers, and whose data is held until the synchronized request is seen. Bound every path between the clocks to one core period, which keeps the data ahead of the synchronized request, and drop the hold check, which has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
