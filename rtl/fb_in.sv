module fb_in (
    input  logic        clk,
    input  logic        reset,
    input  logic        fb_valid,
    input  logic [45:0] fb_addr,
    input  logic        fb_used,
    input  logic        cfg_enable,
    input  logic        pop,
    output logic        head_valid,
    output logic [45:0] head_addr,
    output logic        head_used,
    output logic        event_accepted,
    output logic        event_dropped
);

    localparam int Depth = 8;
    localparam int Width = 47;

    // port registers
    logic        port_valid;
    logic [45:0] port_addr;
    logic        port_used;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= fb_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_addr <= fb_addr;
        port_used <= fb_used;
    end

    // enable and full check
    logic             taken;
    logic             shift;
    logic             full;
    logic             write;
    logic [Depth-1:0] entry_valid;
    logic [Depth-1:0] kept;
    logic [Depth-1:0] write_slot;

    assign taken = port_valid & cfg_enable;
    assign shift = pop & entry_valid[0];
    assign full = entry_valid[Depth-1];
    assign write = taken & ~full;

    assign event_accepted = write;
    assign event_dropped = taken & full;

    // occupancy
    // entry 0 is the head, and a pop moves every entry down by one
    assign kept = shift ? {1'b0, entry_valid[Depth-1:1]} : entry_valid;
    assign write_slot = {Depth{write}} & ~kept & {kept[Depth-2:0], 1'b1};

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= kept | write_slot;
        end
    end

    // entries
    logic [Width-1:0] entry_data [Depth];
    logic [Width-1:0] incoming;

    assign incoming = {port_used, port_addr};

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < Depth - 1; slot++) begin
            if (write_slot[slot]) begin
                entry_data[slot] <= incoming;
            end else if (shift & entry_valid[slot+1]) begin
                entry_data[slot] <= entry_data[slot+1];
            end
        end
        if (write_slot[Depth-1]) begin
            entry_data[Depth-1] <= incoming;
        end
    end

    assign head_valid = entry_valid[0];
    assign head_addr = entry_data[0][45:0];
    assign head_used = entry_data[0][46];

endmodule
