# Functional clocks of the 1 GHz grade

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_cfg}]
