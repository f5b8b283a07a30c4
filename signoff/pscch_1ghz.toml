# Kintampo-PSCCH release 1.2: the 1 GHz grade, a new layout of the 1.1 function in the 1.0 outline
include = ["signoff/pscch_1ghz.limits.toml", "signoff/pscch_1ghz_common.toml"]

# The released sources with eco/eco1/ and grade/1ghz/ applied, as make copies them
design = "build/1ghz/src/design.json"

[files]
synth = "build/1ghz/synth/pscch_top.v"
def = "build/1ghz/flow/results/asap7/pscch/leakage/6_final.def"
gds = "build/1ghz/flow/results/asap7/pscch/leakage/6_final.gds"

# Pins, pin order and outline against release 1.0's final layout, which make rebuilds from the released
# sources, so that the top can place either grade in the same spot
[frozen]
start = "build/flow/results/asap7/pscch/leakage/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Hand-off views of release 1.2 committed in views/1ghz/, made by `make views`
[[rebuilt]]
committed = "views/1ghz/pscch_top.lef"
built = "build/views_1ghz/pscch_top.lef"

[[rebuilt]]
committed = "views/1ghz/pscch_top_*.lib"
built = "build/views_1ghz/pscch_top_*.lib"

[[rebuilt]]
committed = "views/1ghz/pscch_*.txt"
built = "build/views_1ghz/pscch_*.txt"
