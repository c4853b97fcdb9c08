module tile_store (
    input  logic             clk,

    input  logic             wr_en,
    input  logic             wr_half,
    input  logic [1:0]       wr_bank,
    input  logic [7:0]       wr_addr,
    input  logic [31:0]      wr_data,

    input  logic             proc_half,

    input  logic [3:0]       rd1_en,
    input  logic [3:0][7:0]  rd1_addr,
    output logic [3:0][31:0] rd1_data,

    input  logic [3:0]       p0_en,
    input  logic [3:0]       p0_write,
    input  logic [3:0][3:0]  p0_mask,
    input  logic [3:0][7:0]  p0_addr,
    input  logic [3:0][31:0] p0_wdata,
    output logic [3:0][31:0] rd0_data
);
endmodule
