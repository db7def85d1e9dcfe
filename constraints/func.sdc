# CLOCKS
# The level gives the core clock's period in ps.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tapa_clk -period 1111 [get_ports tapa_clk]
create_clock -name tapb_clk -period 1111 [get_ports tapb_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {tapa_clk tapb_clk}]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The clock muxes pass each functional clock to its own tree.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional mode.
set_case_analysis 0 [get_ports scan_clk]
# The tester holds the scan inputs at 0 in functional mode. They have a
# budget only in shift, on scan_clk.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] functional.sdc]

# SCAN DATA
# Scan flops and lockup latches are added in the layout flow, so their data
# pins are found by the scan flops' library pin SI and by the latches' names.
# The synthesized netlist has neither.
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
foreach clock {core_clk tapa_clk tapb_clk ring_clk} {
  set registers [all_registers -clock $clock -cells]
  set scan_data [concat $lockup_inputs \
    [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SI"]]
  if {[llength $scan_data] > 0} {
    # scan_en is held at 0, so every scan flop loads D and nothing on a chain
    # reaches a register in this mode. The equivalence checks hold scan_en at
    # 0 and prove the netlist equal to the RTL. Paths from other clocks keep
    # the bounds of their crossings.
    set_false_path -from [get_clocks $clock] -to $scan_data
  }
}

set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  # A chain passes to another clock tree behind each lockup latch. Its next
  # SI pin loads nothing in this mode either, but the path crosses clocks, so
  # it is bounded by the shortest functional period, without hold.
  set_max_delay -ignore_clock_latency $core_period -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
