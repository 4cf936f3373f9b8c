module candidate_gen_entry7_sequence (
    input  logic        clk,
    output logic        reset,
    output logic [3:0]  cfg_pf_threshold,
    output logic [3:0]  cfg_l2_threshold,
    output logic [3:0]  cfg_drop_rate,
    output logic [7:0]  cfg_global_threshold,
    output logic [7:0]  global_usefulness,
    output logic        lookup_valid,
    output logic [39:0] lookup_region,
    output logic [1:0]  lookup_way,
    output logic [5:0]  lookup_offset,
    output logic [9:0]  lookup_index,
    output logic [63:0] lookup_access_map,
    output logic [63:0] lookup_prefetch_map,
    output logic        access_write_valid,
    output logic [5:0]  access_write_set,
    output logic [1:0]  access_write_way,
    output logic [5:0]  access_write_offset,
    output logic        kill_valid,
    output logic [5:0]  kill_set,
    output logic [1:0]  kill_way,
    output logic        lookup_word_valid,
    output logic [63:0] lookup_word,
    output logic        chain_start_valid,
    output logic [1:0]  chain_start_slot,
    output logic [2:0]  step_valid,
    output logic [1:0]  step_slot0,
    output logic [1:0]  step_slot1,
    output logic [1:0]  step_slot2,
    output logic [5:0]  step_offset0,
    output logic [5:0]  step_offset1,
    output logic [5:0]  step_offset2,
    output logic [9:0]  step_index0,
    output logic [9:0]  step_index1,
    output logic [9:0]  step_index2,
    output logic [63:0] step_word0,
    output logic [63:0] step_word1,
    output logic [63:0] step_word2,
    output logic [1:0]  mark_write_ready,
    output logic        line_duplicate,
    output logic        enqueue_ready
);

    localparam logic [63:0] WORD = 64'h0003_0000_0000_0101;

    logic [4:0] cycle = '0;

    always_ff @(posedge clk) begin
        if (cycle != 5'd31) begin
            cycle <= cycle + 5'd1;
        end
    end

    always_comb begin
        reset = cycle == 5'd0;
        cfg_pf_threshold = 4'd1;
        cfg_l2_threshold = 4'd15;
        {cfg_drop_rate, cfg_global_threshold, global_usefulness} = '0;
        {lookup_valid, lookup_region, lookup_way, lookup_offset, lookup_index} = '0;
        {lookup_access_map, lookup_prefetch_map} = '0;
        {access_write_valid, access_write_set, access_write_way, access_write_offset} = '0;
        {kill_valid, kill_set, kill_way} = '0;
        {lookup_word_valid, lookup_word, chain_start_valid, chain_start_slot, step_valid} = '0;
        {step_slot0, step_slot1, step_slot2, step_offset0, step_offset1, step_offset2} = '0;
        {step_index0, step_index1, step_index2, step_word0, step_word1, step_word2} = '0;
        line_duplicate = 1'b0;
        enqueue_ready = 1'b1;

        // macro 0 never free, so its entries stay in the buffer
        mark_write_ready = 2'b10;

        case (cycle)
            // entries 0 to 4 for way 0 rows of sets 1 to 5
            5'd1: begin
                lookup_valid = 1'b1;
                lookup_region = 40'd1;
            end
            5'd2, 5'd3, 5'd4, 5'd5, 5'd6: begin
                lookup_word_valid = 1'b1;
                lookup_word = WORD;
                lookup_valid = 1'b1;
                lookup_region = 40'(cycle);
            end

            // chain slots 0 and 1 take sets 6 (way 0) and 7 (way 2), with maskless lookup words
            5'd7: begin
                lookup_word_valid = 1'b1;
                chain_start_valid = 1'b1;
                chain_start_slot = 2'd0;
                lookup_valid = 1'b1;
                lookup_region = 40'd7;
                lookup_way = 2'd2;
            end
            5'd8: begin
                lookup_word_valid = 1'b1;
                chain_start_valid = 1'b1;
                chain_start_slot = 2'd1;
                lookup_valid = 1'b1;
                lookup_region = 40'd8;
            end

            // the lookup and the two chain words take entries 5, 6 and 7
            5'd9: begin
                lookup_word_valid = 1'b1;
                lookup_word = WORD;
                lookup_valid = 1'b1;
                lookup_region = 40'd9;
                step_valid = 3'b011;
                step_slot1 = 2'd1;
                step_offset0 = 6'd8;
                step_offset1 = 6'd8;
                step_word0 = WORD;
                step_word1 = WORD;
            end

            // the next lookup word needs the entry that the write of entry 7 frees
            5'd11: begin
                lookup_word_valid = 1'b1;
                lookup_word = WORD;
            end
            default: ;
        endcase
    end

endmodule
