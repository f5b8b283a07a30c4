# Kintampo-PSCCH layout settings of release 1.6, release 1.5's function with its faults mended
# Release 1.4's settings and spare step, with the fine spare sites kept at a third of the mean density.

FIXES_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FIXES_LAYOUT_DIR)/../spares/config.mk

# The control units of 1.6 hold more cells than 1.4's (the beat stamps' lap counts, the register port's replay,
# the intake's re-decode), and at a quarter of the mean nine fine squares qualified where 1.4 had five. The 72
# groups then took 2.05% of the functional cell area at placement, above the 2.0% budget. At a third of the
# mean only the densest squares keep a fine group, and the lattice alone still meets the 25 um cover.
export SPARE_FINE_SHARE = 0.33
