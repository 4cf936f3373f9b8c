include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
name = "l2pf"

[vars]
base = "build/base/source/build/flow"

[frozen]
start = "$base/final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = []
reason = "release 1.5's routed layout with the functional ECO of the counter request toggle"
