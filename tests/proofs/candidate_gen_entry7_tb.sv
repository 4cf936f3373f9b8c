`timescale 1ns/1ps

module candidate_gen_entry7_tb;

    logic        clk;
    logic        reset;
    logic [3:0]  cfg_pf_threshold;
    logic [3:0]  cfg_l2_threshold;
    logic [3:0]  cfg_drop_rate;
    logic [7:0]  cfg_global_threshold;
    logic [7:0]  global_usefulness;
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
    logic [1:0]  mark_write_ready;
    logic        line_duplicate;
    logic        enqueue_ready;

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

    candidate_gen_pair u_pair (.*);

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    candidate_gen_entry7_sequence u_sequence (
        .clk                  (clk),
        .reset                (reset),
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
        .mark_write_ready     (mark_write_ready),
        .line_duplicate       (line_duplicate),
        .enqueue_ready        (enqueue_ready)
    );

    int port_cycle = 0;
    int drop_cycle = 0;

    always @(negedge clk) begin
        if (design_mark_write_valid != mutant_mark_write_valid && port_cycle == 0) begin
            port_cycle = u_sequence.cycle;
        end
        if (design_event_masks_dropped != mutant_event_masks_dropped && drop_cycle == 0) begin
            drop_cycle = u_sequence.cycle;
        end
        if (u_sequence.cycle == 5'd15) begin
            $display("mark write differs in cycle %0d, dropped masks in cycle %0d", port_cycle, drop_cycle);
            if (port_cycle != 10 || drop_cycle != 11) begin
                $display("FAIL");
                $fatal(1);
            end
            $display("PASS");
            $finish;
        end
    end

endmodule
