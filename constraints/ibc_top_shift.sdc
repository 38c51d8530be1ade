# ibc_top, scan shift mode (ps, fF)

# Scan clocks on the two clock ports
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
create_clock -name scan_hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks scan_hclk]
set_clock_uncertainty -hold 8 [get_clocks scan_hclk]

# Scan shift is on, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]
set fabric [at_mean_arrival scan_hclk]

# Scan ports (west), 3000 ps on the tester's side. Chain 63 holds the AHB front end and
# shifts on scan_hclk, every other chain on scan_clk.
# Chain 63 holds the AHB front end, so its two ports count from the AHB clock; every other
# chain's ports and the enable count from the core clock.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain <= 64} {incr chain} {
  if {$chain == 63} continue
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 3000 [get_ports [concat scan_en $scan_inputs]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_inputs]]
set_output_delay {*}$outside -max 3000 [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[63]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[63]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[63]}]

# Functional ports keep their functional budgets.
set_input_delay {*}$outside -max 425 [get_ports {cmd_valid cmd_data[*] res_valid[*] res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] res_valid[*] res_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports {cmd_ready[*] res_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready[*] res_ready[*]}]
set_input_delay {*}$outside -max 470 [get_ports {pf_valid pf_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pf_valid pf_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports {pf_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pf_ready[*]}]

set_output_delay {*}$outside -max 375 [get_ports {smp_valid[*] smp_data[*] smp_tag[*] flg_valid flg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {smp_valid[*] smp_data[*] smp_tag[*] flg_valid flg_data[*]}]
set_input_delay {*}$outside -max 375 [get_ports {smp_ready[*] flg_ready}]
set_input_delay {*}$outside -min 0 [get_ports {smp_ready[*] flg_ready}]

set_input_delay {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Both resets are asserted asynchronously and reach only their reset synchronizers, so
# they are bounded to one scan period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Both scan clocks come from one tester clock, but no chain crosses between them, and
# the functional crossings carry no shift data because every flop takes its scan input.
# They keep a bound of one scan period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_hclk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_hclk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks scan_hclk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_hclk]
