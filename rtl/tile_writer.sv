module tile_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic [31:0] s_tdata,
    input  logic        s_tvalid,
    output logic        s_tready,
    input  logic        s_tlast,
    input  logic        s_tuser,

    output logic        wr_en,
    output logic        wr_half,
    output logic [1:0]  wr_bank,
    output logic [7:0]  wr_addr,
    output logic [31:0] wr_data,

    output logic        full_valid,
    output logic        full_half,
    output logic [9:0]  full_tile,
    output logic        full_uncertain,
    input  logic        take,
    input  logic        release_half,

    output logic        receiving,
    output logic        discarding,
    output logic [9:0]  tile_number,
    output logic        number_uncertain,
    output logic        ev_received,
    output logic        ev_framing,
    output logic        ev_discard
);
endmodule
