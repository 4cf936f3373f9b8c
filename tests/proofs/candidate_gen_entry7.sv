module candidate_gen_entry7 (
    input logic        clk,
    input logic        reset,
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

    logic [1:0]  design_mark_write_valid;
    logic [6:0]  design_mark_write_row0;
    logic [6:0]  design_mark_write_row1;
    logic [63:0] design_mark_write_bits0;
    logic [63:0] design_mark_write_bits1;
    logic        design_line_valid;
    logic [45:0] design_line_addr;
    logic        design_line_level;
    logic [9:0]  design_line_index;
    logic [3:0]  design_event_masks_filtered;
    logic [3:0]  design_event_masks_dropped;
    logic [1:0]  mutant_mark_write_valid;
    logic [6:0]  mutant_mark_write_row0;
    logic [6:0]  mutant_mark_write_row1;
    logic [63:0] mutant_mark_write_bits0;
    logic [63:0] mutant_mark_write_bits1;
    logic        mutant_line_valid;
    logic [45:0] mutant_line_addr;
    logic        mutant_line_level;
    logic [9:0]  mutant_line_index;
    logic [3:0]  mutant_event_masks_filtered;
    logic [3:0]  mutant_event_masks_dropped;

    formal_clocking u_clocking (
        .clk   (clk),
        .reset (reset)
    );

    candidate_gen_pair u_pair (.*);

    // the design writes entry 7 in the cycle that the second chain word's allocation of it is
    // merged, which the mutant cannot do
    logic entry7_written;
    logic entry7_seen;

    assign entry7_written = u_pair.u_design.mark_written[7] && u_pair.u_design.staged_valid[2]
        && u_pair.u_design.staged_allocate[2] && u_pair.u_design.staged_target[2][7];

    always_ff @(posedge clk) begin
        if (reset) begin
            entry7_seen <= 1'b0;
        end else if (entry7_written) begin
            entry7_seen <= 1'b1;
        end
    end

`ifdef REPLAY
    // the inputs of the directed trace, to show that the miter fails on it
    logic        replay_reset;
    logic [3:0]  replay_cfg_pf_threshold;
    logic [3:0]  replay_cfg_l2_threshold;
    logic [3:0]  replay_cfg_drop_rate;
    logic [7:0]  replay_cfg_global_threshold;
    logic [7:0]  replay_global_usefulness;
    logic        replay_lookup_valid;
    logic [39:0] replay_lookup_region;
    logic [1:0]  replay_lookup_way;
    logic [5:0]  replay_lookup_offset;
    logic [9:0]  replay_lookup_index;
    logic [63:0] replay_lookup_access_map;
    logic [63:0] replay_lookup_prefetch_map;
    logic        replay_access_write_valid;
    logic [5:0]  replay_access_write_set;
    logic [1:0]  replay_access_write_way;
    logic [5:0]  replay_access_write_offset;
    logic        replay_kill_valid;
    logic [5:0]  replay_kill_set;
    logic [1:0]  replay_kill_way;
    logic        replay_lookup_word_valid;
    logic [63:0] replay_lookup_word;
    logic        replay_chain_start_valid;
    logic [1:0]  replay_chain_start_slot;
    logic [2:0]  replay_step_valid;
    logic [1:0]  replay_step_slot0;
    logic [1:0]  replay_step_slot1;
    logic [1:0]  replay_step_slot2;
    logic [5:0]  replay_step_offset0;
    logic [5:0]  replay_step_offset1;
    logic [5:0]  replay_step_offset2;
    logic [9:0]  replay_step_index0;
    logic [9:0]  replay_step_index1;
    logic [9:0]  replay_step_index2;
    logic [63:0] replay_step_word0;
    logic [63:0] replay_step_word1;
    logic [63:0] replay_step_word2;
    logic [1:0]  replay_mark_write_ready;
    logic        replay_line_duplicate;
    logic        replay_enqueue_ready;

    candidate_gen_entry7_sequence u_sequence (
        .clk                  (clk),
        .reset                (replay_reset),
        .cfg_pf_threshold     (replay_cfg_pf_threshold),
        .cfg_l2_threshold     (replay_cfg_l2_threshold),
        .cfg_drop_rate        (replay_cfg_drop_rate),
        .cfg_global_threshold (replay_cfg_global_threshold),
        .global_usefulness    (replay_global_usefulness),
        .lookup_valid         (replay_lookup_valid),
        .lookup_region        (replay_lookup_region),
        .lookup_way           (replay_lookup_way),
        .lookup_offset        (replay_lookup_offset),
        .lookup_index         (replay_lookup_index),
        .lookup_access_map    (replay_lookup_access_map),
        .lookup_prefetch_map  (replay_lookup_prefetch_map),
        .access_write_valid   (replay_access_write_valid),
        .access_write_set     (replay_access_write_set),
        .access_write_way     (replay_access_write_way),
        .access_write_offset  (replay_access_write_offset),
        .kill_valid           (replay_kill_valid),
        .kill_set             (replay_kill_set),
        .kill_way             (replay_kill_way),
        .lookup_word_valid    (replay_lookup_word_valid),
        .lookup_word          (replay_lookup_word),
        .chain_start_valid    (replay_chain_start_valid),
        .chain_start_slot     (replay_chain_start_slot),
        .step_valid           (replay_step_valid),
        .step_slot0           (replay_step_slot0),
        .step_slot1           (replay_step_slot1),
        .step_slot2           (replay_step_slot2),
        .step_offset0         (replay_step_offset0),
        .step_offset1         (replay_step_offset1),
        .step_offset2         (replay_step_offset2),
        .step_index0          (replay_step_index0),
        .step_index1          (replay_step_index1),
        .step_index2          (replay_step_index2),
        .step_word0           (replay_step_word0),
        .step_word1           (replay_step_word1),
        .step_word2           (replay_step_word2),
        .mark_write_ready     (replay_mark_write_ready),
        .line_duplicate       (replay_line_duplicate),
        .enqueue_ready        (replay_enqueue_ready)
    );

    always @* begin
        assume (reset == replay_reset);
        assume (cfg_pf_threshold == replay_cfg_pf_threshold);
        assume (cfg_l2_threshold == replay_cfg_l2_threshold);
        assume (cfg_drop_rate == replay_cfg_drop_rate);
        assume (cfg_global_threshold == replay_cfg_global_threshold);
        assume (global_usefulness == replay_global_usefulness);
        assume (lookup_valid == replay_lookup_valid);
        assume (lookup_region == replay_lookup_region);
        assume (lookup_way == replay_lookup_way);
        assume (lookup_offset == replay_lookup_offset);
        assume (lookup_index == replay_lookup_index);
        assume (lookup_access_map == replay_lookup_access_map);
        assume (lookup_prefetch_map == replay_lookup_prefetch_map);
        assume (access_write_valid == replay_access_write_valid);
        assume (access_write_set == replay_access_write_set);
        assume (access_write_way == replay_access_write_way);
        assume (access_write_offset == replay_access_write_offset);
        assume (kill_valid == replay_kill_valid);
        assume (kill_set == replay_kill_set);
        assume (kill_way == replay_kill_way);
        assume (lookup_word_valid == replay_lookup_word_valid);
        assume (lookup_word == replay_lookup_word);
        assume (chain_start_valid == replay_chain_start_valid);
        assume (chain_start_slot == replay_chain_start_slot);
        assume (step_valid == replay_step_valid);
        assume (step_slot0 == replay_step_slot0);
        assume (step_slot1 == replay_step_slot1);
        assume (step_slot2 == replay_step_slot2);
        assume (step_offset0 == replay_step_offset0);
        assume (step_offset1 == replay_step_offset1);
        assume (step_offset2 == replay_step_offset2);
        assume (step_index0 == replay_step_index0);
        assume (step_index1 == replay_step_index1);
        assume (step_index2 == replay_step_index2);
        assume (step_word0 == replay_step_word0);
        assume (step_word1 == replay_step_word1);
        assume (step_word2 == replay_step_word2);
        assume (mark_write_ready == replay_mark_write_ready);
        assume (line_duplicate == replay_line_duplicate);
        assume (enqueue_ready == replay_enqueue_ready);
    end
`endif

`ifdef SHAPED
    // inputs narrowed for the covers, so that a witness is found sooner; a witness found under
    // them is still one for free inputs
    always @* begin
        assume (lookup_region[39:6] == '0);
        assume (lookup_access_map == '0);
        assume (lookup_prefetch_map == '0);
        assume (lookup_index == '0);
        assume (!access_write_valid);
        assume (cfg_pf_threshold == 4'd1 && cfg_l2_threshold == 4'd15);
        assume (lookup_word == 64'h0003_0000_0000_0101);
        assume (step_word0 == 64'h0003_0000_0000_0101);
        assume (step_word1 == 64'h0003_0000_0000_0101);
        assume (step_word2 == 64'h0003_0000_0000_0101);
        assume (step_index0 == '0 && step_index1 == '0 && step_index2 == '0);
    end
`endif

    // covers that start from that write, because a search for a first difference on the outputs
    // alone has to show the two copies equal in every earlier step
    always @* begin
`ifdef MARK_PORT
        cover (entry7_written);
`endif
        cover (entry7_seen && design_event_masks_dropped != mutant_event_masks_dropped);
    end

    // the bitmap macros take the row and bits of a valid write only, and the issue queue the
    // address of a valid line only
    always @* begin
`ifdef MARK_PORT
        assert (design_mark_write_valid == mutant_mark_write_valid);
        if (design_mark_write_valid[0]) begin
            assert (design_mark_write_row0 == mutant_mark_write_row0);
            assert (design_mark_write_bits0 == mutant_mark_write_bits0);
        end
        if (design_mark_write_valid[1]) begin
            assert (design_mark_write_row1 == mutant_mark_write_row1);
            assert (design_mark_write_bits1 == mutant_mark_write_bits1);
        end
`endif
        assert (design_line_valid == mutant_line_valid);
        if (design_line_valid) begin
            assert (design_line_addr == mutant_line_addr);
            assert (design_line_level == mutant_line_level);
            assert (design_line_index == mutant_line_index);
        end
        assert (design_event_masks_filtered == mutant_event_masks_filtered);
        assert (design_event_masks_dropped == mutant_event_masks_dropped);
    end

endmodule
