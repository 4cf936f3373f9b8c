module candidate_gen (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [3:0]  cfg_pf_threshold,
    input  logic [3:0]  cfg_l2_threshold,
    input  logic [3:0]  cfg_drop_rate,
    input  logic [7:0]  cfg_global_threshold,
    input  logic [7:0]  global_usefulness,

    input  logic        lookup_valid,
    input  logic [39:0] lookup_region,
    input  logic [1:0]  lookup_way,
    input  logic [5:0]  lookup_offset,
    input  logic [9:0]  lookup_index,
    input  logic [63:0] lookup_access_map,
    input  logic [63:0] lookup_prefetch_map,

    input  logic        access_write_valid,
    input  logic [5:0]  access_write_set,
    input  logic [1:0]  access_write_way,
    input  logic [5:0]  access_write_offset,

    input  logic        kill_valid,
    input  logic [5:0]  kill_set,
    input  logic [1:0]  kill_way,

    input  logic        lookup_word_valid,
    input  logic [63:0] lookup_word,
    input  logic        chain_start_valid,
    input  logic [1:0]  chain_start_slot,
    input  logic [2:0]  step_valid,
    input  logic [1:0]  step_slot0,
    input  logic [1:0]  step_slot1,
    input  logic [1:0]  step_slot2,
    input  logic [5:0]  step_offset0,
    input  logic [5:0]  step_offset1,
    input  logic [5:0]  step_offset2,
    input  logic [9:0]  step_index0,
    input  logic [9:0]  step_index1,
    input  logic [9:0]  step_index2,
    input  logic [63:0] step_word0,
    input  logic [63:0] step_word1,
    input  logic [63:0] step_word2,

    output logic [1:0]  mark_write_valid,
    output logic [6:0]  mark_write_row0,
    output logic [6:0]  mark_write_row1,
    output logic [63:0] mark_write_bits0,
    output logic [63:0] mark_write_bits1,
    input  logic [1:0]  mark_write_ready,

    output logic        line_valid,
    output logic [45:0] line_addr,
    output logic        line_level,
    output logic [9:0]  line_index,
    input  logic        line_duplicate,
    input  logic        enqueue_ready,

    output logic [3:0]  event_masks_filtered,
    output logic [3:0]  event_masks_dropped
);

    localparam int CONTEXTS = 4;
    localparam int WORDS = 4;
    localparam int MARK_ENTRIES = 8;
    localparam int FIFO_ENTRIES = 8;

    // lines t + 1 to t + 8 of a 64-line map, zero above line 63
    function automatic logic [7:0] lines_above(input logic [63:0] map, input logic [5:0] offset);
        logic [6:0]  first;
        logic [7:0]  bytes [9];
        logic [15:0] pair;
        first = {1'b0, offset} + 7'd1;
        for (int index = 0; index < 8; index++) begin
            bytes[index] = map[8*index +: 8];
        end
        bytes[8] = 8'd0;
        pair = {bytes[{1'b0, first[5:3]} + 4'd1], bytes[{1'b0, first[5:3]}]};
        lines_above = first[6] ? 8'd0 : 8'(pair >> first[2:0]);
    endfunction

    // an 8-line mask placed in a 64-line map from its base line t + 1
    function automatic logic [63:0] place_mask(input logic [7:0] mask, input logic [5:0] base);
        place_mask = {56'd0, mask} << base;
    endfunction

    // a mask at offset from_offset seen in the frame of offset to_offset
    function automatic logic [7:0] realign(input logic [7:0] mask, input logic [5:0] from_offset,
                                           input logic [5:0] to_offset);
        logic [6:0]  distance;
        logic [23:0] wide;
        wide = {8'd0, mask, 8'd0};
        realign = 8'd0;
        if (to_offset >= from_offset) begin
            distance = {1'b0, to_offset} - {1'b0, from_offset};
            if (distance < 7'd8) begin
                realign = 8'(wide >> (distance + 7'd8));
            end
        end else begin
            distance = {1'b0, from_offset} - {1'b0, to_offset};
            if (distance < 7'd8) begin
                realign = 8'(wide >> (7'd8 - distance));
            end
        end
    endfunction

    // a result chosen by the outcome of earlier words, bit i for word i
    // the earliest word selects first, so the latest one passes a single select
    function automatic logic select_case(input logic [7:0] cases, input logic [2:0] earlier);
        logic [7:0] level;
        level = cases;
        for (int stage = 0; stage < 3; stage++) begin
            for (int index = 0; index < 4; index++) begin
                level[index] = earlier[stage] ? level[2*index+1] : level[2*index];
            end
        end
        select_case = level[0];
    endfunction

    function automatic logic [3:0] below(input int word);
        below = 4'((1 << word) - 1);
    endfunction

    function automatic logic [2:0] count_ones(input logic [3:0] value);
        count_ones = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
    endfunction

    function automatic logic [15:0] lfsr_shift(input logic [15:0] value);
        lfsr_shift = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    // context 0 is the lookup, contexts 1 to 3 are chain slots 0 to 2
    logic [39:0] context_region [CONTEXTS];
    logic [1:0]  context_way [CONTEXTS];
    logic [63:0] context_map [CONTEXTS];
    logic [5:0]  lookup_offset_held;
    logic [9:0]  lookup_index_held;

    // mark buffer, row is {set, way}
    logic [MARK_ENTRIES-1:0] mark_valid;
    logic [7:0]              mark_row [MARK_ENTRIES];
    logic [63:0]             mark_lines [MARK_ENTRIES];
    logic [MARK_ENTRIES-1:0] mark_older [MARK_ENTRIES];

    // accepted masks of the previous cycle
    logic [WORDS-1:0]        staged_valid;
    logic [7:0]              staged_pending [WORDS];
    logic [5:0]              staged_base [WORDS];
    logic [7:0]              staged_row [WORDS];
    logic [MARK_ENTRIES-1:0] staged_target [WORDS];
    logic [WORDS-1:0]        staged_allocate;
    logic [39:0]             staged_region [WORDS];
    logic [7:0]              staged_lines [WORDS];
    logic [7:0]              staged_l2 [WORDS];
    logic [9:0]              staged_index [WORDS];

    // mask fifo and expander
    logic [39:0] fifo_region [FIFO_ENTRIES];
    logic [5:0]  fifo_base [FIFO_ENTRIES];
    logic [7:0]  fifo_lines [FIFO_ENTRIES];
    logic [7:0]  fifo_l2 [FIFO_ENTRIES];
    logic [9:0]  fifo_index [FIFO_ENTRIES];
    logic [2:0]  fifo_head;
    logic [3:0]  fifo_held;
    logic [7:0]  expander_sent;

    logic [15:0] lfsr;

    // staged masks placed in their rows
    logic [63:0] staged_placed [WORDS];

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            staged_placed[word] = place_mask(staged_pending[word], staged_base[word]);
        end
    end

    // mark buffer with the staged masks merged
    logic [MARK_ENTRIES-1:0] staged_merged;
    logic [MARK_ENTRIES-1:0] staged_allocated;
    logic [MARK_ENTRIES-1:0] mark_valid_now;
    logic [7:0]              mark_row_now [MARK_ENTRIES];
    logic [63:0]             mark_lines_now [MARK_ENTRIES];
    logic [MARK_ENTRIES-1:0] mark_older_now [MARK_ENTRIES];

    always_comb begin
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            staged_merged[entry] = 1'b0;
            staged_allocated[entry] = 1'b0;
            mark_row_now[entry] = mark_row[entry];
            mark_lines_now[entry] = mark_lines[entry];
            for (int word = 0; word < WORDS; word++) begin
                if (staged_valid[word] && staged_target[word][entry] && staged_allocate[word]) begin
                    staged_allocated[entry] = 1'b1;
                    mark_row_now[entry] = staged_row[word];
                end
            end
            if (staged_allocated[entry]) begin
                mark_lines_now[entry] = '0;
            end
            for (int word = 0; word < WORDS; word++) begin
                if (staged_valid[word] && staged_target[word][entry]) begin
                    staged_merged[entry] = 1'b1;
                    mark_lines_now[entry] = mark_lines_now[entry] | staged_placed[word];
                end
            end
            mark_valid_now[entry] = mark_valid[entry] || staged_merged[entry];
        end

        // entries allocated together are ordered by index
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            for (int other = 0; other < MARK_ENTRIES; other++) begin
                if (staged_allocated[entry] && staged_allocated[other]) begin
                    mark_older_now[entry][other] = entry < other;
                end else if (staged_allocated[other]) begin
                    mark_older_now[entry][other] = 1'b1;
                end else if (staged_allocated[entry]) begin
                    mark_older_now[entry][other] = 1'b0;
                end else begin
                    mark_older_now[entry][other] = mark_older[entry][other];
                end
            end
        end
    end

    // mark buffer writes
    // entries allocated by the staged masks are younger than every other entry, so the oldest
    // entry of a macro is searched among the other entries first, with the older matrix as held
    // a killed entry is passed over, so the next oldest entry of its macro takes the write port
    logic [WORDS-1:0]        staged_killed;
    logic [MARK_ENTRIES-1:0] mark_killed;
    logic [MARK_ENTRIES-1:0] held_candidate [2];
    logic [MARK_ENTRIES-1:0] held_oldest [2];
    logic [MARK_ENTRIES-1:0] new_candidate [2];
    logic [MARK_ENTRIES-1:0] new_oldest [2];
    logic [MARK_ENTRIES-1:0] mark_oldest [2];
    logic [MARK_ENTRIES-1:0] mark_written;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            staged_killed[word] = kill_valid && staged_row[word] == {kill_set, kill_way};
        end
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            mark_killed[entry] = kill_valid && mark_valid_now[entry] && mark_row[entry] == {kill_set, kill_way};
            for (int macro = 0; macro < 2; macro++) begin
                new_candidate[macro][entry] = 1'b0;
            end
            for (int word = 0; word < WORDS; word++) begin
                if (staged_valid[word] && staged_allocate[word] && staged_target[word][entry]) begin
                    mark_killed[entry] = staged_killed[word];
                    new_candidate[staged_row[word][1]][entry] = !staged_killed[word];
                end
            end
        end

        for (int macro = 0; macro < 2; macro++) begin
            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                held_candidate[macro][entry] = mark_valid_now[entry] && !staged_allocated[entry]
                    && !mark_killed[entry] && mark_row[entry][1] == macro[0];
            end
            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                held_oldest[macro][entry] = held_candidate[macro][entry];
                new_oldest[macro][entry] = new_candidate[macro][entry];
                for (int other = 0; other < MARK_ENTRIES; other++) begin
                    if (other != entry && held_candidate[macro][other] && mark_older[other][entry]) begin
                        held_oldest[macro][entry] = 1'b0;
                    end
                    if (other < entry && new_candidate[macro][other]) begin
                        new_oldest[macro][entry] = 1'b0;
                    end
                end
            end
            mark_oldest[macro] = held_candidate[macro] != '0 ? held_oldest[macro] : new_oldest[macro];
        end

        mark_written = mark_oldest[0] & {MARK_ENTRIES{mark_write_ready[0]}};
        mark_written = mark_written | (mark_oldest[1] & {MARK_ENTRIES{mark_write_ready[1]}});
    end

    always_comb begin
        mark_write_valid[0] = mark_write_ready[0] && mark_oldest[0] != '0;
        mark_write_valid[1] = mark_write_ready[1] && mark_oldest[1] != '0;
        mark_write_row0 = '0;
        mark_write_row1 = '0;
        mark_write_bits0 = '0;
        mark_write_bits1 = '0;
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            if (mark_oldest[0][entry]) begin
                mark_write_row0 = mark_write_row0 | {mark_row_now[entry][0], mark_row_now[entry][7:2]};
                mark_write_bits0 = mark_write_bits0 | mark_lines_now[entry];
            end
            if (mark_oldest[1][entry]) begin
                mark_write_row1 = mark_write_row1 | {mark_row_now[entry][0], mark_row_now[entry][7:2]};
                mark_write_bits1 = mark_write_bits1 | mark_lines_now[entry];
            end
        end
    end

    // contexts with the staged masks of their row
    // a context holds the access and prefetched bitmaps together with the lines held for its row in
    // the mark buffer, so it follows merges instead of mark writes
    logic [7:0]              context_row [CONTEXTS];
    logic [63:0]             context_map_now [CONTEXTS];
    logic [63:0]             context_map_updated [CONTEXTS];
    logic [CONTEXTS-1:0]     context_staged_hit;
    logic [MARK_ENTRIES-1:0] context_entry [CONTEXTS];
    logic [CONTEXTS-1:0]     context_has_entry;
    logic [CONTEXTS-1:0]     context_access_hit;
    logic [CONTEXTS-1:0]     context_same_row [CONTEXTS];
    logic [7:0]              lookup_row;
    logic [7:0]              access_write_row;

    always_comb begin
        lookup_row = {lookup_region[5:0], lookup_way};
        access_write_row = {access_write_set, access_write_way};

        for (int index = 0; index < CONTEXTS; index++) begin
            context_row[index] = {context_region[index][5:0], context_way[index]};
        end

        for (int index = 0; index < CONTEXTS; index++) begin
            context_map_now[index] = context_map[index];
            context_staged_hit[index] = 1'b0;
            for (int word = 0; word < WORDS; word++) begin
                if (staged_valid[word] && staged_row[word] == context_row[index]) begin
                    context_map_now[index] = context_map_now[index] | staged_placed[word];
                    context_staged_hit[index] = 1'b1;
                end
            end

            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                context_entry[index][entry] = mark_valid_now[entry] && mark_row_now[entry] == context_row[index];
            end
            context_has_entry[index] = context_entry[index] != '0;
            context_access_hit[index] = access_write_valid && access_write_row == context_row[index];
            context_map_updated[index] = context_map_now[index];
            if (context_access_hit[index]) begin
                context_map_updated[index][access_write_offset] = 1'b1;
            end
            for (int other = 0; other < CONTEXTS; other++) begin
                context_same_row[index][other] = context_row[index] == context_row[other];
            end
        end
    end

    // lookup context as it stands at the start of T5
    logic [63:0] lookup_map_in;

    always_comb begin
        lookup_map_in = lookup_access_map | lookup_prefetch_map;
        if (access_write_valid && access_write_row == lookup_row) begin
            lookup_map_in[access_write_offset] = 1'b1;
        end
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            if (mark_valid_now[entry] && mark_row_now[entry] == lookup_row) begin
                lookup_map_in = lookup_map_in | mark_lines_now[entry];
            end
        end
    end

    // a chain slot copies the lookup context in the cycle its chain starts
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
        logic        load;
        logic        load_possible;
        logic [39:0] region_in;
        logic [1:0]  way_in;
        logic [63:0] map_in;
        logic        context_clk;
        logic [39:0] region;
        logic [1:0]  way;
        logic [63:0] map;

        if (index == 0) begin : g_lookup
            assign load = lookup_valid;
            assign load_possible = lookup_valid;
            assign region_in = lookup_region;
            assign way_in = lookup_way;
            assign map_in = lookup_map_in;
        end else begin : g_chain
            assign load = chain_start_valid && chain_start_slot == 2'(index - 1);
            assign load_possible = lookup_word_valid;
            assign region_in = context_region[0];
            assign way_in = context_way[0];
            assign map_in = context_map_updated[0];
        end

        // a chain slot's gate opens on every looked-up word, since a chain starts only from one, and a slot that
        // does not load keeps its contents when its gate opens; the chain start decision itself comes too late
        // in the cycle for the gate's enable
        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | load_possible | context_access_hit[index] | context_staged_hit[index]),
            .test_enable (scan_en),
            .gated_clk   (context_clk)
        );

        always_ff @(posedge context_clk) begin
            if (load) begin
                region <= region_in;
                way <= way_in;
                map <= map_in;
            end else begin
                map <= context_map_updated[index];
            end
        end

        assign context_region[index] = region;
        assign context_way[index] = way;
        assign context_map[index] = map;
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            lookup_offset_held <= lookup_offset;
            lookup_index_held <= lookup_index;
        end
    end

    // words in processing order
    logic [WORDS-1:0] word_valid;
    logic [63:0]      word_data [WORDS];
    logic [5:0]       word_offset [WORDS];
    logic [1:0]       word_context [WORDS];
    logic [39:0]      word_region [WORDS];
    logic [7:0]       word_row [WORDS];
    logic [5:0]       word_base [WORDS];
    logic [9:0]       word_index [WORDS];

    always_comb begin
        word_valid = {step_valid, lookup_word_valid};
        word_data[0] = lookup_word;
        word_data[1] = step_word0;
        word_data[2] = step_word1;
        word_data[3] = step_word2;
        word_offset[0] = lookup_offset_held;
        word_offset[1] = step_offset0;
        word_offset[2] = step_offset1;
        word_offset[3] = step_offset2;
        word_index[0] = lookup_index_held;
        word_index[1] = step_index0;
        word_index[2] = step_index1;
        word_index[3] = step_index2;
        word_context[0] = 2'd0;
        word_context[1] = step_slot0 + 2'd1;
        word_context[2] = step_slot1 + 2'd1;
        word_context[3] = step_slot2 + 2'd1;
        for (int word = 0; word < WORDS; word++) begin
            word_region[word] = context_region[word_context[word]];
            word_row[word] = context_row[word_context[word]];
            word_base[word] = word_offset[word] + 6'd1;
        end
    end

    // word-independent terms
    logic [7:0]              word_blocked [WORDS];
    logic [7:0]              word_clip [WORDS];
    logic [WORDS-1:0]        word_has_entry;
    logic [WORDS-1:0]        word_same_row [WORDS];
    logic [15:0]             lfsr_after [WORDS+1];
    logic [WORDS-1:0]        drop_after;
    logic                    global_low;
    logic [MARK_ENTRIES-1:0] free_pick [WORDS];
    logic [MARK_ENTRIES-1:0] free_left;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            word_blocked[word] = lines_above(context_map_now[word_context[word]], word_offset[word]);
            for (int line = 0; line < 8; line++) begin
                word_clip[word][line] = {1'b0, word_offset[word]} + 7'(line) < 7'd63;
            end
            word_has_entry[word] = context_has_entry[word_context[word]];
            for (int earlier = 0; earlier < WORDS; earlier++) begin
                word_same_row[word][earlier] = earlier < word
                    && context_same_row[word_context[word]][word_context[earlier]];
            end
        end

        lfsr_after[0] = lfsr;
        for (int count = 1; count <= WORDS; count++) begin
            lfsr_after[count] = lfsr_shift(lfsr_after[count - 1]);
        end
        for (int count = 0; count < WORDS; count++) begin
            drop_after[count] = lfsr_after[count][3:0] < cfg_drop_rate;
        end

        global_low = global_usefulness < cfg_global_threshold;

        // free mark entries, lowest first
        free_left = ~mark_valid_now;
        for (int count = 0; count < WORDS; count++) begin
            free_pick[count] = free_left & (~free_left + 1'b1);
            free_left = free_left & ~free_pick[count];
        end
    end

    // mask formation
    logic [7:0]       l2_mask [WORDS];
    logic [7:0]       candidate [WORDS];
    logic [WORDS-1:0] candidate_any;
    logic [WORDS-1:0] grade_pass;
    logic [WORDS-1:0] grade_decide;
    logic [3:0]       confidence;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            l2_mask[word] = '0;
            candidate[word] = '0;
            for (int slot = 0; slot < 4; slot++) begin
                confidence = word_data[word][12*slot+8 +: 4];
                if (confidence >= cfg_l2_threshold) begin
                    l2_mask[word] = l2_mask[word] | word_data[word][12*slot +: 8];
                end
                if (confidence >= cfg_l2_threshold || confidence >= cfg_pf_threshold) begin
                    candidate[word] = candidate[word] | word_data[word][12*slot +: 8];
                end
            end
            l2_mask[word] = l2_mask[word] & word_clip[word];
            candidate[word] = candidate[word] & word_clip[word] & {8{word_valid[word]}};
            candidate_any[word] = candidate[word] != '0;

            grade_pass[word] = word_data[word][49:48] == 2'd3 || (word_data[word][49:48] == 2'd2 && !global_low);
            grade_decide[word] = word_data[word][49:48] == 2'd1 || (word_data[word][49:48] == 2'd2 && global_low);
        end
    end

    // usefulness filter
    // the lfsr value of each word is chosen by the decisions of the earlier words
    logic [WORDS-1:0] decision;
    logic [2:0]       earlier_decisions;
    logic [7:0]       lfsr_drop_given [WORDS];
    logic [WORDS-1:0] lfsr_drop;
    logic [WORDS-1:0] survive;
    logic [WORDS-1:0] filtered;
    logic [2:0]       decision_count;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            decision[word] = candidate_any[word] && grade_decide[word];
            for (int earlier_case = 0; earlier_case < 8; earlier_case++) begin
                lfsr_drop_given[word][earlier_case] = drop_after[2'(count_ones(4'(earlier_case) & below(word)))];
            end
        end

        for (int word = 0; word < WORDS; word++) begin
            earlier_decisions = decision[2:0] & 3'(below(word));
            lfsr_drop[word] = select_case(lfsr_drop_given[word], earlier_decisions);
            survive[word] = grade_pass[word] || (grade_decide[word] && !lfsr_drop[word]);
            survive[word] = survive[word] && candidate_any[word];
            filtered[word] = candidate_any[word] && !survive[word];
        end

        decision_count = count_ones(decision);
    end

    assign event_masks_filtered = filtered;

    always_ff @(posedge clk) begin
        if (reset) begin
            lfsr <= 16'hACE1;
        end else begin
            lfsr <= lfsr_after[decision_count];
        end
    end

    // clearing against the bitmaps and the mark buffer at the start of the cycle
    // the filter result joins only at acceptance, so it stays off the clearing path
    logic [7:0] pending [WORDS];
    logic [7:0] overlap [WORDS][WORDS];

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            pending[word] = candidate[word] & ~word_blocked[word];
        end

        // lines of earlier words of the same set and way, in the frame of the later word
        for (int word = 0; word < WORDS; word++) begin
            for (int earlier = 0; earlier < WORDS; earlier++) begin
                overlap[word][earlier] = '0;
                if (word_same_row[word][earlier]) begin
                    overlap[word][earlier] = realign(pending[earlier], word_offset[earlier], word_offset[word]);
                end
            end
        end
    end

    // masks in the fifo entries and in the staging registers
    logic [2:0] staged_count;
    logic [3:0] fifo_count;

    assign staged_count = count_ones(staged_valid);
    assign fifo_count = fifo_held + {1'b0, staged_count};

    // every word is evaluated for each case of earlier acceptances, so that the acceptance
    // chain through the four words is a chain of selects
    logic [7:0]              nonzero_given [WORDS];
    logic [7:0]              room_given [WORDS];
    logic [7:0]              allocate_given [WORDS];
    logic [MARK_ENTRIES-1:0] target_given [WORDS][8];
    logic [3:0]              fifo_room_for;
    logic [7:0]              covered;
    logic [2:0]              case_allocations;
    logic [2:0]              case_accepted;
    logic                    case_same;
    logic [1:0]              allocations_before [WORDS];
    logic [1:0]              shared_allocations;

    always_comb begin
        for (int count = 0; count < WORDS; count++) begin
            fifo_room_for[count] = {1'b0, fifo_count} + 5'(count) < 5'(FIFO_ENTRIES);
        end

        for (int word = 0; word < WORDS; word++) begin
            for (int earlier_case = 0; earlier_case < 8; earlier_case++) begin
                covered = '0;
                for (int earlier = 0; earlier < WORDS - 1; earlier++) begin
                    if (earlier_case[earlier]) begin
                        covered = covered | overlap[word][earlier];
                    end
                end
                nonzero_given[word][earlier_case] = (pending[word] & ~covered) != '0;
            end
        end

        for (int earlier_case = 0; earlier_case < 8; earlier_case++) begin
            case_allocations = '0;
            case_accepted = '0;
            for (int word = 0; word < WORDS; word++) begin
                // a word of a row that an earlier word allocates shares the entry of the first one
                allocations_before[word] = case_allocations[1:0];
                case_same = 1'b0;
                shared_allocations = case_allocations[1:0];
                for (int earlier = 0; earlier < WORDS - 1; earlier++) begin
                    if (earlier < word && earlier_case[earlier] && word_same_row[word][earlier] && !case_same) begin
                        case_same = 1'b1;
                        shared_allocations = allocations_before[earlier];
                    end
                end
                target_given[word][earlier_case] = free_pick[shared_allocations];
                if (word_has_entry[word]) begin
                    target_given[word][earlier_case] = context_entry[word_context[word]];
                end

                room_given[word][earlier_case] = fifo_room_for[case_accepted[1:0]]
                    && (word_has_entry[word] || case_same || free_pick[case_allocations[1:0]] != '0);
                allocate_given[word][earlier_case] = !word_has_entry[word] && !case_same;

                if (word < WORDS - 1 && earlier_case[word]) begin
                    case_accepted = case_accepted + 3'd1;
                    if (!word_has_entry[word] && !case_same) begin
                        case_allocations = case_allocations + 3'd1;
                    end
                end
            end
        end
    end

    // acceptance in processing order
    logic [7:0]              accept_given [WORDS];
    logic [7:0]              drop_given [WORDS];
    logic [WORDS-1:0]        accepted;
    logic [WORDS-1:0]        dropped;
    logic [WORDS-1:0]        allocate;
    logic [MARK_ENTRIES-1:0] target [WORDS];
    logic [7:0]              cleared [WORDS];
    logic [2:0]              earlier_accepted;
    logic [7:0]              cleared_covered;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            accept_given[word] = nonzero_given[word] & room_given[word] & {8{survive[word]}};
            drop_given[word] = nonzero_given[word] & ~room_given[word] & {8{survive[word]}};
        end

        accepted = '0;
        for (int word = 0; word < WORDS; word++) begin
            earlier_accepted = accepted[2:0];
            accepted[word] = select_case(accept_given[word], earlier_accepted);
            dropped[word] = select_case(drop_given[word], earlier_accepted);
            allocate[word] = allocate_given[word][earlier_accepted];
            target[word] = target_given[word][earlier_accepted];
        end

        for (int word = 0; word < WORDS; word++) begin
            cleared_covered = '0;
            for (int earlier = 0; earlier < WORDS - 1; earlier++) begin
                if (earlier < word && accepted[earlier]) begin
                    cleared_covered = cleared_covered | overlap[word][earlier];
                end
            end
            cleared[word] = pending[word] & ~cleared_covered;
        end
    end

    assign event_masks_dropped = dropped;

    // accepted masks are staged for one cycle and merged from the registers in the next one,
    // which keeps the 64-line merges and the fifo write off the acceptance path
    for (genvar word = 0; word < WORDS; word++) begin : g_staged
        logic                    staged_clk;
        logic [7:0]              pending_held;
        logic [5:0]              base_held;
        logic [7:0]              row_held;
        logic [MARK_ENTRIES-1:0] target_held;
        logic                    allocate_held;
        logic [39:0]             region_held;
        logic [7:0]              lines_held;
        logic [7:0]              l2_held;
        logic [9:0]              index_held;
        logic                    valid_held;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | word_valid[word]),
            .test_enable (scan_en),
            .gated_clk   (staged_clk)
        );

        always_ff @(posedge staged_clk) begin
            pending_held <= pending[word];
            base_held <= word_base[word];
            row_held <= word_row[word];
            target_held <= target[word];
            allocate_held <= allocate[word];
            region_held <= word_region[word];
            lines_held <= cleared[word];
            l2_held <= cleared[word] & l2_mask[word];
            index_held <= word_index[word];
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_held <= 1'b0;
            end else begin
                valid_held <= accepted[word];
            end
        end

        assign staged_valid[word] = valid_held;
        assign staged_pending[word] = pending_held;
        assign staged_base[word] = base_held;
        assign staged_row[word] = row_held;
        assign staged_target[word] = target_held;
        assign staged_allocate[word] = allocate_held;
        assign staged_region[word] = region_held;
        assign staged_lines[word] = lines_held;
        assign staged_l2[word] = l2_held;
        assign staged_index[word] = index_held;
    end

    // mark buffer update
    for (genvar entry = 0; entry < MARK_ENTRIES; entry++) begin : g_mark
        logic                    entry_clk;
        logic                    valid;
        logic [7:0]              row;
        logic [63:0]             lines;
        logic [MARK_ENTRIES-1:0] older;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | staged_merged[entry] | mark_written[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            row <= mark_row_now[entry];
            if (mark_written[entry]) begin
                lines <= '0;
            end else begin
                lines <= mark_lines_now[entry];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid <= 1'b0;
                older <= '0;
            end else begin
                valid <= mark_valid_now[entry] && !mark_killed[entry] && !mark_written[entry];
                older <= mark_older_now[entry];
            end
        end

        assign mark_valid[entry] = valid;
        assign mark_row[entry] = row;
        assign mark_lines[entry] = lines;
        assign mark_older[entry] = older;
    end

    // mask fifo
    // masks accepted in the previous cycle are written from the staging registers behind the
    // masks already held
    logic [2:0]       fifo_tail;
    logic [WORDS-1:0] staged_first;

    always_comb begin
        fifo_tail = fifo_head + fifo_held[2:0];
        staged_first = staged_valid & (~staged_valid + 1'b1);
    end

    for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo
        logic [2:0]       rank;
        logic [WORDS-1:0] source;
        logic [39:0]      region_in;
        logic [5:0]       base_in;
        logic [7:0]       lines_in;
        logic [7:0]       l2_in;
        logic [9:0]       index_in;
        logic             entry_clk;
        logic [39:0]      region;
        logic [5:0]       base;
        logic [7:0]       lines;
        logic [7:0]       l2;
        logic [9:0]       index;

        always_comb begin
            rank = 3'(entry) - fifo_tail;
            source = '0;
            for (int word = 0; word < WORDS; word++) begin
                if (staged_valid[word] && count_ones(staged_valid & below(word)) == rank) begin
                    source[word] = 1'b1;
                end
            end

            region_in = '0;
            base_in = '0;
            lines_in = '0;
            l2_in = '0;
            index_in = '0;
            for (int word = 0; word < WORDS; word++) begin
                if (source[word]) begin
                    region_in = region_in | staged_region[word];
                    base_in = base_in | staged_base[word];
                    lines_in = lines_in | staged_lines[word];
                    l2_in = l2_in | staged_l2[word];
                    index_in = index_in | staged_index[word];
                end
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | source != '0),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            region <= region_in;
            base <= base_in;
            lines <= lines_in;
            l2 <= l2_in;
            index <= index_in;
        end

        assign fifo_region[entry] = region;
        assign fifo_base[entry] = base;
        assign fifo_lines[entry] = lines;
        assign fifo_l2[entry] = l2;
        assign fifo_index[entry] = index;
    end

    // expander
    // the next line is found in the fifo head and in every staging register at once, and the
    // head mask, which is in the staging registers while the fifo entries hold none, selects last
    localparam int SOURCES = WORDS + 1;

    logic [39:0]        source_region [SOURCES];
    logic [5:0]         source_base [SOURCES];
    logic [7:0]         source_lines [SOURCES];
    logic [7:0]         source_l2 [SOURCES];
    logic [9:0]         source_index [SOURCES];
    logic [7:0]         source_remaining [SOURCES];
    logic [7:0]         source_lowest [SOURCES];
    logic [5:0]         source_offset [SOURCES];
    logic [SOURCES-1:0] source_last;
    logic [SOURCES-1:0] source_level;
    logic               source_lower;
    logic [SOURCES-1:0] head_source;
    logic [39:0]        head_region;
    logic [5:0]         head_offset;
    logic [7:0]         head_lowest;
    logic               head_level;
    logic               head_last;
    logic [9:0]         head_index;
    logic               fifo_pop;

    always_comb begin
        source_region[0] = fifo_region[fifo_head];
        source_base[0] = fifo_base[fifo_head];
        source_lines[0] = fifo_lines[fifo_head];
        source_l2[0] = fifo_l2[fifo_head];
        source_index[0] = fifo_index[fifo_head];
        for (int word = 0; word < WORDS; word++) begin
            source_region[word + 1] = staged_region[word];
            source_base[word + 1] = staged_base[word];
            source_lines[word + 1] = staged_lines[word];
            source_l2[word + 1] = staged_l2[word];
            source_index[word + 1] = staged_index[word];
        end

        for (int source = 0; source < SOURCES; source++) begin
            source_remaining[source] = source_lines[source] & ~expander_sent;
            source_lower = 1'b0;
            for (int line = 0; line < 8; line++) begin
                source_lowest[source][line] = source_remaining[source][line] && !source_lower;
                source_lower = source_lower || source_remaining[source][line];
            end
            source_last[source] = (source_remaining[source] & ~source_lowest[source]) == '0;
            source_level[source] = (source_l2[source] & source_lowest[source]) == '0;
            source_offset[source] = '0;
            for (int line = 0; line < 8; line++) begin
                if (source_lowest[source][line]) begin
                    source_offset[source] = source_offset[source] | (source_base[source] + 6'(line));
                end
            end
        end

        head_source = {staged_first, 1'b0};
        if (fifo_held != '0) begin
            head_source = SOURCES'(1);
        end
        head_region = '0;
        head_offset = '0;
        head_lowest = '0;
        head_level = 1'b0;
        head_last = 1'b0;
        head_index = '0;
        for (int source = 0; source < SOURCES; source++) begin
            if (head_source[source]) begin
                head_region = head_region | source_region[source];
                head_offset = head_offset | source_offset[source];
                head_lowest = head_lowest | source_lowest[source];
                head_level = head_level | source_level[source];
                head_last = head_last | source_last[source];
                head_index = head_index | source_index[source];
            end
        end
    end

    // a duplicate line still takes its cycle, so the expander needs no duplicate result
    assign line_valid = (fifo_held != '0 || staged_valid != '0) && enqueue_ready;
    assign line_addr = {head_region, head_offset};
    assign line_level = head_level;
    assign line_index = head_index;
    assign fifo_pop = line_valid && head_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            expander_sent <= '0;
        end else if (fifo_pop) begin
            expander_sent <= '0;
        end else if (line_valid) begin
            expander_sent <= expander_sent | head_lowest;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_head <= '0;
            fifo_held <= '0;
        end else begin
            fifo_head <= fifo_head + {2'd0, fifo_pop};
            fifo_held <= fifo_count - {3'd0, fifo_pop};
        end
    end

endmodule
