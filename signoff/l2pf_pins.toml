include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
name = "l2pf"

[vars]
release = "build/release"

# the cluster's integration takes the block at release 1.6's outline and pins, so a full build of a later
# revision is compared with release 1.8's final layout (make LAYOUT=eco final), which keeps them
[frozen]
start = "$release/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "a rebuild from synthesis keeps the outline, the pins and their order of release 1.6, so that the cluster's floorplan and routing to the block do not move"
