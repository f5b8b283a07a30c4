# Release 1.0's grid, then the grade's VDD reinforcement for the banks along the east edge

source $::env(LAYOUT_DIR)/post_pdn.tcl
source $::env(GRADE_LAYOUT_DIR)/post_pdn_banks.tcl
