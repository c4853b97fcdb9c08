module peak_qualifier #(
    parameter int SIDE_WIDTH = 92
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [15:0]           min_amp,
    input  logic [7:0]            qual_amp,
    input  logic [7:0]            rise_delay,
    input  logic [7:0]            rise_doppler,

    input  logic                  in_valid,
    input  logic [15:0]           in_noise,
    input  logic [19:0]           in_threshold,
    input  logic [SIDE_WIDTH-1:0] in_side,

    output logic                  res_valid,
    output logic                  res_qualified,
    output logic                  res_last,
    output logic [5:0]            res_x,
    output logic [4:0]            res_y,
    output logic [15:0]           res_amp,
    output logic [15:0]           res_margin
);
endmodule
