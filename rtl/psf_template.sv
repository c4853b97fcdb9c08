module psf_template (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              wr_en,
    input  logic [6:0]        wr_index,
    input  logic [15:0]       wr_data,

    output logic [80:0][15:0] coef
);

    localparam int CENTRE = 40;
    localparam logic [15:0] ONE = 16'h8000;

    // one gate a coefficient, so that no flop needs a load enable. The gate
    // also opens during reset, because a simulation that starts with the
    // reset already low sees no falling edge and would keep random values.
    for (genvar i = 0; i < 81; i++) begin : g_coef
        logic        gated_clk;
        logic [15:0] value;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      ((wr_en && wr_index == 7'(i)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= (i == CENTRE) ? ONE : 16'h0000;
            end else begin
                value <= wr_data;
            end
        end

        assign coef[i] = value;
    end

endmodule
