module region_trainer (
    input  logic        clk,
    input  logic        reset,
    input  logic [6:0]  cfg_train_min_count,
    input  logic        settle_valid,
    input  logic [63:0] settle_access_map,
    input  logic [6:0]  settle_count,
    output logic        pair_valid,
    output logic [9:0]  pair_index,
    output logic [7:0]  pair_prediction,
    input  logic        pair_take,
    output logic        event_settled_dropped
);

    // lowest group first, then the lowest bit inside each group, so no or chain runs across all 64 bits
    function automatic logic [63:0] lowest_bit(input logic [63:0] bits);
        logic [7:0]  group_any;
        logic [7:0]  group_bits;
        logic [7:0]  lower;
        logic [63:0] one_hot;
        for (int group = 0; group < 8; group++) begin
            group_any[group] = |bits[8*group +: 8];
        end
        for (int position = 0; position < 64; position++) begin
            group_bits = bits[8*(position/8) +: 8];
            lower = (8'd1 << (position % 8)) - 8'd1;
            one_hot[position] = bits[position]
                             && !(|(group_any & ((8'd1 << (position / 8)) - 8'd1)))
                             && !(|(group_bits & lower));
        end
        return one_hot;
    endfunction

    function automatic logic none_of(input logic [7:0] bits, input logic [7:0] mask);
        return (bits & mask) == 8'd0;
    endfunction

    function automatic logic one_of(input logic [7:0] bits, input logic [7:0] mask);
        logic [7:0] masked;
        logic       one;
        masked = bits & mask;
        one = 1'b0;
        for (int position = 0; position < 8; position++) begin
            one = one | (masked[position] && (masked & ~(8'd1 << position)) == 8'd0);
        end
        return one;
    endfunction

    // the second set bit has exactly one set bit below it, either one in the lower groups and none in its
    // own group or the reverse
    function automatic logic [63:0] second_bit(input logic [63:0] bits);
        logic [7:0]  group_any;
        logic [7:0]  group_many;
        logic [7:0]  group_bits;
        logic [7:0]  lower_groups;
        logic [7:0]  lower;
        logic [63:0] one_hot;
        for (int group = 0; group < 8; group++) begin
            group_any[group] = |bits[8*group +: 8];
            group_many[group] = group_any[group] && !one_of(bits[8*group +: 8], 8'hff);
        end
        for (int position = 0; position < 64; position++) begin
            group_bits = bits[8*(position/8) +: 8];
            lower_groups = (8'd1 << (position / 8)) - 8'd1;
            lower = (8'd1 << (position % 8)) - 8'd1;
            one_hot[position] = bits[position]
                             && ((none_of(group_any, lower_groups) && one_of(group_bits, lower))
                              || (one_of(group_any, lower_groups) && none_of(group_many, lower_groups)
                                  && none_of(group_bits, lower)));
        end
        return one_hot;
    endfunction

    function automatic logic [5:0] encode(input logic [63:0] one_hot);
        logic [63:0] positions;
        logic [5:0]  offset;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            for (int position = 0; position < 64; position++) begin
                positions[position] = position[bit_index];
            end
            offset[bit_index] = |(one_hot & positions);
        end
        return offset;
    endfunction

    // the eight lines above the marked offset, with lines above 63 read as 0
    function automatic logic [7:0] lines_above(input logic [63:0] map, input logic [63:0] one_hot);
        logic [71:0] padded;
        logic [7:0]  lines;
        padded = {8'd0, map};
        for (int line = 0; line < 8; line++) begin
            lines[line] = |(one_hot & padded[line + 1 +: 64]);
        end
        return lines;
    endfunction

    // lines t-7 to t+8 around the marked offset t, with lines outside the region read as 0
    function automatic logic [15:0] lines_around(input logic [63:0] map, input logic [63:0] one_hot);
        logic [78:0] padded;
        logic [15:0] lines;
        padded = {8'd0, map, 7'd0};
        for (int line = 0; line < 16; line++) begin
            lines[line] = |(one_hot & padded[line +: 64]);
        end
        return lines;
    endfunction

    function automatic logic at_most_one(input logic [63:0] bits);
        logic [63:0] any;
        logic [63:0] many;
        any = bits;
        many = 64'd0;
        for (int width = 32; width >= 1; width = width / 2) begin
            for (int pair = 0; pair < width; pair++) begin
                many[pair] = many[2*pair] | many[2*pair+1] | (any[2*pair] & any[2*pair+1]);
                any[pair] = any[2*pair] | any[2*pair+1];
            end
        end
        return !many[0];
    endfunction

    function automatic logic [9:0] pattern_index(input logic [7:0] window, input logic [5:0] offset);
        return {window ^ {offset[3:0], offset[5:2]}, offset[1:0]};
    endfunction

    logic [63:0] queue_map [4];
    logic [9:0]  queue_index [4];
    logic [7:0]  queue_prediction [4];
    logic [5:0]  queue_offset [4];
    logic [5:0]  queue_following [4];
    logic        queue_last [4];
    logic [1:0]  queue_head;
    logic [2:0]  queue_count;
    logic [1:0]  queue_tail;
    logic [1:0]  queue_second;
    logic        settle_trains;
    logic        push;
    logic        pop;

    logic [63:0] remaining;
    logic [63:0] following;
    logic        pair_last;
    logic        walk_next;
    logic        walk_second;
    logic        walk_incoming;

    logic [63:0] incoming_one_hot;
    logic [5:0]  incoming_offset;
    logic [7:0]  incoming_prediction;
    logic [9:0]  incoming_index;
    logic        incoming_last;
    logic [63:0] incoming_remaining;
    logic [63:0] incoming_following;
    logic        pushed_recent;
    logic [1:0]  pushed_entry;
    logic [63:0] pushed_following;

    logic [63:0] head_map;
    logic [5:0]  following_offset;
    logic [15:0] following_lines;
    logic [63:0] following_remaining;
    logic [63:0] second_map;
    logic [63:0] second_remaining;
    logic [63:0] second_following;

    // settled region queue
    assign settle_trains = settle_valid && settle_count >= cfg_train_min_count;
    assign push = settle_trains && !queue_count[2];
    assign event_settled_dropped = settle_trains && queue_count[2];
    assign pop = pair_take && pair_last;
    assign queue_tail = queue_head + queue_count[1:0];
    assign queue_second = queue_head + 2'd1;

    // first pair of an incoming region
    // no access bit lies below the first offset, so its window is always 8'h80
    assign incoming_one_hot = lowest_bit(settle_access_map);
    assign incoming_offset = encode(incoming_one_hot);
    assign incoming_prediction = lines_above(settle_access_map, incoming_one_hot);
    assign incoming_index = pattern_index(8'h80, incoming_offset);
    assign incoming_last = at_most_one(settle_access_map);
    assign incoming_remaining = settle_access_map & ~incoming_one_hot;
    assign incoming_following = second_bit(settle_access_map);

    // every entry keeps its first pair, so the walk moves on to the next region without a search
    always_ff @(posedge clk) begin
        if (push) begin
            queue_map[queue_tail] <= settle_access_map;
            queue_index[queue_tail] <= incoming_index;
            queue_prediction[queue_tail] <= incoming_prediction;
            queue_offset[queue_tail] <= incoming_offset;
            queue_last[queue_tail] <= incoming_last;
        end
    end

    // the offset of the second pair is written one cycle after the push, because settle_access_map
    // arrives late, and the pushed entry's second bit is taken from pushed_following until then
    always_ff @(posedge clk) begin
        if (reset) begin
            pushed_recent <= 1'b0;
        end
        else begin
            pushed_recent <= push;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            pushed_entry <= queue_tail;
            pushed_following <= incoming_following;
        end
    end

    always_ff @(posedge clk) begin
        if (pushed_recent) begin
            queue_following[pushed_entry] <= encode(pushed_following);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_head <= 2'd0;
            queue_count <= 3'd0;
        end
        else begin
            queue_head <= queue_head + {1'b0, pop};
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // next pair of the head region
    // following holds the lowest bit of remaining, found one pair ahead, so a take selects the window
    // without a search in front of it
    assign following_offset = encode(following);
    assign following_lines = lines_around(head_map, following);
    assign following_remaining = remaining & ~following;

    assign second_map = queue_map[queue_second];
    assign second_remaining = second_map & ~(64'd1 << queue_offset[queue_second]);

    always_comb begin
        if (pushed_recent && pushed_entry == queue_second) begin
            second_following = pushed_following;
        end
        else if (queue_last[queue_second]) begin
            second_following = 64'd0;
        end
        else begin
            second_following = 64'd1 << queue_following[queue_second];
        end
    end

    // pair register
    assign walk_next = pair_take && !pair_last;
    assign walk_second = pop && queue_count > 3'd1;
    assign walk_incoming = push && (queue_count == 3'd0 || (pop && queue_count == 3'd1));

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
            remaining <= 64'd0;
            following <= 64'd0;
        end
        else if (walk_next) begin
            pair_last <= following_remaining == 64'd0;
            remaining <= following_remaining;
            following <= lowest_bit(following_remaining);
        end
        else if (walk_second) begin
            pair_last <= queue_last[queue_second];
            remaining <= second_remaining;
            following <= second_following;
        end
        else if (walk_incoming) begin
            pair_valid <= 1'b1;
            pair_last <= incoming_last;
            remaining <= incoming_remaining;
            following <= incoming_following;
        end
        else if (pair_take) begin
            pair_valid <= 1'b0;
        end
    end

    // the head map has its own copy so that the window select starts at a flop and the queue is read
    // only for the second entry, which also keeps synthesis from sharing one queue read behind pair_take
    always_ff @(posedge clk) begin
        if (walk_second) begin
            head_map <= second_map;
        end
        else if (walk_incoming) begin
            head_map <= settle_access_map;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_next) begin
            pair_index <= pattern_index(following_lines[7:0], following_offset);
            pair_prediction <= following_lines[15:8];
        end
        else if (walk_second) begin
            pair_index <= queue_index[queue_second];
            pair_prediction <= queue_prediction[queue_second];
        end
        else if (walk_incoming) begin
            pair_index <= incoming_index;
            pair_prediction <= incoming_prediction;
        end
    end

endmodule
