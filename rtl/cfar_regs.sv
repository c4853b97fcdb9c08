module cfar_regs (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              req,
    input  logic [11:0]       req_addr,
    input  logic              req_write,
    input  logic [31:0]       req_wdata,
    output logic              ack,
    output logic [31:0]       ack_rdata,
    output logic              ack_error,

    output logic              enable,
    output logic [3:0]        k_minus_1,
    output logic [7:0]        alpha,
    output logic [15:0]       noise_floor,
    output logic [15:0]       min_amp,
    output logic [7:0]        qual_amp,
    output logic [7:0]        rise_delay,
    output logic [7:0]        rise_doppler,
    output logic [3:0]        max_extract,
    output logic [10:0]       recovery_budget,

    output logic              tmpl_wr_en,
    output logic [6:0]        tmpl_wr_index,
    output logic [15:0]       tmpl_wr_data,
    input  logic [80:0][15:0] tmpl_coef,

    input  logic              receiving,
    input  logic              full_waiting,
    input  logic              processing,
    input  logic              discarding,
    input  logic [7:0]        report_level,
    input  logic [9:0]        tile_number,
    input  logic              number_uncertain,

    input  logic              ev_received,
    input  logic              ev_framing,
    input  logic              ev_discard,
    input  logic              ev_tile_done,
    input  logic              ev_detection,
    input  logic              ev_inexact,
    input  logic              tile_cycles_valid,
    input  logic [15:0]       tile_cycles,

    output logic              core_irq
);
endmodule
