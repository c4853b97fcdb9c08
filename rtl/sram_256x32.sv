module sram_256x32 (
    input  logic        clk,
    input  logic        p0_en,
    input  logic        p0_write,
    input  logic [3:0]  p0_mask,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);
endmodule
