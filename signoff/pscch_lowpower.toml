# Kintampo-PSCCH release 1.3: power recovered at 850 MHz, a new layout of the 1.1 function in the 1.0 outline
# with the 1.0 constraints, grid and feed points
include = ["signoff/pscch_lowpower.limits.toml", "signoff/pscch_common.toml"]

# The released sources with eco/eco1/, grade/1ghz/ and lowpower/ applied, as make copies them
design = "build/lowpower/src/design.json"

[files]
synth = "build/lowpower/synth/pscch_top.v"
def = "build/lowpower/flow/results/asap7/pscch/leakage/6_final.def"
gds = "build/lowpower/flow/results/asap7/pscch/leakage/6_final.gds"

# Pins, pin order and outline against release 1.0's final layout, which make rebuilds from the released
# sources, so that the top can place either release in the same spot
[frozen]
start = "build/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Record bits that the format leaves zero
[[allow]]
what = "constant_output"
names = ["sci_data[85]", "sci_data[86]", "sci_data[87]", "sci_data[88]", "sci_data[89]", "sci_data[90]", "sci_data[91]", "sci_data[92]", "sci_data[93]", "sci_data[94]", "sci_data[95]"]
reason = "bits 95:85 of an SCI record are always zero, so the queue of releases 1.2 and 1.3 stores bits 84:0 only and drives these from a constant"

# Hand-off views of release 1.3 committed in views/lowpower/, made by `make views`
[[rebuilt]]
committed = "views/lowpower/pscch_top.lef"
built = "build/views_lowpower/pscch_top.lef"

[[rebuilt]]
committed = "views/lowpower/pscch_top_*.lib"
built = "build/views_lowpower/pscch_top_*.lib"

[[rebuilt]]
committed = "views/lowpower/pscch_*.txt"
built = "build/views_lowpower/pscch_*.txt"
