module sram_1p_256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  addr,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

endmodule
