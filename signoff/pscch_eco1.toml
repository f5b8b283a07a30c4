# Kintampo-PSCCH release 1.1: ECO 1, the end-of-slot flag, on the released layout
include = ["signoff/pscch_eco1.limits.toml", "signoff/pscch_common.toml"]

# The released sources with eco/eco1/ applied, as make copies them
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/pscch_top.v"
def = "build/flow/results/asap7/pscch/eco1/6_final.def"
gds = "build/flow/results/asap7/pscch/eco1/6_final.gds"

# The ECO against release 1.0's final layout (the leakage variant), which make rebuilds from the
# released sources. It only adds cells and rewires, so nothing needs an exception.
[frozen]
start = "build/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own bounds, derived in doc/plan.rst (ECO 1)
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# No margin given away against release 1.0 (runs/signoff.csv)
[[goal]]
figure = "setup_slack_ns"
min = 0.031261

[[goal]]
figure = "hold_slack_ns"
min = 0.018526

# Hand-off views of release 1.1 committed in views/eco1/, made by `make views`
[[rebuilt]]
committed = "views/eco1/pscch_top.lef"
built = "build/views_eco1/pscch_top.lef"

[[rebuilt]]
committed = "views/eco1/pscch_top_*.lib"
built = "build/views_eco1/pscch_top_*.lib"

[[rebuilt]]
committed = "views/eco1/pscch_*.txt"
built = "build/views_eco1/pscch_*.txt"
