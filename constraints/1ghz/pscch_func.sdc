# Kintampo-PSCCH 1 GHz grade, functional mode, times in ps and loads in fF

source constraints/1ghz/clocks_func.tcl

# scan_en only shifts the chains and opens the unit clock gates, so we hold it low in this mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/1ghz/ports_func.tcl
