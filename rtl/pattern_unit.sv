module pattern_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [3:0]  cfg_la_threshold,
    input  logic [2:0]  cfg_depth,
    input  logic [7:0]  cfg_global_threshold,
    input  logic [7:0]  global_usefulness,

    input  logic        lookup_valid,
    input  logic [5:0]  lookup_set,
    input  logic [1:0]  lookup_way,
    input  logic [5:0]  lookup_offset,
    input  logic [9:0]  lookup_index,

    input  logic        kill_valid,
    input  logic [5:0]  kill_set,
    input  logic [1:0]  kill_way,

    input  logic        pair_valid,
    input  logic [9:0]  pair_index,
    input  logic [7:0]  pair_prediction,
    output logic        pair_take,

    input  logic        update_valid,
    input  logic [9:0]  update_index,
    input  logic        update_used,
    output logic        update_ready,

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

    output logic        event_pattern_update,
    output logic [2:0]  event_lookahead_steps,
    output logic        event_chain_ended
);

    localparam logic [2:0] ENGINE_IDLE = 3'd0;
    localparam logic [2:0] ENGINE_READ = 3'd1;
    localparam logic [2:0] ENGINE_FORM = 3'd2;
    localparam logic [2:0] ENGINE_WRITE = 3'd3;
    localparam logic [2:0] ENGINE_ALLOCATE = 3'd4;

    localparam logic [5:0] LAST_CONTINUING_OFFSET = 6'd54;
    localparam logic [7:0] COUNT_INITIAL = 8'd128;

    // the row of hash(window, offset) is the window xor this key, and the bank is offset[1:0]
    function automatic logic [7:0] row_key(input logic [5:0] offset);
        return {offset[3:0], offset[5:2]};
    endfunction

    function automatic logic word_continues(
        input logic [1:0] grade,
        input logic [3:0] confidence,
        input logic [7:0] prediction,
        input logic [3:0] threshold,
        input logic       grade_two_weak
    );
        return grade[1] && (grade[0] || !grade_two_weak) && confidence >= threshold && prediction != 8'd0;
    endfunction

    // the grade boundaries 32, 96 and 160 are multiples of 32, so only count[7:5] is needed
    function automatic logic [1:0] count_grade(input logic [2:0] count_high);
        case (count_high)
            3'd0: return 2'd0;
            3'd1, 3'd2: return 2'd1;
            3'd3, 3'd4: return 2'd2;
            default: return 2'd3;
        endcase
    endfunction

    // predecoded and-or read, which keeps the select fanout low on the bank request paths
    function automatic logic valid_at(input logic [1023:0] bits, input logic [9:0] index);
        logic [31:0]   high;
        logic [31:0]   low;
        logic [1023:0] select;
        high = 32'd1 << index[9:5];
        low = 32'd1 << index[4:0];
        for (int entry = 0; entry < 1024; entry++) begin
            select[entry] = high[entry/32] && low[entry%32];
        end
        return |(bits & select);
    endfunction

    logic [1023:0] entry_valid;
    logic          grade_two_weak;

    logic [3:0]    bank_enable;
    logic [3:0]    bank_write;
    logic [7:0]    bank_row [4];
    logic [63:0]   bank_data [4];
    logic [63:0]   engine_write_data;

    logic          lookup_killed;
    logic          lookup_request;
    logic [3:0]    lookup_on_bank;
    logic          lookup_read_valid;
    logic [5:0]    lookup_read_set;
    logic [1:0]    lookup_read_way;
    logic [5:0]    lookup_read_offset;
    logic [1:0]    lookup_read_bank;
    logic          lookup_read_killed;
    logic          lookup_read_entry_valid;
    logic [5:0]    start_offset;
    logic [7:0]    start_row;
    logic          start_blocked;
    logic          start_grant;
    logic [1:0]    start_slot;

    logic [2:0]    chain_active;
    logic [2:0]    chain_data;
    logic [5:0]    chain_set [3];
    logic [1:0]    chain_way [3];
    logic [5:0]    chain_offset [3];
    logic [7:0]    chain_row [3];
    logic [2:0]    chain_step [3];
    logic          slot0_older_slot1;
    logic          slot0_older_slot2;
    logic          slot1_older_slot2;
    logic [2:0]    chain_older [3];
    logic [1:0]    chain_bank [3];
    logic [2:0]    chain_killed;
    logic [2:0]    chain_used;
    logic [2:0]    chain_goes_on;
    logic [2:0]    chain_in_flight;
    logic [2:0]    chain_oldest;
    logic [2:0]    chain_request;
    logic [2:0]    chain_grant;
    logic [5:0]    chain_next_offset [3];
    logic [7:0]    chain_next_row [3];
    logic [7:0]    chain_request_row [3];
    logic [63:0]   chain_word [3];
    logic          chain_end_oldest;

    logic [2:0]    step_select [3];
    logic [1:0]    step_bank [3];
    logic [1:0]    step_slot [3];
    logic [5:0]    step_offset [3];
    logic [9:0]    step_index [3];
    logic [63:0]   step_word [3];

    logic [9:0]    count_queue_index [4];
    logic [3:0]    count_queue_used;
    logic [1:0]    count_head;
    logic [2:0]    count_held;
    logic [1:0]    count_tail;
    logic          count_push;
    logic          count_waiting;

    logic [2:0]    engine_state;
    logic [9:0]    engine_index;
    logic          engine_counts;
    logic          engine_used;
    logic [7:0]    engine_prediction;
    logic [57:0]   engine_word;
    logic          engine_idle;
    logic [9:0]    start_index;
    logic          start_entry_valid;
    logic          count_start;
    logic          start_read;
    logic          start_allocate;
    logic          allocating;
    logic          engine_writes;
    logic          engine_request;
    logic [9:0]    request_index;
    logic [7:0]    request_prediction;
    logic          engine_blocked;
    logic          engine_grant;
    logic          allocation_done;

    logic [63:0]   engine_read_data;
    logic [7:0]    old_prediction [4];
    logic [3:0]    old_confidence [4];
    logic [3:0]    slot_hit;
    logic          slot_matched;
    logic [1:0]    changed_slot;
    logic          confidence_saturated;
    logic [3:0]    changed_confidence;
    logic [3:0]    kept_confidence [4];
    logic [1:0]    raised_position [4];
    logic [1:0]    fresh_position;
    logic [1:0]    changed_position;
    logic [47:0]   trained_slots;
    logic [7:0]    old_count;
    logic [7:0]    new_count;
    logic [57:0]   formed_word;
    logic          engine_word_enable;
    logic          engine_word_clock;

    assign grade_two_weak = global_usefulness < cfg_global_threshold;

    // entry valid flops
    genvar group;
    generate
        for (group = 0; group < 16; group++) begin : gen_valid_group
            logic        group_enable;
            logic        group_clock;
            logic [63:0] group_bits;

            // the gate opens for a pending allocation, since the bank grant comes late, and the
            // grant decides the bit
            assign group_enable = reset || (allocating && request_index[9:6] == group);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clock)
            );

            always_ff @(posedge group_clock) begin
                if (reset) begin
                    group_bits <= '0;
                end
                else begin
                    group_bits <= group_bits | (allocation_done ? 64'd1 << request_index[5:0] : 64'd0);
                end
            end

            assign entry_valid[64*group +: 64] = group_bits;
        end
    endgenerate

    // pattern banks
    sram_1p_256x64 u_pattern_bank0 (
        .clk          (clk),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank_row[0]),
        .write_data   (engine_write_data),
        .read_data    (bank_data[0])
    );

    sram_1p_256x64 u_pattern_bank1 (
        .clk          (clk),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank_row[1]),
        .write_data   (engine_write_data),
        .read_data    (bank_data[1])
    );

    sram_1p_256x64 u_pattern_bank2 (
        .clk          (clk),
        .enable       (bank_enable[2]),
        .write_enable (bank_write[2]),
        .addr         (bank_row[2]),
        .write_data   (engine_write_data),
        .read_data    (bank_data[2])
    );

    sram_1p_256x64 u_pattern_bank3 (
        .clk          (clk),
        .enable       (bank_enable[3]),
        .write_enable (bank_write[3]),
        .addr         (bank_row[3]),
        .write_data   (engine_write_data),
        .read_data    (bank_data[3])
    );

    // lookup in T4
    assign lookup_killed = kill_valid && kill_set == lookup_set && kill_way == lookup_way;
    assign lookup_request = lookup_valid && !lookup_killed;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            lookup_on_bank[bank] = lookup_request && lookup_index[1:0] == bank[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_read_valid <= 1'b0;
        end
        else begin
            lookup_read_valid <= lookup_request;
        end
    end

    always_ff @(posedge clk) begin
        lookup_read_set <= lookup_set;
        lookup_read_way <= lookup_way;
        lookup_read_offset <= lookup_offset;
        lookup_read_bank <= lookup_index[1:0];
        lookup_read_entry_valid <= valid_at(entry_valid, lookup_index);
    end

    // lookup word in T5
    assign lookup_word = bank_data[lookup_read_bank];
    assign lookup_read_killed = kill_valid && kill_set == lookup_read_set && kill_way == lookup_read_way;
    assign lookup_word_valid = lookup_read_valid && lookup_read_entry_valid && !lookup_read_killed;

    assign start_offset = lookup_read_offset + 6'd8;
    assign start_row = lookup_word[7:0] ^ row_key(start_offset);
    assign chain_start_valid = lookup_word_valid
                            && word_continues(lookup_word[49:48], lookup_word[11:8], lookup_word[7:0], cfg_la_threshold, grade_two_weak)
                            && cfg_depth != 3'd0
                            && lookup_read_offset <= LAST_CONTINUING_OFFSET;

    // chain age
    assign chain_older[0] = {slot0_older_slot2, slot0_older_slot1, 1'b0};
    assign chain_older[1] = {slot1_older_slot2, 1'b0, !slot0_older_slot1};
    assign chain_older[2] = {1'b0, !slot1_older_slot2, !slot0_older_slot2};

    // chain steps
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            chain_bank[slot] = chain_offset[slot][1:0];
            chain_word[slot] = bank_data[chain_bank[slot]];
            chain_killed[slot] = kill_valid && kill_set == chain_set[slot] && kill_way == chain_way[slot];
            chain_used[slot] = chain_data[slot] && valid_at(entry_valid, {chain_row[slot], chain_bank[slot]}) && !chain_killed[slot];
            chain_next_offset[slot] = chain_offset[slot] + 6'd8;
            chain_next_row[slot] = chain_word[slot][7:0] ^ row_key(chain_next_offset[slot]);
            chain_goes_on[slot] = chain_used[slot]
                               && word_continues(chain_word[slot][49:48], chain_word[slot][11:8], chain_word[slot][7:0], cfg_la_threshold, grade_two_weak)
                               && chain_step[slot] < cfg_depth
                               && chain_offset[slot] <= LAST_CONTINUING_OFFSET;
            chain_in_flight[slot] = chain_active[slot] && !chain_killed[slot] && (!chain_data[slot] || chain_goes_on[slot]);
            chain_request_row[slot] = chain_data[slot] ? chain_next_row[slot] : chain_row[slot];
        end
    end

    // a new chain ends the oldest when all three go on
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            chain_oldest[slot] = chain_active[slot];
            for (int other = 0; other < 3; other++) begin
                if (other != slot && chain_active[other] && !chain_older[slot][other]) begin
                    chain_oldest[slot] = 1'b0;
                end
            end
        end
    end

    assign chain_end_oldest = chain_start_valid && (&chain_in_flight);
    assign chain_request = chain_in_flight & ~({3{chain_end_oldest}} & chain_oldest);
    assign event_chain_ended = chain_end_oldest;

    always_comb begin
        if (!chain_request[0]) begin
            start_slot = 2'd0;
        end
        else if (!chain_request[1]) begin
            start_slot = 2'd1;
        end
        else begin
            start_slot = 2'd2;
        end
    end

    assign chain_start_slot = start_slot;

    // engine requests
    assign count_waiting = count_held != 3'd0;
    assign engine_idle = engine_state == ENGINE_IDLE;
    assign start_index = count_waiting ? count_queue_index[count_head] : pair_index;
    assign start_entry_valid = valid_at(entry_valid, start_index);
    assign count_start = engine_idle && count_waiting;
    assign pair_take = engine_idle && !count_waiting && pair_valid;
    assign start_read = (count_start || pair_take) && start_entry_valid;
    assign start_allocate = pair_take && !start_entry_valid;

    assign request_index = engine_idle ? start_index : engine_index;
    assign request_prediction = engine_idle ? pair_prediction : engine_prediction;
    assign allocating = start_allocate || engine_state == ENGINE_ALLOCATE;
    assign engine_writes = allocating || engine_state == ENGINE_WRITE;
    assign engine_request = start_read
                         || engine_state == ENGINE_READ
                         || engine_state == ENGINE_WRITE
                         || allocating;

    // bank arbitration
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            chain_grant[slot] = chain_request[slot] && !lookup_on_bank[chain_bank[slot]];
            for (int other = 0; other < 3; other++) begin
                if (chain_older[other][slot] && chain_request[other] && chain_bank[other] == chain_bank[slot]) begin
                    chain_grant[slot] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        start_blocked = lookup_on_bank[start_offset[1:0]];
        engine_blocked = lookup_on_bank[request_index[1:0]] || (chain_start_valid && start_offset[1:0] == request_index[1:0]);
        for (int slot = 0; slot < 3; slot++) begin
            if (chain_request[slot] && chain_bank[slot] == start_offset[1:0]) begin
                start_blocked = 1'b1;
            end
            if (chain_request[slot] && chain_bank[slot] == request_index[1:0]) begin
                engine_blocked = 1'b1;
            end
        end
    end

    assign start_grant = chain_start_valid && !start_blocked;
    assign engine_grant = engine_request && !engine_blocked;
    assign allocation_done = engine_grant && allocating;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_enable[bank] = 1'b0;
            bank_write[bank] = 1'b0;
            bank_row[bank] = request_index[9:2];
            if (engine_grant && request_index[1:0] == bank[1:0]) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = engine_writes;
            end
            if (start_grant && start_offset[1:0] == bank[1:0]) begin
                bank_enable[bank] = 1'b1;
                bank_row[bank] = start_row;
            end
            for (int slot = 0; slot < 3; slot++) begin
                if (chain_grant[slot] && chain_bank[slot] == bank[1:0]) begin
                    bank_enable[bank] = 1'b1;
                    bank_row[bank] = chain_request_row[slot];
                end
            end
            if (lookup_on_bank[bank]) begin
                bank_enable[bank] = 1'b1;
                bank_row[bank] = lookup_index[9:2];
            end
        end
    end

    assign engine_write_data = engine_state == ENGINE_WRITE ? {6'd0, engine_word}
                                                           : {6'd0, COUNT_INITIAL, count_grade(COUNT_INITIAL[7:5]), 36'd0, 4'd1, request_prediction};

    // chain state
    always_ff @(posedge clk) begin
        if (reset) begin
            chain_active <= '0;
            chain_data <= '0;
        end
        else begin
            for (int slot = 0; slot < 3; slot++) begin
                if (chain_start_valid && start_slot == slot[1:0]) begin
                    chain_active[slot] <= 1'b1;
                    chain_data[slot] <= start_grant;
                end
                else begin
                    chain_active[slot] <= chain_request[slot];
                    chain_data[slot] <= chain_grant[slot];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 3; slot++) begin
            if (chain_start_valid && start_slot == slot[1:0]) begin
                chain_set[slot] <= lookup_read_set;
                chain_way[slot] <= lookup_read_way;
                chain_offset[slot] <= start_offset;
                chain_row[slot] <= start_row;
                chain_step[slot] <= 3'd1;
            end
            else if (chain_data[slot]) begin
                chain_offset[slot] <= chain_next_offset[slot];
                chain_row[slot] <= chain_next_row[slot];
                chain_step[slot] <= chain_step[slot] + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot0_older_slot1 <= 1'b0;
            slot0_older_slot2 <= 1'b0;
            slot1_older_slot2 <= 1'b0;
        end
        else if (chain_start_valid) begin
            case (start_slot)
                2'd0: begin
                    slot0_older_slot1 <= 1'b0;
                    slot0_older_slot2 <= 1'b0;
                end
                2'd1: begin
                    slot0_older_slot1 <= 1'b1;
                    slot1_older_slot2 <= 1'b0;
                end
                default: begin
                    slot0_older_slot2 <= 1'b1;
                    slot1_older_slot2 <= 1'b1;
                end
            endcase
        end
    end

    // step words in age order
    always_comb begin
        for (int position = 0; position < 3; position++) begin
            step_bank[position] = 2'd0;
            step_slot[position] = 2'd0;
            step_offset[position] = 6'd0;
            step_index[position] = 10'd0;
            step_valid[position] = 1'b0;
        end
        for (int slot = 0; slot < 3; slot++) begin
            logic [1:0] rank;
            rank = 2'd0;
            for (int other = 0; other < 3; other++) begin
                if (chain_data[other] && chain_older[other][slot]) begin
                    rank = rank + 2'd1;
                end
            end
            for (int position = 0; position < 3; position++) begin
                step_select[position][slot] = chain_data[slot] && rank == position[1:0];
            end
        end
        for (int position = 0; position < 3; position++) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (step_select[position][slot]) begin
                    step_bank[position] = chain_bank[slot];
                    step_slot[position] = slot[1:0];
                    step_offset[position] = chain_offset[slot];
                    step_index[position] = {chain_row[slot], chain_bank[slot]};
                    step_valid[position] = chain_used[slot];
                end
            end
            step_word[position] = bank_data[step_bank[position]];
        end
    end

    assign step_slot0 = step_slot[0];
    assign step_slot1 = step_slot[1];
    assign step_slot2 = step_slot[2];
    assign step_offset0 = step_offset[0];
    assign step_offset1 = step_offset[1];
    assign step_offset2 = step_offset[2];
    assign step_index0 = step_index[0];
    assign step_index1 = step_index[1];
    assign step_index2 = step_index[2];
    assign step_word0 = step_word[0];
    assign step_word1 = step_word[1];
    assign step_word2 = step_word[2];
    assign event_lookahead_steps = step_valid[2:0];

    // count update queue
    // the tail entry is loaded in every cycle that the queue has room, which keeps the feedback
    // match, a late sampler output, off the clock gate enables
    assign update_ready = !count_held[2];
    assign count_push = update_valid && update_ready;
    assign count_tail = count_head + count_held[1:0];

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry++) begin : gen_count_entry
            logic       entry_enable;
            logic       entry_clock;
            logic [9:0] entry_index;
            logic       entry_used;

            assign entry_enable = reset || (update_ready && count_tail == entry);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                entry_index <= update_index;
                entry_used <= update_used;
            end

            assign count_queue_index[entry] = entry_index;
            assign count_queue_used[entry] = entry_used;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (reset) begin
            count_head <= 2'd0;
            count_held <= 3'd0;
        end
        else begin
            count_head <= count_head + {1'b0, count_start};
            count_held <= count_held + {2'd0, count_push} - {2'd0, count_start};
        end
    end

    // read-modify-write engine
    always_ff @(posedge clk) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
        end
        else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (start_read) begin
                        engine_state <= engine_grant ? ENGINE_FORM : ENGINE_READ;
                    end
                    else if (start_allocate && !engine_grant) begin
                        engine_state <= ENGINE_ALLOCATE;
                    end
                end
                ENGINE_READ: begin
                    if (engine_grant) begin
                        engine_state <= ENGINE_FORM;
                    end
                end
                ENGINE_FORM: begin
                    engine_state <= ENGINE_WRITE;
                end
                default: begin
                    if (engine_grant) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (engine_idle) begin
            engine_index <= start_index;
            engine_counts <= count_waiting;
            engine_used <= count_queue_used[count_head];
            engine_prediction <= pair_prediction;
        end
    end

    assign event_pattern_update = engine_grant && engine_writes && !(engine_counts && engine_state == ENGINE_WRITE);

    // trained word
    assign engine_read_data = bank_data[engine_index[1:0]];

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            old_prediction[slot] = engine_read_data[12*slot +: 8];
            old_confidence[slot] = engine_read_data[12*slot+8 +: 4];
            slot_hit[slot] = old_confidence[slot] != 4'd0 && old_prediction[slot] == engine_prediction;
        end

        slot_matched = |slot_hit;
        changed_slot = 2'd3;
        for (int slot = 3; slot >= 0; slot--) begin
            if (slot_hit[slot]) begin
                changed_slot = slot[1:0];
            end
        end

        confidence_saturated = slot_matched && old_confidence[changed_slot] == 4'd15;
        if (!slot_matched) begin
            changed_confidence = 4'd1;
        end
        else if (confidence_saturated) begin
            changed_confidence = 4'd15;
        end
        else begin
            changed_confidence = old_confidence[changed_slot] + 4'd1;
        end

        for (int slot = 0; slot < 4; slot++) begin
            kept_confidence[slot] = confidence_saturated ? old_confidence[slot] >> 1 : old_confidence[slot];
        end

        // new position for every possible change, worked out beside the match
        // a saturated slot always moves to the top, because every other confidence is halved to 7 or less
        for (int candidate = 0; candidate < 4; candidate++) begin
            raised_position[candidate] = candidate[1:0];
            for (int slot = 2; slot >= 0; slot--) begin
                if (slot < candidate && raised_position[candidate] == slot[1:0] + 2'd1
                    && {1'b0, old_confidence[slot]} <= {1'b0, old_confidence[candidate]} + 5'd1) begin
                    raised_position[candidate] = slot[1:0];
                end
            end
        end
        fresh_position = 2'd3;
        for (int slot = 2; slot >= 0; slot--) begin
            if (fresh_position == slot[1:0] + 2'd1 && old_confidence[slot] <= 4'd1) begin
                fresh_position = slot[1:0];
            end
        end

        if (confidence_saturated) begin
            changed_position = 2'd0;
        end
        else if (slot_matched) begin
            changed_position = raised_position[changed_slot];
        end
        else begin
            changed_position = fresh_position;
        end

        trained_slots[11:0] = changed_position == 2'd0 ? {changed_confidence, engine_prediction} : {kept_confidence[0], old_prediction[0]};
        for (int position = 1; position < 4; position++) begin
            if (position[1:0] == changed_position) begin
                trained_slots[12*position +: 12] = {changed_confidence, engine_prediction};
            end
            else if (position > changed_position && position <= changed_slot) begin
                trained_slots[12*position +: 12] = {kept_confidence[position-1], old_prediction[position-1]};
            end
            else begin
                trained_slots[12*position +: 12] = {kept_confidence[position], old_prediction[position]};
            end
        end
    end

    // counted word
    assign old_count = engine_read_data[57:50];

    always_comb begin
        if (engine_used) begin
            new_count = old_count == 8'd255 ? old_count : old_count + 8'd1;
        end
        else begin
            new_count = old_count == 8'd0 ? old_count : old_count - 8'd1;
        end
    end

    assign formed_word = engine_counts ? {new_count, count_grade(new_count[7:5]), engine_read_data[47:0]}
                                       : {engine_read_data[57:48], trained_slots};

    assign engine_word_enable = reset || engine_state == ENGINE_FORM;

    clock_gate u_engine_word_gate (
        .clk         (clk),
        .enable      (engine_word_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_word_clock)
    );

    always_ff @(posedge engine_word_clock) begin
        engine_word <= formed_word;
    end

endmodule
