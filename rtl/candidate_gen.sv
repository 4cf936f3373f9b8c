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
    input  logic        line_duplicate,
    input  logic        enqueue_ready,

    output logic [2:0]  event_masks_filtered,
    output logic [2:0]  event_masks_dropped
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

    // an 8-line mask at t + 1 placed in a 64-line map
    function automatic logic [63:0] place_mask(input logic [7:0] mask, input logic [5:0] offset);
        logic [63:0] wide;
        wide = {55'd0, mask, 1'b0};
        place_mask = wide << offset;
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

    function automatic logic [15:0] lfsr_shift(input logic [15:0] value);
        lfsr_shift = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    // context 0 is the lookup, contexts 1 to 3 are chain slots 0 to 2
    logic [39:0] context_region [CONTEXTS];
    logic [1:0]  context_way [CONTEXTS];
    logic [63:0] context_map [CONTEXTS];
    logic [5:0]  lookup_offset_held;

    // mark buffer
    logic [MARK_ENTRIES-1:0] mark_valid;
    logic [5:0]              mark_set [MARK_ENTRIES];
    logic [1:0]              mark_way [MARK_ENTRIES];
    logic [63:0]             mark_lines [MARK_ENTRIES];
    logic [MARK_ENTRIES-1:0] mark_older [MARK_ENTRIES];

    // mask fifo and expander
    logic [39:0] fifo_region [FIFO_ENTRIES];
    logic [5:0]  fifo_base [FIFO_ENTRIES];
    logic [7:0]  fifo_lines [FIFO_ENTRIES];
    logic [7:0]  fifo_l2 [FIFO_ENTRIES];
    logic [2:0]  fifo_head;
    logic [3:0]  fifo_count;
    logic [7:0]  expander_sent;

    logic [15:0] lfsr;

    // mark buffer writes
    // a killed entry is passed over, so the next oldest entry of its macro takes the write port
    logic [MARK_ENTRIES-1:0] mark_killed;
    logic [MARK_ENTRIES-1:0] mark_candidate [2];
    logic [MARK_ENTRIES-1:0] mark_oldest [2];
    logic [MARK_ENTRIES-1:0] mark_written;

    always_comb begin
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            mark_killed[entry] = kill_valid && mark_valid[entry]
                && {mark_set[entry], mark_way[entry]} == {kill_set, kill_way};
        end

        for (int macro = 0; macro < 2; macro++) begin
            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                mark_candidate[macro][entry] = mark_valid[entry] && !mark_killed[entry]
                    && mark_way[entry][1] == macro[0];
            end
            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                mark_oldest[macro][entry] = mark_candidate[macro][entry];
                for (int other = 0; other < MARK_ENTRIES; other++) begin
                    if (other != entry && mark_candidate[macro][other] && mark_older[other][entry]) begin
                        mark_oldest[macro][entry] = 1'b0;
                    end
                end
            end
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
                mark_write_row0 = mark_write_row0 | {mark_way[entry][0], mark_set[entry]};
                mark_write_bits0 = mark_write_bits0 | mark_lines[entry];
            end
            if (mark_oldest[1][entry]) begin
                mark_write_row1 = mark_write_row1 | {mark_way[entry][0], mark_set[entry]};
                mark_write_bits1 = mark_write_bits1 | mark_lines[entry];
            end
        end
    end

    // context view of the mark buffer and of this cycle's access write
    logic [MARK_ENTRIES-1:0] context_entry [CONTEXTS];
    logic [CONTEXTS-1:0]     context_has_entry;
    logic [CONTEXTS-1:0]     context_access_hit;
    logic [CONTEXTS-1:0]     context_same_row [CONTEXTS];
    logic [MARK_ENTRIES-1:0] lookup_entry;
    logic [CONTEXTS-1:0]     lookup_same_row;

    logic [7:0]              context_row [CONTEXTS];
    logic [7:0]              mark_row [MARK_ENTRIES];
    logic [7:0]              lookup_row;

    always_comb begin
        for (int index = 0; index < CONTEXTS; index++) begin
            context_row[index] = {context_region[index][5:0], context_way[index]};
        end
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            mark_row[entry] = {mark_set[entry], mark_way[entry]};
        end
        lookup_row = {lookup_region[5:0], lookup_way};

        for (int index = 0; index < CONTEXTS; index++) begin
            for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
                context_entry[index][entry] = mark_valid[entry] && mark_row[entry] == context_row[index];
            end
            context_has_entry[index] = context_entry[index] != '0;
            context_access_hit[index] = access_write_valid
                && {access_write_set, access_write_way} == context_row[index];
            for (int other = 0; other < CONTEXTS; other++) begin
                context_same_row[index][other] = context_row[index] == context_row[other];
            end
            lookup_same_row[index] = context_row[index] == lookup_row;
        end

        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            lookup_entry[entry] = mark_valid[entry] && mark_row[entry] == lookup_row;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            lookup_offset_held <= lookup_offset;
        end
    end

    // words in processing order
    logic [WORDS-1:0] word_valid;
    logic [63:0]      word_data [WORDS];
    logic [5:0]       word_offset [WORDS];
    logic [1:0]       word_context [WORDS];
    logic [39:0]      word_region [WORDS];
    logic [1:0]       word_way [WORDS];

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
        word_context[0] = 2'd0;
        word_context[1] = step_slot0 + 2'd1;
        word_context[2] = step_slot1 + 2'd1;
        word_context[3] = step_slot2 + 2'd1;
        for (int word = 0; word < WORDS; word++) begin
            word_region[word] = context_region[word_context[word]];
            word_way[word] = context_way[word_context[word]];
        end
    end

    // word-independent terms from registered state
    logic [7:0]              word_blocked [WORDS];
    logic [7:0]              word_clip [WORDS];
    logic [WORDS-1:0]        word_has_entry;
    logic [WORDS-1:0]        word_same_row [WORDS];
    logic [15:0]             lfsr_after [WORDS+1];
    logic [WORDS-1:0]        drop_after;
    logic                    global_low;
    logic [MARK_ENTRIES-1:0] free_pick [WORDS];

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            word_blocked[word] = lines_above(context_map[word_context[word]], word_offset[word]);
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
    end

    // free mark entries, lowest first
    logic [MARK_ENTRIES-1:0] free_left;

    always_comb begin
        free_left = ~mark_valid;
        for (int count = 0; count < WORDS; count++) begin
            free_pick[count] = free_left & (~free_left + 1'b1);
            free_left = free_left & ~free_pick[count];
        end
    end

    // mask formation
    logic [7:0]       l2_mask [WORDS];
    logic [7:0]       llc_mask [WORDS];
    logic [7:0]       candidate [WORDS];
    logic [WORDS-1:0] grade_pass;
    logic [WORDS-1:0] grade_decide;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            l2_mask[word] = '0;
            llc_mask[word] = '0;
            for (int slot = 0; slot < 4; slot++) begin
                if (word_data[word][12*slot+8 +: 4] >= cfg_l2_threshold) begin
                    l2_mask[word] = l2_mask[word] | word_data[word][12*slot +: 8];
                end else if (word_data[word][12*slot+8 +: 4] >= cfg_pf_threshold) begin
                    llc_mask[word] = llc_mask[word] | word_data[word][12*slot +: 8];
                end
            end
            l2_mask[word] = l2_mask[word] & word_clip[word];
            llc_mask[word] = llc_mask[word] & word_clip[word] & ~l2_mask[word];
            candidate[word] = (l2_mask[word] | llc_mask[word]) & {8{word_valid[word]}};

            grade_pass[word] = word_data[word][49:48] == 2'd3 || (word_data[word][49:48] == 2'd2 && !global_low);
            grade_decide[word] = word_data[word][49:48] == 2'd1 || (word_data[word][49:48] == 2'd2 && global_low);
        end
    end

    // usefulness filter
    logic [WORDS-1:0] survive;
    logic [WORDS-1:0] filtered;
    logic [2:0]       decision_count;
    logic [2:0]       filtered_count;

    always_comb begin
        decision_count = '0;
        filtered_count = '0;
        for (int word = 0; word < WORDS; word++) begin
            survive[word] = grade_pass[word] || (grade_decide[word] && !drop_after[decision_count[1:0]]);
            survive[word] = survive[word] && candidate[word] != '0;
            filtered[word] = candidate[word] != '0 && !survive[word];
            if (candidate[word] != '0 && grade_decide[word]) begin
                decision_count = decision_count + 3'd1;
            end
            if (filtered[word]) begin
                filtered_count = filtered_count + 3'd1;
            end
        end
    end

    // clearing against the bitmaps and the mark buffer at the start of the cycle
    logic [7:0] pending [WORDS];
    logic [7:0] overlap [WORDS][WORDS];
    logic [7:0] nonzero_given [WORDS];
    logic [7:0] covered;

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            pending[word] = candidate[word] & ~word_blocked[word] & {8{survive[word]}};
        end

        // overlaps with earlier words of the same set and way
        for (int word = 0; word < WORDS; word++) begin
            for (int earlier = 0; earlier < WORDS; earlier++) begin
                overlap[word][earlier] = '0;
                if (word_same_row[word][earlier]) begin
                    overlap[word][earlier] = realign(pending[earlier], word_offset[earlier], word_offset[word]);
                end
            end
        end

        // non-zero result for every set of earlier acceptances, so acceptance only selects
        for (int word = 0; word < WORDS; word++) begin
            for (int accepted_set = 0; accepted_set < 8; accepted_set++) begin
                covered = '0;
                for (int earlier = 0; earlier < WORDS - 1; earlier++) begin
                    if (accepted_set[earlier]) begin
                        covered = covered | overlap[word][earlier];
                    end
                end
                nonzero_given[word][accepted_set] = (pending[word] & ~covered) != '0;
            end
        end
    end

    // acceptance in processing order
    logic [WORDS-1:0]        accepted;
    logic [WORDS-1:0]        allocate;
    logic [WORDS-1:0]        dropped;
    logic [MARK_ENTRIES-1:0] target [WORDS];
    logic [2:0]              fifo_slot [WORDS];
    logic [7:0]              cleared [WORDS];
    logic [2:0]              accepted_count;
    logic [2:0]              allocated_count;
    logic [2:0]              dropped_count;
    logic [2:0]              earlier_accepted;
    logic                    earlier_same;
    logic                    fifo_room;
    logic                    entry_room;
    logic [7:0]              cleared_covered;
    logic [2:0]              fifo_tail;

    always_comb begin
        fifo_tail = fifo_head + fifo_count[2:0];
        accepted = '0;
        accepted_count = '0;
        allocated_count = '0;
        dropped_count = '0;
        for (int word = 0; word < WORDS; word++) begin
            earlier_accepted = '0;
            earlier_same = 1'b0;
            target[word] = free_pick[allocated_count[1:0]];
            for (int earlier = 0; earlier < WORDS - 1; earlier++) begin
                if (earlier < word) begin
                    earlier_accepted[earlier] = accepted[earlier];
                    if (accepted[earlier] && word_same_row[word][earlier]) begin
                        earlier_same = 1'b1;
                        target[word] = target[earlier];
                    end
                end
            end
            if (word_has_entry[word]) begin
                target[word] = context_entry[word_context[word]];
            end

            fifo_room = {1'b0, fifo_count} + {2'd0, accepted_count} < 5'(FIFO_ENTRIES);
            entry_room = word_has_entry[word] || earlier_same || free_pick[allocated_count[1:0]] != '0;
            accepted[word] = survive[word] && nonzero_given[word][earlier_accepted] && fifo_room && entry_room;
            dropped[word] = survive[word] && nonzero_given[word][earlier_accepted] && !(fifo_room && entry_room);
            allocate[word] = accepted[word] && !word_has_entry[word] && !earlier_same;
            fifo_slot[word] = fifo_tail + accepted_count;

            if (accepted[word]) begin
                accepted_count = accepted_count + 3'd1;
            end
            if (allocate[word]) begin
                allocated_count = allocated_count + 3'd1;
            end
            if (dropped[word]) begin
                dropped_count = dropped_count + 3'd1;
            end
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

    assign event_masks_filtered = filtered_count;
    assign event_masks_dropped = dropped_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            lfsr <= 16'hACE1;
        end else begin
            lfsr <= lfsr_after[decision_count];
        end
    end

    // mark buffer update
    logic [63:0]             placed [WORDS];
    logic [MARK_ENTRIES-1:0] merged;
    logic [MARK_ENTRIES-1:0] allocated;
    logic [63:0]             merged_lines [MARK_ENTRIES];
    logic [5:0]              new_set [MARK_ENTRIES];
    logic [1:0]              new_way [MARK_ENTRIES];

    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            placed[word] = place_mask(pending[word], word_offset[word]);
        end

        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            merged[entry] = 1'b0;
            allocated[entry] = 1'b0;
            merged_lines[entry] = '0;
            new_set[entry] = '0;
            new_way[entry] = '0;
            for (int word = 0; word < WORDS; word++) begin
                if (accepted[word] && target[word][entry]) begin
                    merged[entry] = 1'b1;
                    merged_lines[entry] = merged_lines[entry] | placed[word];
                end
                if (allocate[word] && target[word][entry]) begin
                    allocated[entry] = 1'b1;
                    new_set[entry] = word_region[word][5:0];
                    new_way[entry] = word_way[word];
                end
            end
        end
    end

    for (genvar entry = 0; entry < MARK_ENTRIES; entry++) begin : g_mark
        logic                    entry_clk;
        logic                    valid;
        logic [5:0]              set;
        logic [1:0]              way;
        logic [63:0]             lines;
        logic [MARK_ENTRIES-1:0] older;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | merged[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (allocated[entry]) begin
                set <= new_set[entry];
                way <= new_way[entry];
            end
            if (mark_written[entry] || !valid) begin
                lines <= merged_lines[entry];
            end else begin
                lines <= lines | merged_lines[entry];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid <= 1'b0;
            end else begin
                valid <= allocated[entry] || (valid && !mark_killed[entry] && (merged[entry] || !mark_written[entry]));
            end
        end

        // entries allocated in one cycle take the lower index first
        always_ff @(posedge clk) begin
            if (reset) begin
                older <= '0;
            end else begin
                for (int other = 0; other < MARK_ENTRIES; other++) begin
                    if (allocated[entry] && allocated[other]) begin
                        older[other] <= entry < other;
                    end else if (allocated[other]) begin
                        older[other] <= 1'b1;
                    end else if (allocated[entry]) begin
                        older[other] <= 1'b0;
                    end
                end
            end
        end

        assign mark_valid[entry] = valid;
        assign mark_set[entry] = set;
        assign mark_way[entry] = way;
        assign mark_lines[entry] = lines;
        assign mark_older[entry] = older;
    end

    // context maps
    // a context holds the access and prefetched bitmaps together with the lines held for its row in
    // the mark buffer, so it follows merges instead of mark writes
    logic [63:0]         context_map_updated [CONTEXTS];
    logic [CONTEXTS-1:0] context_changed;
    logic [63:0]         lookup_map_in;

    always_comb begin
        for (int index = 0; index < CONTEXTS; index++) begin
            context_map_updated[index] = context_map[index];
            context_changed[index] = context_access_hit[index];
            if (context_access_hit[index]) begin
                context_map_updated[index][access_write_offset] = 1'b1;
            end
            for (int word = 0; word < WORDS; word++) begin
                if (accepted[word] && context_same_row[index][word_context[word]]) begin
                    context_map_updated[index] = context_map_updated[index] | placed[word];
                    context_changed[index] = 1'b1;
                end
            end
        end

        lookup_map_in = lookup_access_map | lookup_prefetch_map;
        if (access_write_valid && {access_write_set, access_write_way} == lookup_row) begin
            lookup_map_in[access_write_offset] = 1'b1;
        end
        for (int entry = 0; entry < MARK_ENTRIES; entry++) begin
            if (lookup_entry[entry]) begin
                lookup_map_in = lookup_map_in | mark_lines[entry];
            end
        end
        for (int word = 0; word < WORDS; word++) begin
            if (accepted[word] && lookup_same_row[word_context[word]]) begin
                lookup_map_in = lookup_map_in | placed[word];
            end
        end
    end

    // a chain slot copies the lookup context in the cycle its chain starts
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
        logic        load;
        logic [39:0] region_in;
        logic [1:0]  way_in;
        logic [63:0] map_in;
        logic        context_clk;
        logic [39:0] region;
        logic [1:0]  way;
        logic [63:0] map;

        if (index == 0) begin : g_lookup
            assign load = lookup_valid;
            assign region_in = lookup_region;
            assign way_in = lookup_way;
            assign map_in = lookup_map_in;
        end else begin : g_chain
            assign load = chain_start_valid && chain_start_slot == 2'(index - 1);
            assign region_in = context_region[0];
            assign way_in = context_way[0];
            assign map_in = context_map_updated[0];
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | load | context_changed[index]),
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

    // expander
    logic [39:0] head_region;
    logic [5:0]  head_base;
    logic [7:0]  head_remaining;
    logic [7:0]  head_lowest;
    logic [2:0]  head_index;
    logic        head_level;
    logic        head_last;
    logic        fifo_pop;

    always_comb begin
        head_region = fifo_region[fifo_head];
        head_base = fifo_base[fifo_head];
        head_remaining = fifo_lines[fifo_head] & ~expander_sent;
        head_lowest = head_remaining & (~head_remaining + 8'd1);
        head_index = '0;
        for (int line = 7; line >= 0; line--) begin
            if (head_lowest[line]) begin
                head_index = 3'(line);
            end
        end
        head_level = (fifo_l2[fifo_head] & head_lowest) == '0;
        head_last = (head_remaining & ~head_lowest) == '0;
    end

    // a duplicate line still takes its cycle, so the expander needs no duplicate result
    assign line_valid = fifo_count != '0 && enqueue_ready;
    assign line_addr = {head_region, head_base + {3'd0, head_index}};
    assign line_level = head_level;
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

    // mask fifo
    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_head <= '0;
            fifo_count <= '0;
        end else begin
            fifo_head <= fifo_head + {2'd0, fifo_pop};
            fifo_count <= fifo_count + {1'b0, accepted_count} - {3'd0, fifo_pop};
        end
    end

    for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo
        logic        push;
        logic [1:0]  source;
        logic        entry_clk;
        logic [39:0] region;
        logic [5:0]  base;
        logic [7:0]  lines;
        logic [7:0]  l2;

        always_comb begin
            push = 1'b0;
            source = '0;
            for (int word = 0; word < WORDS; word++) begin
                if (accepted[word] && fifo_slot[word] == 3'(entry)) begin
                    push = 1'b1;
                    source = 2'(word);
                end
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | push),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            region <= word_region[source];
            base <= word_offset[source] + 6'd1;
            lines <= cleared[source];
            l2 <= cleared[source] & l2_mask[source];
        end

        assign fifo_region[entry] = region;
        assign fifo_base[entry] = base;
        assign fifo_lines[entry] = lines;
        assign fifo_l2[entry] = l2;
    end

endmodule
