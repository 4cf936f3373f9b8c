module trainer_pushed_recent (
    input logic        clk,
    input logic        reset,
    input logic [6:0]  cfg_train_min_count,
    input logic        settle_valid,
    input logic [63:0] settle_access_map,
    input logic [6:0]  settle_count,
    input logic        pair_take
);

    logic       design_valid;
    logic [9:0] design_index;
    logic [7:0] design_prediction;
    logic       design_dropped;
    logic       stuck_valid;
    logic [9:0] stuck_index;
    logic [7:0] stuck_prediction;
    logic       stuck_dropped;

    region_trainer u_design (
        .clk                   (clk),
        .reset                 (reset),
        .cfg_train_min_count   (cfg_train_min_count),
        .settle_valid          (settle_valid),
        .settle_access_map     (settle_access_map),
        .settle_count          (settle_count),
        .pair_valid            (design_valid),
        .pair_index            (design_index),
        .pair_prediction       (design_prediction),
        .pair_take             (pair_take),
        .event_settled_dropped (design_dropped)
    );

    // pushed_recent set in every cycle after reset
    region_trainer_stuck u_stuck (
        .clk                   (clk),
        .reset                 (reset),
        .cfg_train_min_count   (cfg_train_min_count),
        .settle_valid          (settle_valid),
        .settle_access_map     (settle_access_map),
        .settle_count          (settle_count),
        .pair_valid            (stuck_valid),
        .pair_index            (stuck_index),
        .pair_prediction       (stuck_prediction),
        .pair_take             (pair_take),
        .event_settled_dropped (stuck_dropped)
    );

    function automatic logic [63:0] second_set(input logic [63:0] bits);
        logic [63:0] rest;
        rest = bits & (bits - 64'd1);
        second_set = rest & ~(rest - 64'd1);
    endfunction

    // the pattern unit takes only a presented pair
    always @* begin
        if (pair_take) begin
            assume (design_valid);
        end
    end

    // entries held in the queue, from queue_head on
    logic [3:0] held;
    logic [1:0] distance [4];

    always @* begin
        for (int entry = 0; entry < 4; entry++) begin
            distance[entry] = 2'(entry) - u_design.queue_head;
            held[entry] = {1'b0, distance[entry]} < u_design.queue_count;
        end
    end

    always @* begin
        // outputs
        assert (design_valid == stuck_valid);
        assert (design_index == stuck_index);
        assert (design_prediction == stuck_prediction);
        assert (design_dropped == stuck_dropped);

        // the two copies hold the same state apart from pushed_recent and queue_following
        assert (u_design.queue_head == u_stuck.queue_head);
        assert (u_design.queue_count == u_stuck.queue_count);
        assert (u_design.pushed_entry == u_stuck.pushed_entry);
        assert (u_design.pushed_following == u_stuck.pushed_following);
        assert (u_design.pair_last == u_stuck.pair_last);
        assert (u_design.remaining == u_stuck.remaining);
        assert (u_design.following == u_stuck.following);
        assert (u_design.head_map == u_stuck.head_map);
        for (int entry = 0; entry < 4; entry++) begin
            assert (u_design.queue_map[entry] == u_stuck.queue_map[entry]);
            assert (u_design.queue_index[entry] == u_stuck.queue_index[entry]);
            assert (u_design.queue_prediction[entry] == u_stuck.queue_prediction[entry]);
            assert (u_design.queue_offset[entry] == u_stuck.queue_offset[entry]);
            assert (u_design.queue_last[entry] == u_stuck.queue_last[entry]);
        end
        assert (!u_design.pushed_recent || u_stuck.pushed_recent);
        assert (u_stuck.pushed_recent || u_design.queue_count == 3'd0);

        // queue shape
        assert (u_design.queue_count <= 3'd4);
        assert (design_valid == (u_design.queue_count != 3'd0));

        // the rewrite repeats the stored value, because the second bit held for every entry is the
        // one that its map gives
        assert (u_design.pushed_following == second_set(u_design.queue_map[u_design.pushed_entry]));
        for (int entry = 0; entry < 4; entry++) begin
            if (held[entry]) begin
                assert (u_design.queue_last[entry] == (second_set(u_design.queue_map[entry]) == '0));
                if (!(u_design.pushed_recent && u_design.pushed_entry == 2'(entry))) begin
                    assert (u_design.queue_last[entry]
                            || (64'd1 << u_design.queue_following[entry]) == second_set(u_design.queue_map[entry]));
                end
                if (!(u_stuck.pushed_recent && u_stuck.pushed_entry == 2'(entry))) begin
                    assert (u_stuck.queue_last[entry]
                            || (64'd1 << u_stuck.queue_following[entry]) == second_set(u_stuck.queue_map[entry]));
                end
            end
        end
    end

endmodule
