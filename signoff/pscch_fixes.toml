# Kintampo-PSCCH release 1.6: release 1.5's function with the faults of the register port, the sample stream and
# STATUS mended, laid out from RTL with release 1.4's settings and spare groups, in the 1.0 outline with the 1.0
# pins, pin order and grid
include = ["signoff/pscch_eco2.limits.toml", "signoff/pscch_common.toml"]

# Release 1.5's sources with fixes/ applied, as make copies them
design = "build/fixes/src/design.json"

[files]
synth = "build/fixes/synth/pscch_top.v"
def = "build/fixes/flow/results/asap7/pscch/leakage/6_final.def"
gds = "build/fixes/flow/results/asap7/pscch/leakage/6_final.gds"

# Pins, pin order and outline against release 1.4's final layout (1.0's pins, pin order and outline), which make
# rebuilds, so that the top can place either release in the same spot
[frozen]
start = "build/spares/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Record bits that the format leaves zero
[[allow]]
what = "constant_output"
names = ["sci_data[85]", "sci_data[86]", "sci_data[87]", "sci_data[88]", "sci_data[89]", "sci_data[90]", "sci_data[91]", "sci_data[92]", "sci_data[93]", "sci_data[94]", "sci_data[95]"]
reason = "bits 95:85 of an SCI record are always zero, so the queue of releases 1.2 to 1.6 stores bits 84:0 only and drives these from a constant"

# Hand-off views of release 1.6 committed in views/fixes/, made by `make views`
[[rebuilt]]
committed = "views/fixes/pscch_top.lef"
built = "build/views_fixes/pscch_top.lef"

[[rebuilt]]
committed = "views/fixes/pscch_top_*.lib"
built = "build/views_fixes/pscch_top_*.lib"

[[rebuilt]]
committed = "views/fixes/pscch_*.txt"
built = "build/views_fixes/pscch_*.txt"
