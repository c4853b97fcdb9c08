module cfar_threshold #(
    parameter int SIDE_WIDTH = 92
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [3:0]            k_minus_1,
    input  logic [7:0]            alpha,
    input  logic [15:0]           noise_floor,

    input  logic                  in_valid,
    input  logic [15:0][15:0]     in_sorted,
    input  logic [SIDE_WIDTH-1:0] in_side,

    output logic                  out_valid,
    output logic [15:0]           out_noise,
    output logic [19:0]           out_threshold,
    output logic [SIDE_WIDTH-1:0] out_side
);
endmodule
