# ibc_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan shift is off in functional mode, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The line memories have only a typical view, so their delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Commands, residuals and prefetch items (north). A ready is read by the same upstream
# logic that drives the data, so it gets the data's budget.
set_input_delay {*}$outside -max 425 [get_ports {cmd_valid cmd_data[*] res_valid[*] res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] res_valid[*] res_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports {cmd_ready[*] res_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready[*] res_ready[*]}]
set_input_delay {*}$outside -max 470 [get_ports {pf_valid pf_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports {pf_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pf_ready[*]}]

# Samples and flag records (south), with their readies alike
set_output_delay {*}$outside -max 375 [get_ports {smp_valid[*] smp_data[*] smp_tag[*] flg_valid flg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {smp_valid[*] smp_data[*] smp_tag[*] flg_valid flg_data[*]}]
set_input_delay {*}$outside -max 375 [get_ports {smp_ready[*] flg_ready}]
set_input_delay {*}$outside -min 0 [get_ports {smp_ready[*] flg_ready}]

# Scan ports are idle tester pins in functional mode, so the tester's side takes 100 ps.
# Chain 63 holds the AHB front end, so its two ports count from the AHB clock; every other
# chain's ports and the enable count from the core clock.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain <= 64} {incr chain} {
  if {$chain == 63} continue
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 100 [get_ports [concat scan_en $scan_inputs]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_inputs]]
set_output_delay {*}$outside -max 100 [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[63]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[63]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[63]}]

# AHB-Lite subordinate (west)
set_input_delay {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Both resets are asserted asynchronously and reach only their reset synchronizers, so
# they are bounded to one period of their own clock and have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# AHB requests cross to the core over a four-phase handshake. The request fields are held
# until the synchronized request has been seen two core cycles later, so one core period
# bounds them.
set_max_delay -ignore_clock_latency 943 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Read data, the acknowledge and the synchronized core reset cross back the same way and
# are held for at least two AHB cycles, so one AHB period bounds them.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
