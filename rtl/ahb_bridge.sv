module ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    output logic        req,
    output logic [11:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,

    input  logic        core_in_reset,
    input  logic        core_irq
);
endmodule
