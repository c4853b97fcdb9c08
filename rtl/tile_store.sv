module tile_store (
    input  logic             clk,

    input  logic             wr_en,
    input  logic             wr_half,
    input  logic [1:0]       wr_bank,
    input  logic [7:0]       wr_addr,
    input  logic [31:0]      wr_data,

    input  logic             proc_half,

    input  logic [3:0]       rd1_en,
    input  logic [3:0][7:0]  rd1_addr,
    output logic [3:0][31:0] rd1_data,

    input  logic [3:0]       p0_en,
    input  logic [3:0]       p0_write,
    input  logic [3:0][3:0]  p0_mask,
    input  logic [3:0][7:0]  p0_addr,
    input  logic [3:0][31:0] p0_wdata,
    output logic [3:0][31:0] rd0_data
);

    logic [1:0][3:0][31:0] half_rd0;
    logic [1:0][3:0][31:0] half_rd1;

    for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar b = 0; b < 4; b++) begin : g_bank
            logic        fill;
            logic        owned;
            logic        sram_p0_en;
            logic        sram_p0_write;
            logic [3:0]  sram_p0_mask;
            logic [7:0]  sram_p0_addr;
            logic [31:0] sram_p0_wdata;

            // the writer never fills the half that is being processed
            assign fill = wr_en && wr_half == 1'(h);
            assign owned = proc_half == 1'(h);

            assign sram_p0_en = fill ? wr_bank == 2'(b) : owned & p0_en[b];
            assign sram_p0_write = fill | p0_write[b];
            assign sram_p0_mask = fill ? 4'hF : p0_mask[b];
            assign sram_p0_addr = fill ? wr_addr : p0_addr[b];
            assign sram_p0_wdata = fill ? wr_data : p0_wdata[b];

            sram_256x32 u_sram (
                .clk      (clk),
                .p0_en    (sram_p0_en),
                .p0_write (sram_p0_write),
                .p0_mask  (sram_p0_mask),
                .p0_addr  (sram_p0_addr),
                .p0_wdata (sram_p0_wdata),
                .p0_rdata (half_rd0[h][b]),
                .p1_en    (owned & rd1_en[b]),
                .p1_addr  (rd1_addr[b]),
                .p1_rdata (half_rd1[h][b])
            );
        end
    end

    // proc_half only changes between tiles, when no read is in flight
    assign rd0_data = proc_half ? half_rd0[1] : half_rd0[0];
    assign rd1_data = proc_half ? half_rd1[1] : half_rd1[0];

endmodule
