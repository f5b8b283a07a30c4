# Kintampo-PSCCH scan shift mode, times in ps and loads in fF
# Clocks
# The tester drives both clocks at 100 MHz from one source, so we time clk_core and clk_cfg together here. The chain that runs into the clk_cfg flops passes a lockup latch.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_cfg}]

# Test mode
# scan_en is left free here, so the scan-enable tree is timed from the port to every scan flop
# and to the test enable of every clock gate. On the tester it changes between shift and capture
# within one shift cycle, so the 40% input budget below applies to it like to scan_in. With
# scan_en free this mode also times the capture paths through the flops' functional inputs at
# the shift clock, including the transfers between clk_core and clk_cfg, which the tester
# clocks from one source. Setup holds because the shift period is over eight functional
# periods. The hold paths are those closed in func on the same trees, and the two trees
# arrive within about 10 ps of each other.
# The tester keeps the core reset released while it shifts.
set_case_analysis 1 [get_ports rst_core_n]
# The register-port reset is released as well.
set_case_analysis 1 [get_ports rst_cfg_n]

source constraints/environment.tcl

# Loads, at least 5 fF on every port in this mode
set_load 5 [get_ports {s_axis_tready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {sci_valid sci_data[*]}]

# Port budgets, 40% of the shift period everywhere
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 4000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Sample stream, SCI records and resets
set core_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tuser[*] sci_ready rst_core_n rst_cfg_n}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready sci_valid sci_data[*]}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 4000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]
