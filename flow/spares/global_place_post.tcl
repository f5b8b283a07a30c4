# After global placement: the spare groups, then the scan chains over functional and spare flops alike

source $::env(SPARES_LAYOUT_DIR)/spare_cells.tcl
source $::env(LAYOUT_DIR)/scan_stitch.tcl
