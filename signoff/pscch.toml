# Kintampo-PSCCH sign-off, as implemented
include = ["signoff/pscch.limits.toml", "signoff/pscch_common.toml"]
design = "design.json"

# The layout read: base (routed), eco, or leakage (the final one)
[vars]
variant = "leakage"

[files]
synth = "build/synth/pscch_top.v"
def = "build/flow/results/asap7/pscch/$variant/6_final.def"
gds = "build/flow/results/asap7/pscch/$variant/6_final.gds"

# Hand-off views committed in views/, made by `make views` from the final layout
[[rebuilt]]
committed = "views/pscch_top.lef"
built = "build/views/pscch_top.lef"

[[rebuilt]]
committed = "views/pscch_top_*.lib"
built = "build/views/pscch_top_*.lib"

[[rebuilt]]
committed = "views/pscch_*.txt"
built = "build/views/pscch_*.txt"
