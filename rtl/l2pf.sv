module l2pf (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        train_valid,
    input  logic [45:0] train_addr,
    input  logic        train_hit,
    input  logic        train_pf_hit,
    input  logic [1:0]  train_core,

    input  logic        fb_valid,
    input  logic [45:0] fb_addr,
    input  logic        fb_used,

    output logic        pf_valid,
    output logic [45:0] pf_addr,
    output logic        pf_level,
    input  logic        pf_ready,

    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // resets
    logic core_reset_n_sync;
    logic apb_reset_n_sync;
    logic reset;
    logic apb_reset;

    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n_sync)
    );

    sync_2ff u_apb_reset_sync (
        .clk (apb_clk),
        .d   (apb_rst_n),
        .q   (apb_reset_n_sync)
    );

    assign reset = ~core_reset_n_sync;
    assign apb_reset = ~apb_reset_n_sync;

    // scan chains are stitched in the layout
    assign scan_out = 8'b0;

    // configuration
    logic        cfg_enable;
    logic [3:0]  cfg_core_enable;
    logic        cfg_train_on_hits;
    logic [3:0]  cfg_pf_threshold;
    logic [3:0]  cfg_l2_threshold;
    logic [3:0]  cfg_la_threshold;
    logic [2:0]  cfg_depth;
    logic [3:0]  cfg_drop_rate;
    logic [7:0]  cfg_global_threshold;
    logic [6:0]  cfg_train_min_count;
    logic [10:0] cfg_idle_timeout;
    logic [4:0]  counter_select;
    logic [31:0] counter_value;

    // training head and feedback stage
    logic        train_head_valid;
    logic [45:0] train_head_addr;
    logic [1:0]  train_head_core;
    logic        train_pop;
    logic        fb_stage_valid;
    logic [45:0] fb_stage_addr;
    logic        fb_stage_used;

    // region table results
    logic        lookup_valid;
    logic [39:0] lookup_region;
    logic [1:0]  lookup_way;
    logic [5:0]  lookup_offset;
    logic [9:0]  lookup_index;
    logic [63:0] lookup_access_map;
    logic [63:0] lookup_prefetch_map;
    logic        access_write_valid;
    logic [5:0]  access_write_set;
    logic [1:0]  access_write_way;
    logic [5:0]  access_write_offset;
    logic        kill_valid;
    logic [5:0]  kill_set;
    logic [1:0]  kill_way;
    logic [1:0]  mark_write_valid;
    logic [6:0]  mark_write_row0;
    logic [6:0]  mark_write_row1;
    logic [63:0] mark_write_bits0;
    logic [63:0] mark_write_bits1;
    logic [1:0]  mark_write_ready;
    logic        settle_valid;
    logic [63:0] settle_access_map;
    logic [6:0]  settle_count;

    // pattern side
    logic        pair_valid;
    logic [9:0]  pair_index;
    logic [7:0]  pair_prediction;
    logic        pair_take;
    logic        update_valid;
    logic [9:0]  update_index;
    logic        update_used;
    logic        update_ready;
    logic [7:0]  global_usefulness;
    logic        lookup_word_valid;
    logic [63:0] lookup_word;
    logic        chain_start_valid;
    logic [1:0]  chain_start_slot;
    logic [2:0]  step_valid;
    logic [1:0]  step_slot0;
    logic [1:0]  step_slot1;
    logic [1:0]  step_slot2;
    logic [5:0]  step_offset0;
    logic [5:0]  step_offset1;
    logic [5:0]  step_offset2;
    logic [9:0]  step_index0;
    logic [9:0]  step_index1;
    logic [9:0]  step_index2;
    logic [63:0] step_word0;
    logic [63:0] step_word1;
    logic [63:0] step_word2;

    // candidates and requests
    logic        line_valid;
    logic [45:0] line_addr;
    logic        line_level;
    logic [9:0]  line_index;
    logic        line_duplicate;
    logic        enqueue_ready;
    logic        request_valid;
    logic [45:0] request_addr;
    logic [9:0]  request_index;

    // events
    logic       event_train_accepted;
    logic       event_train_dropped;
    logic       event_train_filtered;
    logic       event_train_pf_hit;
    logic       event_fb_accepted;
    logic       event_fb_used;
    logic       event_allocation;
    logic       event_settled;
    logic       event_settled_dropped;
    logic       event_pattern_update;
    logic [2:0] event_lookahead_steps;
    logic       event_chain_ended;
    logic [3:0] event_masks_filtered;
    logic [3:0] event_masks_dropped;
    logic       event_update_dropped;
    logic       event_duplicate;
    logic       event_issued;
    logic [71:0] events;

    train_in u_train_in (
        .clk               (clk),
        .reset             (reset),
        .train_valid       (train_valid),
        .train_addr        (train_addr),
        .train_hit         (train_hit),
        .train_pf_hit      (train_pf_hit),
        .train_core        (train_core),
        .cfg_enable        (cfg_enable),
        .cfg_core_enable   (cfg_core_enable),
        .cfg_train_on_hits (cfg_train_on_hits),
        .pop               (train_pop),
        .head_valid        (train_head_valid),
        .head_addr         (train_head_addr),
        .head_core         (train_head_core),
        .event_accepted    (event_train_accepted),
        .event_dropped     (event_train_dropped),
        .event_filtered    (event_train_filtered),
        .event_pf_hit      (event_train_pf_hit)
    );

    fb_in u_fb_in (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .fb_valid       (fb_valid),
        .fb_addr        (fb_addr),
        .fb_used        (fb_used),
        .cfg_enable     (cfg_enable),
        .stage_valid    (fb_stage_valid),
        .stage_addr     (fb_stage_addr),
        .stage_used     (fb_stage_used),
        .event_accepted (event_fb_accepted)
    );

    region_table u_region_table (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .cfg_idle_timeout    (cfg_idle_timeout),
        .train_head_valid    (train_head_valid),
        .train_head_addr     (train_head_addr),
        .train_head_core     (train_head_core),
        .train_pop           (train_pop),
        .lookup_valid        (lookup_valid),
        .lookup_region       (lookup_region),
        .lookup_way          (lookup_way),
        .lookup_offset       (lookup_offset),
        .lookup_index        (lookup_index),
        .lookup_access_map   (lookup_access_map),
        .lookup_prefetch_map (lookup_prefetch_map),
        .access_write_valid  (access_write_valid),
        .access_write_set    (access_write_set),
        .access_write_way    (access_write_way),
        .access_write_offset (access_write_offset),
        .kill_valid          (kill_valid),
        .kill_set            (kill_set),
        .kill_way            (kill_way),
        .mark_write_valid    (mark_write_valid),
        .mark_write_row0     (mark_write_row0),
        .mark_write_row1     (mark_write_row1),
        .mark_write_bits0    (mark_write_bits0),
        .mark_write_bits1    (mark_write_bits1),
        .mark_write_ready    (mark_write_ready),
        .settle_valid        (settle_valid),
        .settle_access_map   (settle_access_map),
        .settle_count        (settle_count),
        .event_allocation    (event_allocation),
        .event_settled       (event_settled)
    );

    region_trainer u_region_trainer (
        .clk                   (clk),
        .reset                 (reset),
        .cfg_train_min_count   (cfg_train_min_count),
        .settle_valid          (settle_valid),
        .settle_access_map     (settle_access_map),
        .settle_count          (settle_count),
        .pair_valid            (pair_valid),
        .pair_index            (pair_index),
        .pair_prediction       (pair_prediction),
        .pair_take             (pair_take),
        .event_settled_dropped (event_settled_dropped)
    );

    usefulness_sampler u_usefulness_sampler (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .fb_stage_valid       (fb_stage_valid),
        .fb_stage_addr        (fb_stage_addr),
        .fb_stage_used        (fb_stage_used),
        .request_valid        (request_valid),
        .request_addr         (request_addr),
        .request_index        (request_index),
        .update_valid         (update_valid),
        .update_index         (update_index),
        .update_used          (update_used),
        .update_ready         (update_ready),
        .global_usefulness    (global_usefulness),
        .event_fb_used        (event_fb_used),
        .event_update_dropped (event_update_dropped)
    );

    pattern_unit u_pattern_unit (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .cfg_la_threshold      (cfg_la_threshold),
        .cfg_depth             (cfg_depth),
        .cfg_global_threshold  (cfg_global_threshold),
        .global_usefulness     (global_usefulness),
        .lookup_valid          (lookup_valid),
        .lookup_set            (lookup_region[5:0]),
        .lookup_way            (lookup_way),
        .lookup_offset         (lookup_offset),
        .lookup_index          (lookup_index),
        .kill_valid            (kill_valid),
        .kill_set              (kill_set),
        .kill_way              (kill_way),
        .pair_valid            (pair_valid),
        .pair_index            (pair_index),
        .pair_prediction       (pair_prediction),
        .pair_take             (pair_take),
        .update_valid          (update_valid),
        .update_index          (update_index),
        .update_used           (update_used),
        .update_ready          (update_ready),
        .lookup_word_valid     (lookup_word_valid),
        .lookup_word           (lookup_word),
        .chain_start_valid     (chain_start_valid),
        .chain_start_slot      (chain_start_slot),
        .step_valid            (step_valid),
        .step_slot0            (step_slot0),
        .step_slot1            (step_slot1),
        .step_slot2            (step_slot2),
        .step_offset0          (step_offset0),
        .step_offset1          (step_offset1),
        .step_offset2          (step_offset2),
        .step_index0           (step_index0),
        .step_index1           (step_index1),
        .step_index2           (step_index2),
        .step_word0            (step_word0),
        .step_word1            (step_word1),
        .step_word2            (step_word2),
        .event_pattern_update  (event_pattern_update),
        .event_lookahead_steps (event_lookahead_steps),
        .event_chain_ended     (event_chain_ended)
    );

    candidate_gen u_candidate_gen (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .cfg_pf_threshold     (cfg_pf_threshold),
        .cfg_l2_threshold     (cfg_l2_threshold),
        .cfg_drop_rate        (cfg_drop_rate),
        .cfg_global_threshold (cfg_global_threshold),
        .global_usefulness    (global_usefulness),
        .lookup_valid         (lookup_valid),
        .lookup_region        (lookup_region),
        .lookup_way           (lookup_way),
        .lookup_offset        (lookup_offset),
        .lookup_index         (lookup_index),
        .lookup_access_map    (lookup_access_map),
        .lookup_prefetch_map  (lookup_prefetch_map),
        .access_write_valid   (access_write_valid),
        .access_write_set     (access_write_set),
        .access_write_way     (access_write_way),
        .access_write_offset  (access_write_offset),
        .kill_valid           (kill_valid),
        .kill_set             (kill_set),
        .kill_way             (kill_way),
        .lookup_word_valid    (lookup_word_valid),
        .lookup_word          (lookup_word),
        .chain_start_valid    (chain_start_valid),
        .chain_start_slot     (chain_start_slot),
        .step_valid           (step_valid),
        .step_slot0           (step_slot0),
        .step_slot1           (step_slot1),
        .step_slot2           (step_slot2),
        .step_offset0         (step_offset0),
        .step_offset1         (step_offset1),
        .step_offset2         (step_offset2),
        .step_index0          (step_index0),
        .step_index1          (step_index1),
        .step_index2          (step_index2),
        .step_word0           (step_word0),
        .step_word1           (step_word1),
        .step_word2           (step_word2),
        .mark_write_valid     (mark_write_valid),
        .mark_write_row0      (mark_write_row0),
        .mark_write_row1      (mark_write_row1),
        .mark_write_bits0     (mark_write_bits0),
        .mark_write_bits1     (mark_write_bits1),
        .mark_write_ready     (mark_write_ready),
        .line_valid           (line_valid),
        .line_addr            (line_addr),
        .line_level           (line_level),
        .line_index           (line_index),
        .line_duplicate       (line_duplicate),
        .enqueue_ready        (enqueue_ready),
        .event_masks_filtered (event_masks_filtered),
        .event_masks_dropped  (event_masks_dropped)
    );

    issue_queue u_issue_queue (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .line_valid      (line_valid),
        .line_addr       (line_addr),
        .line_level      (line_level),
        .line_index      (line_index),
        .line_duplicate  (line_duplicate),
        .enqueue_ready   (enqueue_ready),
        .pf_valid        (pf_valid),
        .pf_addr         (pf_addr),
        .pf_level        (pf_level),
        .pf_ready        (pf_ready),
        .request_valid   (request_valid),
        .request_addr    (request_addr),
        .request_index   (request_index),
        .event_duplicate (event_duplicate),
        .event_issued    (event_issued)
    );

    // events of each counter, up to four in a cycle, in counter order
    assign events = {
        3'b000, event_issued,
        3'b000, event_duplicate,
        3'b000, event_update_dropped,
        event_masks_dropped,
        event_masks_filtered,
        3'b000, event_chain_ended,
        1'b0, event_lookahead_steps,
        3'b000, event_pattern_update,
        3'b000, event_settled_dropped,
        3'b000, event_settled,
        3'b000, event_allocation,
        3'b000, event_fb_used,
        // FB_DROPPED never counts, because the feedback stage takes a record in every cycle
        4'b0000,
        3'b000, event_fb_accepted,
        3'b000, event_train_pf_hit,
        3'b000, event_train_filtered,
        3'b000, event_train_dropped,
        3'b000, event_train_accepted
    };

    event_counters u_event_counters (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .events            (events),
        .global_usefulness (global_usefulness),
        .counter_select    (counter_select),
        .counter_value     (counter_value)
    );

    apb_regs u_apb_regs (
        .apb_clk              (apb_clk),
        .apb_reset            (apb_reset),
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .apb_sel              (apb_sel),
        .apb_enable           (apb_enable),
        .apb_write            (apb_write),
        .apb_addr             (apb_addr),
        .apb_wdata            (apb_wdata),
        .apb_rdata            (apb_rdata),
        .apb_ready            (apb_ready),
        .apb_slverr           (apb_slverr),
        .cfg_enable           (cfg_enable),
        .cfg_core_enable      (cfg_core_enable),
        .cfg_train_on_hits    (cfg_train_on_hits),
        .cfg_pf_threshold     (cfg_pf_threshold),
        .cfg_l2_threshold     (cfg_l2_threshold),
        .cfg_la_threshold     (cfg_la_threshold),
        .cfg_depth            (cfg_depth),
        .cfg_drop_rate        (cfg_drop_rate),
        .cfg_global_threshold (cfg_global_threshold),
        .cfg_train_min_count  (cfg_train_min_count),
        .cfg_idle_timeout     (cfg_idle_timeout),
        .counter_select       (counter_select),
        .counter_value        (counter_value)
    );

endmodule
