# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# The clock muxes pass the scan clock to every tree.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take their scan input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {core_clk tapa_clk tapb_clk ring_clk}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# TEST PADS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs at rest while the chains shift,
# with the resets released.
set_case_analysis 1 [get_ports {core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}]
set_case_analysis 0 [get_ports {tapa_valid tapa_desc[*] tapb_valid tapb_desc[*] evt_tready ring_in_data[*] ring_in_frame}]
# Nothing samples the functional outputs during shift, so they are bounded by
# one scan period and have no hold check.
set functional_outputs [get_ports {tapa_ready tapb_ready evt_tvalid evt_tdata[*] ring_out_data[*] ring_out_frame}]
set_max_delay -ignore_clock_latency 10000 -to $functional_outputs
set_false_path -hold -to $functional_outputs
