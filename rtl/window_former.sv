module window_former (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [5:0]        x_lo,
    input  logic [5:0]        x_hi,
    input  logic [4:0]        y_lo,
    input  logic [4:0]        y_hi,
    output logic              busy,

    output logic [3:0]        rd1_en,
    output logic [3:0][7:0]   rd1_addr,
    input  logic [3:0][31:0]  rd1_data,
    output logic [3:0]        rd0_en,
    output logic [3:0][7:0]   rd0_addr,
    input  logic [3:0][31:0]  rd0_data,

    output logic              win_valid,
    output logic              win_last,
    output logic [5:0]        win_x,
    output logic [4:0]        win_y,
    output logic [24:0][15:0] win_cells
);
endmodule
