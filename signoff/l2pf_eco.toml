include = ["signoff/l2pf.limits.toml", "signoff/l2pf_implementation.toml"]
name = "l2pf"

[vars]
base = "build/base/source/build/flow"

# release 1.6 is release 1.5's routed layout with the functional ECO of flow/eco/counter_request.tcl
[frozen]
start = "$base/final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    # next state now from eco_count_flip_gate, eco_count_toggle_gate and eco_count_request_gate
    "u_apb_regs.count_request",
    # the OA211 and the OA21 that those three cells replace
    "_93719_",
    "_93720_",
]
reason = "the counter request toggle keeps its value through an APB reset alone: the register's next-state logic is replaced by the ECO's three cells, and the two gates that computed it are removed"
