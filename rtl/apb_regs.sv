module apb_regs (
    input  logic        apb_clk,
    input  logic        apb_reset,
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,

    output logic        cfg_enable,
    output logic [3:0]  cfg_core_enable,
    output logic        cfg_train_on_hits,
    output logic [3:0]  cfg_pf_threshold,
    output logic [3:0]  cfg_l2_threshold,
    output logic [3:0]  cfg_la_threshold,
    output logic [2:0]  cfg_depth,
    output logic [3:0]  cfg_drop_rate,
    output logic [7:0]  cfg_global_threshold,
    output logic [6:0]  cfg_train_min_count,
    output logic [10:0] cfg_idle_timeout,

    output logic [4:0]  counter_select,
    input  logic [31:0] counter_value
);

endmodule
