module usefulness_sampler (
    input  logic        clk,
    input  logic        reset,
    input  logic        feedback_valid,
    input  logic        feedback_used,
    input  logic        feedback_found,
    input  logic [9:0]  feedback_index,
    output logic [9:0]  probe_index,
    input  logic        probe_valid,
    input  logic        sampler_init_valid,
    input  logic [9:0]  sampler_init_index,
    output logic        rewrite_valid,
    output logic [9:0]  rewrite_index,
    output logic [1:0]  rewrite_grade,
    output logic [7:0]  global_usefulness,
    output logic        event_fb_used
);

    localparam logic [7:0] COUNT_INITIAL = 8'd128;

    function automatic logic [1:0] count_grade(input logic [7:0] count);
        if (count < 8'd32) begin
            return 2'd0;
        end
        else if (count < 8'd96) begin
            return 2'd1;
        end
        else if (count < 8'd160) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    logic        update_found;
    logic        update_used;
    logic [9:0]  update_index;
    logic        allocation_seen;
    logic [9:0]  allocation_index;
    logic        just_allocated;
    logic        update_pending;
    logic [63:0] sampler_data;
    logic [7:0]  old_count;
    logic [7:0]  new_count;
    logic [9:0]  write_index;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    // global usefulness at c+2
    always_ff @(posedge clk) begin
        if (reset) begin
            global_usefulness <= COUNT_INITIAL;
        end
        else if (feedback_valid) begin
            if (feedback_used && global_usefulness != 8'd255) begin
                global_usefulness <= global_usefulness + 8'd1;
            end
            else if (!feedback_used && global_usefulness != 8'd0) begin
                global_usefulness <= global_usefulness - 8'd1;
            end
        end
    end

    assign event_fb_used = feedback_valid && feedback_used;

    // pattern count read at c+2
    always_ff @(posedge clk) begin
        if (reset) begin
            update_found <= 1'b0;
            allocation_seen <= 1'b0;
        end
        else begin
            update_found <= feedback_valid && feedback_found;
            allocation_seen <= sampler_init_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (feedback_valid) begin
            update_used <= feedback_used;
            update_index <= feedback_index;
        end
    end

    always_ff @(posedge clk) begin
        allocation_index <= sampler_init_index;
    end

    // valid check at c+3
    // the valid bit is read in c+3 because feedback_index settles late in c+2, and an allocation of the
    // same entry in c+2 is masked so that the result is the bit at the start of c+2
    assign probe_index = update_index;
    assign just_allocated = allocation_seen && allocation_index == update_index;
    assign update_pending = update_found && probe_valid && !just_allocated;

    // count update at c+3
    assign old_count = sampler_data[8*update_index[2:0] +: 8];

    always_comb begin
        if (update_used) begin
            new_count = old_count == 8'd255 ? old_count : old_count + 8'd1;
        end
        else begin
            new_count = old_count == 8'd0 ? old_count : old_count - 8'd1;
        end
    end

    assign rewrite_valid = update_pending && count_grade(new_count) != count_grade(old_count);
    assign rewrite_index = update_index;
    assign rewrite_grade = count_grade(new_count);

    // allocations write in odd cycles and count updates in even ones
    // the write port is steered by the registered update flag because sampler_init_valid arrives late
    assign write_index = update_found ? update_index : sampler_init_index;
    assign write_mask = 64'hff << {write_index[2:0], 3'd0};
    assign write_data = {8{update_found ? new_count : COUNT_INITIAL}};

    sram_2p_128x64 u_sampler (
        .clk          (clk),
        .read_enable  (feedback_valid && feedback_found),
        .read_addr    (feedback_index[9:3]),
        .read_data    (sampler_data),
        .write_enable (sampler_init_valid || update_pending),
        .write_addr   (write_index[9:3]),
        .write_mask   (write_mask),
        .write_data   (write_data)
    );

endmodule
