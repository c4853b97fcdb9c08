module candidate_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        clear,

    input  logic        offer_valid,
    input  logic [5:0]  offer_x,
    input  logic [4:0]  offer_y,
    input  logic [15:0] offer_amp,
    input  logic [15:0] offer_margin,

    input  logic        inval_valid,
    input  logic [5:0]  inval_x_lo,
    input  logic [5:0]  inval_x_hi,
    input  logic [4:0]  inval_y_lo,
    input  logic [4:0]  inval_y_hi,

    input  logic        record_clear,
    input  logic [4:0]  record_clear_y,

    output logic        settled,

    output logic        best_valid,
    output logic [5:0]  best_x,
    output logic [4:0]  best_y,
    output logic [15:0] best_amp,
    output logic [15:0] best_margin,

    output logic        pick_valid,
    output logic [4:0]  pick_y,
    output logic [5:0]  pick_x_lo,
    output logic [5:0]  pick_x_hi,
    output logic [15:0] pick_amp
);
endmodule
