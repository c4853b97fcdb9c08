module report_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push_valid,
    input  logic [63:0] push_data,
    output logic        push_ready,

    output logic [63:0] m_tdata,
    output logic        m_tvalid,
    input  logic        m_tready,
    output logic        m_tlast,

    output logic [7:0]  level
);
endmodule
