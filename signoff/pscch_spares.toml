# Kintampo-PSCCH release 1.4: release 1.3 with groups of spare cells for metal-only fixes, in the 1.0 outline with
# the 1.0 pins, pin order and grid
include = ["signoff/pscch_spares.limits.toml", "signoff/pscch_common.toml"]

# Release 1.3's sources, as make copies them: the layout alone differs
design = "build/lowpower/src/design.json"

[files]
synth = "build/lowpower/synth/pscch_top.v"
def = "build/spares/flow/results/asap7/pscch/leakage/6_final.def"
gds = "build/spares/flow/results/asap7/pscch/leakage/6_final.gds"

# Pins, pin order and outline against release 1.0's final layout, which make rebuilds from the released
# sources, so that the top can place either release in the same spot
[frozen]
start = "build/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Record bits that the format leaves zero
[[allow]]
what = "constant_output"
names = ["sci_data[85]", "sci_data[86]", "sci_data[87]", "sci_data[88]", "sci_data[89]", "sci_data[90]", "sci_data[91]", "sci_data[92]", "sci_data[93]", "sci_data[94]", "sci_data[95]"]
reason = "bits 95:85 of an SCI record are always zero, so the queue of releases 1.2 to 1.4 stores bits 84:0 only and drives these from a constant"

# Hand-off views of release 1.4 committed in views/spares/, made by `make views`
[[rebuilt]]
committed = "views/spares/pscch_top.lef"
built = "build/views_spares/pscch_top.lef"

[[rebuilt]]
committed = "views/spares/pscch_top_*.lib"
built = "build/views_spares/pscch_top_*.lib"

[[rebuilt]]
committed = "views/spares/pscch_*.txt"
built = "build/views_spares/pscch_*.txt"
