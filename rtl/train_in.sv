module train_in (
    input  logic        clk,
    input  logic        reset,
    input  logic        train_valid,
    input  logic [45:0] train_addr,
    input  logic        train_hit,
    input  logic        train_pf_hit,
    input  logic [1:0]  train_core,
    input  logic        cfg_enable,
    input  logic [3:0]  cfg_core_enable,
    input  logic        cfg_train_on_hits,
    input  logic        pop,
    output logic        head_valid,
    output logic [45:0] head_addr,
    output logic [1:0]  head_core,
    output logic        event_accepted,
    output logic        event_dropped,
    output logic        event_filtered,
    output logic        event_pf_hit
);

    localparam int Depth = 8;
    localparam int Width = 48;

    // port registers
    logic        port_valid;
    logic [45:0] port_addr;
    logic        port_hit;
    logic        port_pf_hit;
    logic [1:0]  port_core;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= train_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_addr <= train_addr;
        port_hit <= train_hit;
        port_pf_hit <= train_pf_hit;
        port_core <= train_core;
    end

    // filter
    logic             pass;
    logic             shift;
    logic             full;
    logic             write;
    logic [Depth-1:0] entry_valid;
    logic [Depth-1:0] kept;
    logic [Depth-1:0] write_slot;

    assign pass = cfg_enable & cfg_core_enable[port_core] & (cfg_train_on_hits | ~port_hit | port_pf_hit);
    assign shift = pop & entry_valid[0];
    assign full = entry_valid[Depth-1];
    assign write = port_valid & pass & ~full;

    assign event_filtered = port_valid & ~pass;
    assign event_accepted = write;
    assign event_dropped = port_valid & pass & full;
    assign event_pf_hit = write & port_pf_hit;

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

    assign incoming = {port_core, port_addr};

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
    assign head_core = entry_data[0][47:46];

endmodule
