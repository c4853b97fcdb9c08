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

    // side data fields
    logic [15:0] cut;
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] up;
    logic [15:0] down;

    assign cut = in_side[15:0];
    assign left = in_side[31:16];
    assign right = in_side[47:32];
    assign up = in_side[63:48];
    assign down = in_side[79:64];

    // threshold multiplies
    logic [23:0] amp_product;
    logic [23:0] delay_product;
    logic [23:0] doppler_product;

    assign amp_product = in_noise * qual_amp;
    assign delay_product = in_noise * rise_delay;
    assign doppler_product = in_noise * rise_doppler;

    // Tests that need no product are made beside the multiplies, one flag each,
    // and combined in the next stage. Each rise test is split into C >= L here and
    // C - L >= rise there, and the second differences are compared there from
    // registered sums. The area mapping builds each compare as a ripple chain of
    // about 9 ns, so a stage holds no more than one compare in series.
    logic [16:0] delay_sum;
    logic [16:0] doppler_sum;
    logic [5:0]  local_flags;

    assign delay_sum = {1'b0, left} + {1'b0, right};
    assign doppler_sum = {1'b0, up} + {1'b0, down};

    assign local_flags[0] = {4'd0, cut} > in_threshold;
    assign local_flags[1] = cut >= min_amp;
    assign local_flags[2] = cut >= left;
    assign local_flags[3] = cut >= right;
    assign local_flags[4] = cut >= up;
    assign local_flags[5] = cut >= down;

    logic        test_valid;
    logic [5:0]  test_flags;
    logic        test_last;
    logic [5:0]  test_x;
    logic [4:0]  test_y;
    logic [15:0] test_cut;
    logic [15:0] test_left_gap;
    logic [15:0] test_up_gap;
    logic [15:0] test_margin;
    logic [16:0] test_delay_sum;
    logic [16:0] test_doppler_sum;
    logic [19:0] amp_threshold;
    logic [19:0] delay_rise;
    logic [19:0] doppler_rise;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_valid <= 1'b0;
        end else begin
            test_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        test_flags <= local_flags;
        test_last <= in_side[91];
        test_x <= in_side[85:80];
        test_y <= in_side[90:86];
        test_cut <= cut;
        test_left_gap <= cut - left;
        test_up_gap <= cut - up;
        test_margin <= cut - in_threshold[15:0];
        test_delay_sum <= delay_sum;
        test_doppler_sum <= doppler_sum;
        amp_threshold <= amp_product[23:4];
        delay_rise <= delay_product[23:4];
        doppler_rise <= doppler_product[23:4];
    end

    // amplitude, rise and second-difference tests
    logic qualified;

    assign qualified = (&test_flags)
                     & (test_delay_sum < {test_cut, 1'b0})
                     & (test_doppler_sum < {test_cut, 1'b0})
                     & ({4'd0, test_cut} >= amp_threshold)
                     & ({4'd0, test_left_gap} >= delay_rise)
                     & ({4'd0, test_up_gap} >= doppler_rise);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_qualified <= 1'b0;
            res_last <= 1'b0;
        end else begin
            res_valid <= test_valid;
            res_qualified <= test_valid & qualified;
            res_last <= test_valid & test_last;
        end
    end

    always_ff @(posedge clk) begin
        res_x <= test_x;
        res_y <= test_y;
        res_amp <= test_cut;
        res_margin <= test_margin;
    end

endmodule
