# Kintampo-PSCCH 1 GHz grade, layout flow constraints, times in ps and loads in fF

# Functional timing with scan_en left free, so that placement and repair also see the shift paths and the scan_en tree.
source constraints/1ghz/clocks_func.tcl
source constraints/environment.tcl
source constraints/1ghz/ports_func.tcl
