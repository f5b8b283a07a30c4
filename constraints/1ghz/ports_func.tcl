# Port budgets and crossings of the 1 GHz grade in functional mode
# The interface budgets stay those of 850 MHz, because the neighbours' own delays and the wires
# across the modem do not shrink with the clock. Test and reset ports take 40% of the 1,000 ps period.

# Loads by interface
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {sci_valid sci_data[*]}]
set_load 5 [get_ports {cfg_ack cfg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Sample stream from the FFT
set stream_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 470 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# SCI records to the scheduler
set_input_delay {*}$core_clock -max 590 [get_ports sci_ready]
set_input_delay {*}$core_clock -min 0 [get_ports sci_ready]
set_output_delay {*}$core_clock -max 590 [get_ports {sci_valid sci_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {sci_valid sci_data[*]}]

# Register port on clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 2000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Test ports, 40% of the core period
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 400 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Reset inputs, 40% of the core period
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_input_delay {*}$core_clock -max 400 $reset_inputs
set_input_delay {*}$core_clock -min 0 $reset_inputs

# Both resets are asynchronous and reach only the clear pins of the reset synchronizers, which release them on their own clock. We bound the assertion path to one core period instead of timing it against either clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The synchronizers absorb any early arrival of a reset edge, so the hold check on these paths is cut.
set_false_path -hold -from $reset_inputs

# clk_cfg and clk_core are asynchronous. Request and acknowledge pass two-flop synchronizers, and the address, data and read data that they qualify are held stable by the handshake, so we bound each path from clk_cfg to clk_core to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The same bound on the way back, for the acknowledge and the read data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold between the asynchronous clocks is meaningless behind the synchronizers, so it is cut from clk_cfg to clk_core.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# And likewise from clk_core to clk_cfg.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
