include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
name = "l2pf"

[vars]
base = "build/base/source/build/flow"

# release 1.8 is release 1.7's routed layout with the metal-only fix of flow/eco/apb_ready_reset.tcl
# the used spare keeps its cell and place, so nothing that keep compares changes for it and no except is listed
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "apb_ready is held low at the port while the synchronized APB reset is asserted: a spare NOR2 of the APB control cluster takes the ready register's QN and the reset synchronizer's last stage and drives the port buffer; the six changed nets are routed again on M2 and M3 alone, whose vias also draw on M1, and the old wires that they lose take M4 and V3 shapes of three of them, so those seven layers change and the six above are held"
