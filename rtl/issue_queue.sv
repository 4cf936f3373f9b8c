module issue_queue #(
    parameter int QUEUE_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        line_valid,
    input  logic [45:0] line_addr,
    input  logic        line_level,
    input  logic [9:0]  line_index,
    output logic        line_duplicate,
    output logic        enqueue_ready,
    output logic        pf_valid,
    output logic [45:0] pf_addr,
    output logic        pf_level,
    input  logic        pf_ready,
    output logic        request_valid,
    output logic [45:0] request_addr,
    output logic [9:0]  request_index,
    output logic        event_duplicate,
    output logic        event_issued
);

    localparam int POINTER_BITS = $clog2(QUEUE_ENTRIES);

    function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(QUEUE_ENTRIES - 1)) begin
            next_pointer = '0;
        end else begin
            next_pointer = pointer + 1'b1;
        end
    endfunction

    logic [QUEUE_ENTRIES-1:0] entry_valid;
    logic [45:0]              entry_addr [QUEUE_ENTRIES];
    logic                     entry_level [QUEUE_ENTRIES];
    logic [9:0]               entry_index [QUEUE_ENTRIES];
    logic [POINTER_BITS-1:0]  head;
    logic [POINTER_BITS-1:0]  tail;
    logic                     stage_valid;
    logic [45:0]              stage_addr;
    logic                     stage_level;
    logic [9:0]               stage_index;
    logic [9:0]               pf_index;

    // state at the start of the cycle
    logic queue_empty;
    logic queue_full;

    assign queue_empty = entry_valid == '0;
    assign queue_full = entry_valid == '1;

    // duplicate check
    logic [QUEUE_ENTRIES-1:0] entry_match;

    always_comb begin
        for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
            entry_match[entry] = entry_valid[entry] && entry_addr[entry] == line_addr;
        end
    end

    assign line_duplicate = entry_match != '0
        || (stage_valid && stage_addr == line_addr)
        || (pf_valid && pf_addr == line_addr);
    assign enqueue_ready = !stage_valid || !queue_full;
    assign event_duplicate = line_valid && line_duplicate;
    assign event_issued = request_valid;

    // enqueue stage
    logic stage_load;
    logic stage_clk;

    assign stage_load = line_valid && !line_duplicate && enqueue_ready;

    // the gate opens whenever the stage may change, which keeps the duplicate check off the gate's
    // enable, and a line written without stage_load is never read, since the stage is then invalid
    logic stage_open;

    assign stage_open = line_valid && enqueue_ready;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (reset | stage_open),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_addr <= line_addr;
        stage_level <= line_level;
        stage_index <= line_index;
    end

    // the stage line always moves when the queue has room, to the queue or to the output register
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= 1'b1;
        end else if (!queue_full) begin
            stage_valid <= 1'b0;
        end
    end

    // queue entries
    // the tail entry is written whenever the stage line moves and becomes valid only if the
    // output register does not take the line, which keeps pf_ready out of the write enables
    logic tail_write;

    assign tail_write = stage_valid && !queue_full;

    for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
        logic entry_clk;
        logic [45:0] addr;
        logic level;
        logic [9:0] index;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | (tail_write && tail == POINTER_BITS'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            addr <= stage_addr;
            level <= stage_level;
            index <= stage_index;
        end

        assign entry_addr[entry] = addr;
        assign entry_level[entry] = level;
        assign entry_index[entry] = index;
    end

    // next states with the output register free and held
    logic                     candidate_valid;
    logic [45:0]              candidate_addr;
    logic                     candidate_level;
    logic [9:0]               candidate_index;
    logic                     push_free;
    logic                     push_held;
    logic                     pop_free;
    logic [QUEUE_ENTRIES-1:0] valid_free;
    logic [QUEUE_ENTRIES-1:0] valid_held;
    logic [POINTER_BITS-1:0]  head_free;
    logic [POINTER_BITS-1:0]  tail_free;
    logic [POINTER_BITS-1:0]  tail_held;
    logic                     load_held;
    logic                     output_free;

    always_comb begin
        candidate_valid = !queue_empty || stage_valid;
        candidate_addr = queue_empty ? stage_addr : entry_addr[head];
        candidate_level = queue_empty ? stage_level : entry_level[head];
        candidate_index = queue_empty ? stage_index : entry_index[head];

        pop_free = !queue_empty;
        push_free = stage_valid && !queue_full && !queue_empty;
        push_held = stage_valid && !queue_full;

        valid_free = entry_valid;
        if (pop_free) begin
            valid_free[head] = 1'b0;
        end
        if (push_free) begin
            valid_free[tail] = 1'b1;
        end
        valid_held = entry_valid;
        if (push_held) begin
            valid_held[tail] = 1'b1;
        end

        head_free = pop_free ? next_pointer(head) : head;
        tail_free = push_free ? next_pointer(tail) : tail;
        tail_held = push_held ? next_pointer(tail) : tail;
        load_held = !pf_valid && candidate_valid;
    end

    // pf_ready arrives late, so it only selects between the two precomputed states
    assign output_free = pf_ready || !pf_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
            head <= '0;
            tail <= '0;
            pf_valid <= 1'b0;
        end else begin
            entry_valid <= output_free ? valid_free : valid_held;
            head <= output_free ? head_free : head;
            tail <= output_free ? tail_free : tail_held;
            pf_valid <= output_free ? candidate_valid : 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pf_addr <= '0;
            pf_level <= 1'b0;
            pf_index <= '0;
        end else if (pf_ready ? candidate_valid : load_held) begin
            pf_addr <= candidate_addr;
            pf_level <= candidate_level;
            pf_index <= candidate_index;
        end
    end

    assign request_valid = pf_valid && pf_ready;
    assign request_addr = pf_addr;
    assign request_index = pf_index;

endmodule
