module os_sorter #(
    parameter int SIDE_WIDTH = 92
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  in_valid,
    input  logic [15:0][15:0]     in_cells,
    input  logic [SIDE_WIDTH-1:0] in_side,

    output logic                  out_valid,
    output logic [15:0][15:0]     out_sorted,
    output logic [SIDE_WIDTH-1:0] out_side
);
endmodule
