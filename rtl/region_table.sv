module region_table (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [10:0] cfg_idle_timeout,

    input  logic        train_head_valid,
    input  logic [45:0] train_head_addr,
    input  logic [1:0]  train_head_core,
    output logic        train_pop,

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

    input  logic [1:0]  mark_write_valid,
    input  logic [6:0]  mark_write_row0,
    input  logic [6:0]  mark_write_row1,
    input  logic [63:0] mark_write_bits0,
    input  logic [63:0] mark_write_bits1,
    output logic [1:0]  mark_write_ready,

    output logic        settle_valid,
    output logic [63:0] settle_access_map,
    output logic [6:0]  settle_count,

    output logic        event_allocation,
    output logic        event_settled
);

    function automatic logic [9:0] pattern_index(input logic [7:0] window, input logic [5:0] offset);
        pattern_index = {window, 2'b00} ^ {4'b0000, offset} ^ {offset[3:0], 6'b000000};
    endfunction

    function automatic logic [7:0] history_window(input logic [63:0] map, input logic [5:0] offset);
        logic [70:0] extended;
        extended = {map, 7'd0};
        history_window = extended[{1'b0, offset} +: 8];
    endfunction

    function automatic logic [63:0] line_bit(input logic [5:0] offset);
        line_bit = 64'd1 << offset;
    endfunction

    // cycle counter and slots
    logic [5:0]  cycle_count;
    logic [11:0] now;
    logic [5:0]  sweep_pointer;
    logic        sweep_slot;
    logic        train_start;

    assign sweep_slot = cycle_count[3:0] == 4'd15;
    assign train_start = ~cycle_count[0] & train_head_valid;
    assign train_pop = train_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            cycle_count <= 6'd0;
            now <= 12'd0;
            sweep_pointer <= 6'd0;
        end else begin
            cycle_count <= cycle_count + 6'd1;
            if (cycle_count == 6'd63) begin
                now <= now + 12'd1;
            end
            if (sweep_slot) begin
                sweep_pointer <= sweep_pointer + 6'd1;
            end
        end
    end

    // stage registers
    // the compare stage holds T2 or s+1 and the update stage T3 or s+2, and the slot order puts
    // at most one operation in each
    logic        compare_train;
    logic        compare_sweep;
    logic [3:0]  forward_select;
    logic        forward_tag_equal;
    logic [6:0]  forward_count;
    logic [5:0]  compare_set;
    logic [33:0] compare_tag;
    logic [5:0]  compare_offset;
    logic [1:0]  compare_core;

    logic        update_train;
    logic        update_hit;
    logic        update_alloc;
    logic        update_evict;
    logic        update_idle;
    logic [1:0]  update_way;
    logic [5:0]  update_set;
    logic [33:0] update_tag;
    logic [5:0]  update_offset;
    logic [1:0]  update_core;
    logic [6:0]  update_count;

    // tag read (T1, s)
    logic [5:0] read_set;
    logic       read_enable;

    assign read_set = sweep_slot ? sweep_pointer : train_head_addr[11:6];

    assign read_enable = train_start | sweep_slot;

    // tag forwarding select
    // a training lookup reads its tags in the cycle of the previous lookup's tag write, so the
    // compare and age of that way are taken from registered copies instead of the macro
    logic       forward_set_match;
    logic [3:0] forward_select_next;

    assign forward_set_match = train_start & update_train & (update_set == train_head_addr[11:6]);
    assign forward_select_next = forward_set_match ? 4'(1) << update_way : 4'd0;

    // compare stage registers
    always_ff @(posedge clk) begin
        if (reset) begin
            compare_train <= 1'b0;
            compare_sweep <= 1'b0;
            forward_select <= 4'd0;
        end else begin
            compare_train <= train_start;
            compare_sweep <= sweep_slot;
            forward_select <= forward_select_next;
        end
    end

    always_ff @(posedge clk) begin
        forward_tag_equal <= update_tag == train_head_addr[45:12];
        compare_set <= read_set;
        compare_tag <= train_head_addr[45:12];
        compare_offset <= train_head_addr[5:0];
        compare_core <= train_head_core;
    end

    // tag macros
    logic [63:0] tag_word [4];
    logic [3:0]  tag_write_enable;
    logic [63:0] tag_write_data;

    sram_2p_64x64 u_tag_way0 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_set),
        .read_data    (tag_word[0]),
        .write_enable (tag_write_enable[0]),
        .write_addr   (update_set),
        .write_mask   ({64{1'b1}}),
        .write_data   (tag_write_data)
    );

    sram_2p_64x64 u_tag_way1 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_set),
        .read_data    (tag_word[1]),
        .write_enable (tag_write_enable[1]),
        .write_addr   (update_set),
        .write_mask   ({64{1'b1}}),
        .write_data   (tag_write_data)
    );

    sram_2p_64x64 u_tag_way2 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_set),
        .read_data    (tag_word[2]),
        .write_enable (tag_write_enable[2]),
        .write_addr   (update_set),
        .write_mask   ({64{1'b1}}),
        .write_data   (tag_write_data)
    );

    sram_2p_64x64 u_tag_way3 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_set),
        .read_data    (tag_word[3]),
        .write_enable (tag_write_enable[3]),
        .write_addr   (update_set),
        .write_mask   ({64{1'b1}}),
        .write_data   (tag_write_data)
    );

    // hit check (T2)
    logic [255:0] region_valid;
    logic [3:0]   way_valid;
    logic [3:0]   hit;
    logic         any_hit;
    logic [1:0]   hit_way;
    logic [11:0]  last_time [4];
    logic [3:0]   after_now;
    logic [11:0]  idle_limit;
    logic         idle_limit_wraps;
    logic [6:0]   way_count [4];

    assign way_valid = region_valid[{compare_set, 2'b00} +: 4];

    // the forwarded word carries the current time, because now only advances after an odd cycle
    for (genvar way = 0; way < 4; way++) begin : g_way
        logic tag_equal;

        assign tag_equal = forward_select[way] ? forward_tag_equal : tag_word[way][33:0] == compare_tag;
        assign hit[way] = way_valid[way] & tag_equal & compare_train;
        assign last_time[way] = forward_select[way] ? now : tag_word[way][45:34];
        assign after_now[way] = last_time[way] > now;
        assign way_count[way] = forward_select[way] ? forward_count : tag_word[way][52:46];
    end

    assign any_hit = |hit;
    assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

    // victim (T2)
    // ages are ordered without a subtraction from now, to keep the adder off the macro path. A
    // last time above now has wrapped and is older than any time at or below now, and within
    // each group the lower time is older.
    logic [3:0] older [4];
    logic [3:0] oldest;
    logic       all_valid;
    logic [1:0] oldest_way;
    logic [1:0] invalid_way;
    logic [1:0] victim_way;

    for (genvar upper = 0; upper < 4; upper++) begin : g_upper
        for (genvar lower = 0; lower < 4; lower++) begin : g_lower
            if (lower < upper) begin : g_pair
                logic same_side;
                logic earlier;

                assign same_side = after_now[upper] == after_now[lower];
                assign earlier = last_time[upper] < last_time[lower];
                assign older[upper][lower] = same_side ? earlier : after_now[upper];
            end else begin : g_none
                assign older[upper][lower] = 1'b0;
            end
        end
    end

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            oldest[way] = 1'b1;
            for (int other = 0; other < 4; other++) begin
                if (other < way) begin
                    oldest[way] = oldest[way] & older[way][other];
                end else if (other > way) begin
                    oldest[way] = oldest[way] & ~older[other][way];
                end
            end
        end
    end

    assign oldest_way = {oldest[3] | oldest[2], oldest[3] | oldest[1]};
    assign all_valid = &way_valid;

    always_comb begin
        casez (way_valid)
            4'b???0: invalid_way = 2'd0;
            4'b??01: invalid_way = 2'd1;
            4'b?011: invalid_way = 2'd2;
            default: invalid_way = 2'd3;
        endcase
    end

    assign victim_way = all_valid ? oldest_way : invalid_way;

    // idle pick (s+1)
    logic [3:0] allocating;
    logic [3:0] idle;
    logic       idle_settle;
    logic [1:0] idle_way;

    assign allocating = (update_alloc & (update_set == compare_set)) ? 4'(1) << update_way : 4'd0;

    // an age above the timeout is a last time below now - timeout, taken around the wrap
    assign idle_limit = now - {1'b0, cfg_idle_timeout};
    assign idle_limit_wraps = now < {1'b0, cfg_idle_timeout};

    for (genvar way = 0; way < 4; way++) begin : g_idle
        logic below_limit;
        logic aged;

        assign below_limit = last_time[way] < idle_limit;
        assign aged = idle_limit_wraps ? after_now[way] & below_limit : after_now[way] | below_limit;
        assign idle[way] = way_valid[way] & aged & ~allocating[way];
    end

    assign idle_settle = compare_sweep & (cfg_idle_timeout != 11'd0) & (|idle);

    always_comb begin
        casez (idle)
            4'b???1: idle_way = 2'd0;
            4'b??10: idle_way = 2'd1;
            4'b?100: idle_way = 2'd2;
            default: idle_way = 2'd3;
        endcase
    end

    // chosen way and bitmap read
    logic [1:0] chosen_way;
    logic [6:0] bitmap_read_row;
    logic       access_read_enable;

    always_comb begin
        if (any_hit) begin
            chosen_way = hit_way;
        end else if (compare_sweep) begin
            chosen_way = idle_way;
        end else begin
            chosen_way = victim_way;
        end
    end

    assign bitmap_read_row = {chosen_way[0], compare_set};
    assign access_read_enable = compare_train | compare_sweep;

    // update stage registers
    logic       forward_write_valid;
    logic [1:0] forward_write_way;
    logic       forward_write_alloc;
    logic [5:0] forward_write_offset;
    logic [6:0] count_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            update_train <= 1'b0;
            update_hit <= 1'b0;
            update_alloc <= 1'b0;
            update_evict <= 1'b0;
            update_idle <= 1'b0;
            update_way <= 2'd0;
            kill_valid <= 1'b0;
            access_write_valid <= 1'b0;
            mark_write_ready <= 2'b11;
            forward_write_valid <= 1'b0;
        end else begin
            update_train <= compare_train;
            update_hit <= any_hit;
            update_alloc <= compare_train & ~any_hit;
            update_evict <= compare_train & ~any_hit & all_valid;
            update_idle <= idle_settle;
            update_way <= chosen_way;
            kill_valid <= (compare_train & ~any_hit) | idle_settle;
            access_write_valid <= compare_train & any_hit;
            mark_write_ready[0] <= ~(compare_train & ~any_hit & ~victim_way[1]);
            mark_write_ready[1] <= ~(compare_train & ~any_hit & victim_way[1]);
            forward_write_valid <= update_train & (update_set == compare_set);
        end
    end

    always_ff @(posedge clk) begin
        update_set <= compare_set;
        update_tag <= compare_tag;
        update_offset <= compare_offset;
        update_core <= compare_core;
        update_count <= way_count[chosen_way];
        forward_write_way <= update_way;
        forward_write_alloc <= update_alloc;
        forward_write_offset <= update_offset;
        forward_count <= count_next;
    end

    // bitmap macros
    logic [63:0] access_read_data [2];
    logic [63:0] prefetch_read_data [2];
    logic [1:0]  access_write_enable;
    logic [6:0]  update_row;
    logic [63:0] update_line;
    logic [63:0] access_write_mask;
    logic [1:0]  allocation_port;
    logic [1:0]  prefetch_write_enable;
    logic [6:0]  prefetch_write_row [2];
    logic [63:0] prefetch_write_mask [2];
    logic [63:0] prefetch_write_data [2];

    assign update_row = {update_way[0], update_set};
    assign update_line = line_bit(update_offset);
    assign access_write_enable[0] = update_train & ~update_way[1];
    assign access_write_enable[1] = update_train & update_way[1];
    assign access_write_mask = update_hit ? update_line : {64{1'b1}};

    // an allocation clears the prefetched row and takes the port from that macro's mark write,
    // whose ready is low in that cycle
    assign allocation_port[0] = update_alloc & ~update_way[1];
    assign allocation_port[1] = update_alloc & update_way[1];
    assign prefetch_write_enable = allocation_port | mark_write_valid;
    assign prefetch_write_row[0] = allocation_port[0] ? update_row : mark_write_row0;
    assign prefetch_write_row[1] = allocation_port[1] ? update_row : mark_write_row1;
    assign prefetch_write_mask[0] = mark_write_bits0 | {64{allocation_port[0]}};
    assign prefetch_write_mask[1] = mark_write_bits1 | {64{allocation_port[1]}};
    assign prefetch_write_data[0] = mark_write_bits0 & {64{~allocation_port[0]}};
    assign prefetch_write_data[1] = mark_write_bits1 & {64{~allocation_port[1]}};

    sram_2p_128x64 u_access_map0 (
        .clk          (clk),
        .read_enable  (access_read_enable),
        .read_addr    (bitmap_read_row),
        .read_data    (access_read_data[0]),
        .write_enable (access_write_enable[0]),
        .write_addr   (update_row),
        .write_mask   (access_write_mask),
        .write_data   (update_line)
    );

    sram_2p_128x64 u_access_map1 (
        .clk          (clk),
        .read_enable  (access_read_enable),
        .read_addr    (bitmap_read_row),
        .read_data    (access_read_data[1]),
        .write_enable (access_write_enable[1]),
        .write_addr   (update_row),
        .write_mask   (access_write_mask),
        .write_data   (update_line)
    );

    sram_2p_128x64 u_prefetch_map0 (
        .clk          (clk),
        .read_enable  (compare_train),
        .read_addr    (bitmap_read_row),
        .read_data    (prefetch_read_data[0]),
        .write_enable (prefetch_write_enable[0]),
        .write_addr   (prefetch_write_row[0]),
        .write_mask   (prefetch_write_mask[0]),
        .write_data   (prefetch_write_data[0])
    );

    sram_2p_128x64 u_prefetch_map1 (
        .clk          (clk),
        .read_enable  (compare_train),
        .read_addr    (bitmap_read_row),
        .read_data    (prefetch_read_data[1]),
        .write_enable (prefetch_write_enable[1]),
        .write_addr   (prefetch_write_row[1]),
        .write_mask   (prefetch_write_mask[1]),
        .write_data   (prefetch_write_data[1])
    );

    // tag write (T3)
    assign count_next = ~update_hit ? 7'd1 : (update_count == 7'd127) ? 7'd127 : update_count + 7'd1;
    assign tag_write_data = {9'd0, update_core, count_next, now, update_tag};
    assign tag_write_enable = update_train ? 4'(1) << update_way : 4'd0;

    // region valid bits
    for (genvar group = 0; group < 8; group++) begin : g_valid
        logic        group_set;
        logic        group_clear;
        logic        group_clk;
        logic [31:0] set_bits;
        logic [31:0] clear_bits;
        logic [31:0] group_bits;

        assign group_set = update_alloc & (update_set[5:3] == 3'(group));
        assign group_clear = idle_settle & (compare_set[5:3] == 3'(group));
        assign set_bits = group_set ? 32'(1) << {update_set[2:0], update_way} : 32'd0;
        assign clear_bits = group_clear ? 32'(1) << {compare_set[2:0], idle_way} : 32'd0;

        // the gate opens on every sweep of the group, because the idle decision comes from the tag read
        // late in the cycle, and the clear bits decide the outcome
        logic group_swept;

        assign group_swept = compare_sweep & (compare_set[5:3] == 3'(group));

        clock_gate u_valid_gate (
            .clk         (clk),
            .enable      (reset | group_set | group_swept),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
            if (reset) begin
                group_bits <= 32'd0;
            end else begin
                group_bits <= (group_bits | set_bits) & ~clear_bits;
            end
        end

        assign region_valid[group*32 +: 32] = group_bits;
    end

    // access row of the update stage
    // the sweep read shares a cycle with a training write, which the macro does not return, so
    // that write is merged here
    logic [63:0] access_read;
    logic        access_forward;
    logic [63:0] forward_line;
    logic [63:0] access_current;

    assign access_read = update_way[1] ? access_read_data[1] : access_read_data[0];
    assign access_forward = forward_write_valid & (forward_write_way == update_way);
    assign forward_line = line_bit(forward_write_offset);

    always_comb begin
        if (access_forward & forward_write_alloc) begin
            access_current = forward_line;
        end else if (access_forward) begin
            access_current = access_read | forward_line;
        end else begin
            access_current = access_read;
        end
    end

    // mark writes of the compare cycle
    // mark_write_ready is high in T2 and in T3 of a hit, so every valid mark write lands then
    logic        snoop_clk;
    logic [1:0]  mark_previous_valid;
    logic [6:0]  mark_previous_row [2];
    logic [63:0] mark_previous_bits [2];

    clock_gate u_snoop_gate (
        .clk         (clk),
        .enable      (reset | compare_train),
        .test_enable (scan_en),
        .gated_clk   (snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
        if (reset) begin
            mark_previous_valid <= 2'b00;
        end else begin
            mark_previous_valid <= mark_write_valid;
        end
    end

    always_ff @(posedge snoop_clk) begin
        mark_previous_row[0] <= mark_write_row0;
        mark_previous_row[1] <= mark_write_row1;
        mark_previous_bits[0] <= mark_write_bits0;
        mark_previous_bits[1] <= mark_write_bits1;
    end

    // lookup context (T3)
    logic [1:0]  previous_match;
    logic [1:0]  current_match;
    logic [63:0] prefetch_read;
    logic [63:0] prefetch_marks;
    logic [63:0] access_updated;
    logic [63:0] prefetch_updated;
    logic [7:0]  window;

    assign previous_match[0] = mark_previous_valid[0] & ~update_way[1] & (mark_previous_row[0] == update_row);
    assign previous_match[1] = mark_previous_valid[1] & update_way[1] & (mark_previous_row[1] == update_row);
    assign current_match[0] = mark_write_valid[0] & ~update_way[1] & (mark_write_row0 == update_row);
    assign current_match[1] = mark_write_valid[1] & update_way[1] & (mark_write_row1 == update_row);

    assign prefetch_read = update_way[1] ? prefetch_read_data[1] : prefetch_read_data[0];
    assign prefetch_marks = (mark_previous_bits[0] & {64{previous_match[0]}})
                          | (mark_previous_bits[1] & {64{previous_match[1]}})
                          | (mark_write_bits0 & {64{current_match[0]}})
                          | (mark_write_bits1 & {64{current_match[1]}});

    assign access_updated = update_hit ? access_current | update_line : update_line;
    assign prefetch_updated = update_hit ? prefetch_read | prefetch_marks : 64'd0;
    assign window = history_window(access_updated, update_offset);

    logic context_clk;

    clock_gate u_context_gate (
        .clk         (clk),
        .enable      (reset | update_train),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= update_train;
        end
    end

    always_ff @(posedge context_clk) begin
        lookup_region <= {update_tag, update_set};
        lookup_way <= update_way;
        lookup_offset <= update_offset;
        lookup_index <= pattern_index(window, update_offset);
        lookup_access_map <= access_updated;
        lookup_prefetch_map <= prefetch_updated;
    end

    // access write, kill and settle
    assign access_write_set = update_set;
    assign access_write_way = update_way;
    assign access_write_offset = update_offset;

    assign kill_set = update_set;
    assign kill_way = update_way;

    assign settle_valid = update_evict | update_idle;
    assign settle_access_map = access_current;
    assign settle_count = update_count;

    assign event_allocation = update_alloc;
    assign event_settled = settle_valid;

endmodule
