include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
name = "l2pf"

# release 1.9 is release 1.8's routed layout with the metal-only fix of flow/eco/status_core_reset.tcl
# the used spare keeps its cell and place, so nothing that keep compares changes for it and no except is listed
[frozen]
start = "$flow/metal_apb_ready_reset.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "STATUS.config_busy reads 1 whenever STATUS.core_reset does: a spare AND2 of the APB control cluster takes the QNs of send_pending and core_in_reset and drives the read data AO21 input that took send_pending's QN alone; the four changed nets are routed again on M2 and M3 alone, whose vias also draw on M1, and the old wire of core_in_reset's QN loses M4 and V3 shapes, so those seven layers change against release 1.8 and the six above are held"
