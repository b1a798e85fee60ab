# times in ps, loads in fF

# scan clock, capture cycles
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan capture mode
# test_mode high selects scan_clk at the root mux, bypasses the reset
# synchroniser and holds the macros' chip enables off
set_case_analysis 1 [get_ports test_mode]
# scan_en low gives every scan flop its functional data and every clock gate its own enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way, and
# their setup and hold checks 10% more (50 ps in the views, 55 ps here).
# OpenSTA applies the late check derate to setup and the early one to hold.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival, as in the functional mode
source /opt/signoff/sdc.tcl
if {[sta::multi_scene]} {
  set outside [at_mean_arrival scan_clk]
  set mean 0
} else {
  set outside [list -clock scan_clk]
  set mean [mean_clock_arrival scan_clk]
}

# every port against the tester
# scan_in keeps its budget and no case analysis, because the scan flops'
# SI setup and hold checks do not depend on SE
set tester_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid m_axis_tready scan_in[*]}]
set_input_delay {*}$outside -max [expr {3000 + $mean}] $tester_in
set_input_delay {*}$outside -min [expr {0 + $mean}] $tester_in
set tester_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid scan_out[*]}]
set_output_delay {*}$outside -max [expr {3000 - $mean}] $tester_out
set_output_delay {*}$outside -min [expr {0 - $mean}] $tester_out
