# CLOCKS
# The level gives the core clock's period in ps.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tapa_clk -period 1111 [get_ports tapa_clk]
create_clock -name tapb_clk -period 1111 [get_ports tapb_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {tapa_clk tapb_clk}]
set_clock_uncertainty -setup 120 [get_clocks {ring_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# The root clock muxes pass either scan_clk or the functional clock to each
# tree, never both, so no path runs between the two.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk tapa_clk tapb_clk ring_clk}

# TEST CONTROLS
# scan_mode and scan_en stay free, so that the flow times and repairs the
# shift paths under scan_clk beside the functional paths.

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] functional.sdc]

# TEST PADS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en gets the test pads' budget too, so that its net is buffered and the
# SE pins are timed against scan_clk.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SCAN DATA
# Scan flops and lockup latches are added in the layout flow, so their data
# pins are found by the scan flops' library pin SI and by the latches' names.
# The synthesized netlist has neither.
set scan_data [concat \
  [get_pins -quiet -hierarchical -filter "lib_pin_name == SI" *] \
  [get_pins -quiet scan_lockup_*/D]]
if {[llength $scan_data] > 0} {
  # A functional clock reaches the registers only while scan_mode is 0, and
  # scan_en is then 0 too, so SI is timed under scan_clk alone.
  set_false_path -from [get_clocks {core_clk tapa_clk tapb_clk ring_clk}] -to $scan_data
}
