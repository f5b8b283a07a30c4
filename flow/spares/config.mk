# Kintampo-PSCCH layout settings of release 1.4, release 1.3 with spare cells for metal-only fixes
# Release 1.3's settings, with a spare step in the global placement hook ahead of scan stitching.

SPARES_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARES_LAYOUT_DIR)/../lowpower/config.mk
export SPARES_LAYOUT_DIR

# Spare groups on a 24 um grid over the core, alternate rows offset by half a pitch, and a second set at half
# that pitch where the control units lie: the sequencer, the SCI extractor with its queue, and the
# configuration registers. A fine site is kept where the 12 um square around it holds, from those units alone, at
# least a quarter of the cells that such a square holds at the standard-cell area's mean density. A cell left
# farther than 25 um less a 1.5 um margin for legalization from every group gets a group beside it.
export POST_GLOBAL_PLACE_TCL = $(SPARES_LAYOUT_DIR)/global_place_post.tcl
export SPARE_PITCH_UM = 24
export SPARE_FINE_UNITS = u_sequencer u_extractor u_regs
export SPARE_FINE_SHARE = 0.25
export SPARE_COVER_UM = 25
export SPARE_COVER_MARGIN_UM = 1.5
