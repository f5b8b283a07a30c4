# Arrivals at the fix's gates in release 1.4's layout, in ps
create_clock -name clk_core -period 1176
set_input_delay -clock clk_core 150 [all_inputs]
set_output_delay -clock clk_core 100 [all_outputs]
