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

    logic                  noise_valid;
    logic [15:0]           noise;
    logic [SIDE_WIDTH-1:0] noise_side;

    // k-th value raised to the noise floor
    logic [15:0] kth_value;

    assign kth_value = in_sorted[k_minus_1];

    always_ff @(posedge clk) begin
        noise <= (kth_value > noise_floor) ? kth_value : noise_floor;
        noise_side <= in_side;
    end

    // threshold multiply
    logic [23:0] product;

    assign product = noise * alpha;

    always_ff @(posedge clk) begin
        out_noise <= noise;
        out_threshold <= product[23:4];
        out_side <= noise_side;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            noise_valid <= in_valid;
            out_valid <= noise_valid;
        end
    end

endmodule
