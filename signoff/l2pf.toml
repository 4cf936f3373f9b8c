include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
