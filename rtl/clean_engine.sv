module clean_engine #(
    parameter int LANES = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [3:0]        max_extract,
    input  logic [10:0]       recovery_budget,

    input  logic              full_valid,
    input  logic              full_half,
    input  logic [9:0]        full_tile,
    input  logic              full_uncertain,
    output logic              take,
    output logic              release_half,
    output logic              proc_half,

    output logic [3:0]        rd1_en,
    output logic [3:0][7:0]   rd1_addr,
    input  logic [3:0][31:0]  rd1_data,
    output logic [3:0]        p0_en,
    output logic [3:0]        p0_write,
    output logic [3:0][3:0]   p0_mask,
    output logic [3:0][7:0]   p0_addr,
    output logic [3:0][31:0]  p0_wdata,
    input  logic [3:0][31:0]  rd0_data,

    output logic              wf_start,
    output logic [5:0]        wf_x_lo,
    output logic [5:0]        wf_x_hi,
    output logic [4:0]        wf_y_lo,
    output logic [4:0]        wf_y_hi,
    input  logic              wf_busy,
    input  logic [3:0]        wf_rd1_en,
    input  logic [3:0][7:0]   wf_rd1_addr,
    input  logic [3:0]        wf_rd0_en,
    input  logic [3:0][7:0]   wf_rd0_addr,

    input  logic              res_valid,
    input  logic              res_qualified,
    input  logic              res_last,

    output logic              table_clear,
    output logic              inval_valid,
    output logic [5:0]        inval_x_lo,
    output logic [5:0]        inval_x_hi,
    output logic [4:0]        inval_y_lo,
    output logic [4:0]        inval_y_hi,
    output logic              record_clear,
    output logic [4:0]        record_clear_y,
    input  logic              table_settled,
    input  logic              best_valid,
    input  logic [5:0]        best_x,
    input  logic [4:0]        best_y,
    input  logic [15:0]       best_amp,
    input  logic [15:0]       best_margin,
    input  logic              pick_valid,
    input  logic [4:0]        pick_y,
    input  logic [5:0]        pick_x_lo,
    input  logic [5:0]        pick_x_hi,
    input  logic [15:0]       pick_amp,

    input  logic [80:0][15:0] coef,

    output logic              push_valid,
    output logic [63:0]       push_data,
    input  logic              push_ready,

    output logic              processing,
    output logic              ev_tile_done,
    output logic              ev_detection,
    output logic              ev_inexact,
    output logic              tile_cycles_valid,
    output logic [15:0]       tile_cycles
);
endmodule
