# times in ps, loads in fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# test_mode low selects clk at the root mux and lets the macros' chip enables through
set_case_analysis 0 [get_ports test_mode]
# scan_en low gives every scan flop its functional data and every clock gate its own enable
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan inputs that scan_en low leaves unselected, so its
# value is free here and it is timed in the shift mode alone
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays carry 10% each way
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival. Sign-off and every
# session of one corner take it as a number. OpenSTA can't give an input delay
# by corner, so a session with both corners loaded counts from the register
# nearest the mean (-reference_pin) instead. Its clock path is then derated
# late and early with no reconvergence credit, which is the stricter reading.
source /opt/signoff/sdc.tcl
if {[sta::multi_scene]} {
  set outside [at_mean_arrival clk]
  set mean 0
} else {
  set outside [list -clock clk]
  set mean [mean_clock_arrival clk]
}

# header interface
set header_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$outside -max [expr {380 + $mean}] $header_in
set_input_delay {*}$outside -min [expr {0 + $mean}] $header_in
set_output_delay {*}$outside -max [expr {380 - $mean}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min [expr {0 - $mean}] [get_ports s_axis_tready]

# decision interface
set decision_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$outside -max [expr {470 - $mean}] $decision_out
set_output_delay {*}$outside -min [expr {0 - $mean}] $decision_out
set_input_delay {*}$outside -max [expr {470 + $mean}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min [expr {0 + $mean}] [get_ports m_axis_tready]

# reset
# rst_n has no clock outside and feeds only the first synchroniser stage, so its
# wire to that stage is held within one period and its hold check is dropped
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

