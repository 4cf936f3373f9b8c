module candidate_gen_retimed (
    input logic        clk,
    input logic        reset,
    input logic        scan_en,
    input logic [3:0]  cfg_pf_threshold,
    input logic [3:0]  cfg_l2_threshold,
    input logic [3:0]  cfg_drop_rate,
    input logic [7:0]  cfg_global_threshold,
    input logic [7:0]  global_usefulness,
    input logic        lookup_valid,
    input logic [39:0] lookup_region,
    input logic [1:0]  lookup_way,
    input logic [5:0]  lookup_offset,
    input logic [9:0]  lookup_index,
    input logic [63:0] lookup_access_map,
    input logic [63:0] lookup_prefetch_map,
    input logic        access_write_valid,
    input logic [5:0]  access_write_set,
    input logic [1:0]  access_write_way,
    input logic [5:0]  access_write_offset,
    input logic        kill_valid,
    input logic [5:0]  kill_set,
    input logic [1:0]  kill_way,
    input logic        lookup_word_valid,
    input logic [63:0] lookup_word,
    input logic        chain_start_valid,
    input logic [1:0]  chain_start_slot,
    input logic [2:0]  step_valid,
    input logic [1:0]  step_slot0,
    input logic [1:0]  step_slot1,
    input logic [1:0]  step_slot2,
    input logic [5:0]  step_offset0,
    input logic [5:0]  step_offset1,
    input logic [5:0]  step_offset2,
    input logic [9:0]  step_index0,
    input logic [9:0]  step_index1,
    input logic [9:0]  step_index2,
    input logic [63:0] step_word0,
    input logic [63:0] step_word1,
    input logic [63:0] step_word2,
    input logic [1:0]  mark_write_ready,
    input logic        line_duplicate,
    input logic        enqueue_ready
);

    logic [1:0]  current_mark_write_valid;
    logic [6:0]  current_mark_write_row0;
    logic [6:0]  current_mark_write_row1;
    logic [63:0] current_mark_write_bits0;
    logic [63:0] current_mark_write_bits1;
    logic        current_line_valid;
    logic [45:0] current_line_addr;
    logic        current_line_level;
    logic [9:0]  current_line_index;
    logic [3:0]  current_event_masks_filtered;
    logic [3:0]  current_event_masks_dropped;
    logic [1:0]  frozen_mark_write_valid;
    logic [6:0]  frozen_mark_write_row0;
    logic [6:0]  frozen_mark_write_row1;
    logic [63:0] frozen_mark_write_bits0;
    logic [63:0] frozen_mark_write_bits1;
    logic        frozen_line_valid;
    logic [45:0] frozen_line_addr;
    logic        frozen_line_level;
    logic [9:0]  frozen_line_index;
    logic [3:0]  frozen_event_masks_filtered;
    logic [3:0]  frozen_event_masks_dropped;

    // with INTERFACE, a chain starts only with a used lookup word, as pattern_unit drives it
    logic chain_start_used;

`ifdef INTERFACE
    assign chain_start_used = chain_start_valid && lookup_word_valid;
`else
    assign chain_start_used = chain_start_valid;
`endif

    formal_clocking u_clocking (
        .clk   (clk),
        .reset (reset)
    );

    candidate_gen u_current (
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
        .chain_start_valid    (chain_start_used),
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
        .mark_write_valid     (current_mark_write_valid),
        .mark_write_row0      (current_mark_write_row0),
        .mark_write_row1      (current_mark_write_row1),
        .mark_write_bits0     (current_mark_write_bits0),
        .mark_write_bits1     (current_mark_write_bits1),
        .mark_write_ready     (mark_write_ready),
        .line_valid           (current_line_valid),
        .line_addr            (current_line_addr),
        .line_level           (current_line_level),
        .line_index           (current_line_index),
        .line_duplicate       (line_duplicate),
        .enqueue_ready        (enqueue_ready),
        .event_masks_filtered (current_event_masks_filtered),
        .event_masks_dropped  (current_event_masks_dropped)
    );

    // the module as of 70ba41a, renamed by the runner
    candidate_gen_frozen u_frozen (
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
        .chain_start_valid    (chain_start_used),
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
        .mark_write_valid     (frozen_mark_write_valid),
        .mark_write_row0      (frozen_mark_write_row0),
        .mark_write_row1      (frozen_mark_write_row1),
        .mark_write_bits0     (frozen_mark_write_bits0),
        .mark_write_bits1     (frozen_mark_write_bits1),
        .mark_write_ready     (mark_write_ready),
        .line_valid           (frozen_line_valid),
        .line_addr            (frozen_line_addr),
        .line_level           (frozen_line_level),
        .line_index           (frozen_line_index),
        .line_duplicate       (line_duplicate),
        .enqueue_ready        (enqueue_ready),
        .event_masks_filtered (frozen_event_masks_filtered),
        .event_masks_dropped  (frozen_event_masks_dropped)
    );

    // outputs are compared from the first rising edge on, which takes the reset of the first step
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // every output, whether or not its valid is set
    always @* begin
        if (started) begin
            assert (current_mark_write_valid == frozen_mark_write_valid);
            assert (current_mark_write_row0 == frozen_mark_write_row0);
            assert (current_mark_write_row1 == frozen_mark_write_row1);
            assert (current_mark_write_bits0 == frozen_mark_write_bits0);
            assert (current_mark_write_bits1 == frozen_mark_write_bits1);
            assert (current_line_valid == frozen_line_valid);
            assert (current_line_addr == frozen_line_addr);
            assert (current_line_level == frozen_line_level);
            assert (current_line_index == frozen_line_index);
            assert (current_event_masks_filtered == frozen_event_masks_filtered);
            assert (current_event_masks_dropped == frozen_event_masks_dropped);
        end
    end

endmodule
