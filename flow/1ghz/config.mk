# Kintampo-PSCCH layout settings of the 1 GHz grade
# Release 1.0's settings, with the grade's constraints, the 1.0 outline and the grade's power grid.

GRADE_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_LAYOUT_DIR)/../config.mk
export GRADE_LAYOUT_DIR

# Constraints at 1,000 ps
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/1ghz/pscch_flow.sdc

# Floorplan: the outline of release 1.0, so that the top can take either grade in the same place.
# The starting utilization is reported against it instead of sizing it.
export PRE_FLOORPLAN_TCL = $(GRADE_LAYOUT_DIR)/floorplan.tcl
export GRADE_CORE_SIZE_UM = 227.664 151.200

# Power grid: 1.0's, then a VDD strap along the east edge under the modem's edge bumps, and M8 bars
# on the VDD pins of the path banks and the survivor memory with cuts to the VDD straps above
export POST_PDN_TCL = $(GRADE_LAYOUT_DIR)/post_pdn.tcl
