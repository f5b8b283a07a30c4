# Kintampo-PSCCH layout settings of release 1.3, power recovered at 850 MHz
# Release 1.0's settings and grid, with the 1.0 outline and a memory clock step for the memories' own gates.

LOWPOWER_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LOWPOWER_LAYOUT_DIR)/../config.mk
export LOWPOWER_LAYOUT_DIR

# Floorplan: the outline of release 1.0, as for the 1 GHz grade, so that the top takes either release in the
# same place. The starting utilization is reported against it instead of sizing it.
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/1ghz/floorplan.tcl
export GRADE_CORE_SIZE_UM = 227.664 151.200

# Clock tree: each memory clock pin sits behind a gate of its own, so the step before the tree takes the
# gates' clock pins off the tree, and the step after it hangs each gate on the register tree beside its
# memory, ahead of the registers by the gate's own delay, before it goes on as for release 1.0.
export PRE_CTS_TCL = $(LOWPOWER_LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LOWPOWER_LAYOUT_DIR)/cts_post.tcl
