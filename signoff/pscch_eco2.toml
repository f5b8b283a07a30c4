# Kintampo-PSCCH release 1.5: release 1.4 with a metal-only fix, the deadline-missed flag in STATUS[10], made from
# 1.4's spare cells on 1.4's final layout
include = ["signoff/pscch_eco2.limits.toml", "signoff/pscch_common.toml"]

# Release 1.4's sources with eco/eco2/ applied, as make copies them
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/pscch_top.v"
def = "build/spares/flow/results/asap7/pscch/eco2/6_final.def"
gds = "build/spares/flow/results/asap7/pscch/eco2/6_final.gds"

# The fix against release 1.4's final layout, which make rebuilds: the same cells in the same places, the same
# pins, pin order and outline, and the grid's layers above M7 untouched
[frozen]
start = "build/spares/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The fix's own bounds, derived in doc/plan.rst (Release 1.5)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the fix's edits touch: 57 new nets (56 gates, one branch buffer), the 45 nets that the gates
# read (42 register outputs, the cut read-data net, the two spare flops' QN) and at most two tie nets in each of
# at most 12 groups; the router may rip up no neighbour
[[goal]]
figure = "nets_rerouted"
max = 126

# No margin given away against release 1.4 (runs/signoff.csv)
[[goal]]
figure = "setup_slack_ns"
min = 0.034156

[[goal]]
figure = "hold_slack_ns"
min = 0.017924

# Record bits that the format leaves zero
[[allow]]
what = "constant_output"
names = ["sci_data[85]", "sci_data[86]", "sci_data[87]", "sci_data[88]", "sci_data[89]", "sci_data[90]", "sci_data[91]", "sci_data[92]", "sci_data[93]", "sci_data[94]", "sci_data[95]"]
reason = "bits 95:85 of an SCI record are always zero, so the queue of releases 1.2 to 1.5 stores bits 84:0 only and drives these from a constant"

# Hand-off views of release 1.5 committed in views/eco2/, made by `make views`
[[rebuilt]]
committed = "views/eco2/pscch_top.lef"
built = "build/views_eco2/pscch_top.lef"

[[rebuilt]]
committed = "views/eco2/pscch_top_*.lib"
built = "build/views_eco2/pscch_top_*.lib"

[[rebuilt]]
committed = "views/eco2/pscch_*.txt"
built = "build/views_eco2/pscch_*.txt"
