# Kintampo-PSCCH layout settings of release 1.6, release 1.5's function with its faults mended
# Release 1.4's settings and spare step, with the fine spare sites kept at a third of the mean density.

FIXES_LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FIXES_LAYOUT_DIR)/../spares/config.mk

# The control units of 1.6 hold more cells than 1.4's (the beat stamps' lap counts, the register port's replay,
# the intake's re-decode), and at a quarter of the mean nine fine squares qualified where 1.4 had five. The 72
# groups then took 2.05% of the functional cell area at placement, above the 2.0% budget. At a third of the
# mean only the densest squares keep a fine group, and the lattice alone still meets the 25 um cover.
export SPARE_FINE_SHARE = 0.33

# With 1.4's settings the tree builder aimed 1.6's leaves at a slew of 37.5 ps, where 1.4's aimed at 33.1 ps
# from the same libraries. The slower leaves came later, and hold repair after routing padded the difference
# until the final layout sat over the plan's utilization window. We give the tree 1.4's aim.
export CTS_ARGS = -max_skew 40 -apply_ndr none -max_slew 33.1
