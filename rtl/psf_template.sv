module psf_template (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              wr_en,
    input  logic [6:0]        wr_index,
    input  logic [15:0]       wr_data,

    output logic [80:0][15:0] coef
);
endmodule
