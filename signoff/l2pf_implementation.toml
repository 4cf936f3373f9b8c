design = "design.json"
# the routed block has 55,000 cells and 13 macros, and the stock time-outs are set for smaller ones
patience = 4

[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth/l2pf.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# power from the sustained training run, in the functional mode
[power]
mode = "func"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[platform]
lef = [
    "$flow/tech/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the eight chains are stitched by location after it"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.config_seen", "u_apb_regs.count_done", "u_apb_regs.count_request"]
reason = "the configuration and counter-read handshake toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "the core reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.first"]
reason = "the APB reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_sync"]
reason = "the synchronized core reset reaches the APB side only through the status synchronizer"

[[crossing]]
scheme = "qualified"
from = [
    "u_apb_regs.ctrl_enable",
    "u_apb_regs.ctrl_core_enable",
    "u_apb_regs.ctrl_train_on_hits",
    "u_apb_regs.thresholds_pf",
    "u_apb_regs.thresholds_la",
    "u_apb_regs.thresholds_l2",
    "u_apb_regs.thresholds_depth",
    "u_apb_regs.filter_drop_rate",
    "u_apb_regs.filter_global_threshold",
    "u_apb_regs.filter_train_min_count",
    "u_apb_regs.sweep_idle_timeout",
    "u_apb_regs.count_number",
]
reason = "held APB data, copied by the core only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.counter_holding"]
reason = "the core's copy of a counter, held until the synchronized done toggle lets the APB side read it"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned and no register field lies above bit 18, so these bits are ignored as the interface document states"
