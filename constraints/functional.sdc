# TAP A
set outside [at_mean_arrival tapa_clk]
set_input_delay {*}$outside -max 500 [get_ports {tapa_valid tapa_desc[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tapa_valid tapa_desc[*]}]
set_output_delay {*}$outside -max 500 [get_ports tapa_ready]
set_output_delay {*}$outside -min 0 [get_ports tapa_ready]

# TAP B
set outside [at_mean_arrival tapb_clk]
set_input_delay {*}$outside -max 500 [get_ports {tapb_valid tapb_desc[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tapb_valid tapb_desc[*]}]
set_output_delay {*}$outside -max 500 [get_ports tapb_ready]
set_output_delay {*}$outside -min 0 [get_ports tapb_ready]

# EVENTS
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 320 [get_ports evt_tready]
set_input_delay {*}$outside -min 0 [get_ports evt_tready]
set_output_delay {*}$outside -max 355 [get_ports {evt_tvalid evt_tdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_tvalid evt_tdata[*]}]

# RING
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 1600 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$outside -max 1600 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# SYNCHRONIZERS
proc first_stages {clock} {
  set stages {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match {*.stage\[0\]*} [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  return $stages
}

set core_stages [first_stages core_clk]
set tapa_stages [first_stages tapa_clk]
set tapb_stages [first_stages tapb_clk]
set ring_stages [first_stages ring_clk]

# Gray pointers and request toggles may take up to one period of the
# receiving clock, since the synchronizer resolves the sampling edge. A write
# pointer moves at most once a tap period and a read pointer every other core
# cycle, both longer than the bound, so a sample never mixes two codes.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {tapa_clk tapb_clk ring_clk}] -to $core_stages
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to $tapa_stages
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to $tapb_stages
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to $ring_stages
# The sampling edge is asynchronous to the launch, so no hold relation exists.
set_false_path -hold -from [get_clocks {tapa_clk tapb_clk ring_clk}] -to $core_stages
set_false_path -hold -from [get_clocks core_clk] -to [concat $tapa_stages $tapb_stages $ring_stages]

# HELD WORDS
# The FIFO entries cross inside the register files, whose views have no arc
# from the write clock to the read data, so they need no exception here.

# The ring's request word stands still from before its toggle flips until the
# next request, and the core loads it only once the toggle has passed three
# stages, so the word needs no hold and one core period at most.
set held_request [get_cells {*.request_opcode[*]* *.request_payload[*]*}]
set_max_delay -ignore_clock_latency $core_period -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]
# The core's response word stands still until the next request, and the ring
# side loads it only after its toggle has passed two stages.
set held_response [get_cells {*.response_data[*]*}]
set_max_delay -ignore_clock_latency 4000 -from $held_response -to [get_clocks ring_clk]
set_false_path -hold -from $held_response -to [get_clocks ring_clk]

# RESETS
# The raw resets are asynchronous and reach only reset synchronizers, which
# sample them within one period of their own clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}] -to $core_stages
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n tapa_rst_n}] -to $tapa_stages
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n tapb_rst_n}] -to $tapb_stages
set_max_delay -ignore_clock_latency 4000 -from [get_ports {core_rst_n ring_rst_n}] -to $ring_stages
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n tapa_rst_n tapb_rst_n ring_rst_n}]
