`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  logic [31:0] s_axis_map_tdata = '0;
  logic s_axis_map_tvalid = 1'b0;
  logic s_axis_map_tlast = 1'b0;
  logic s_axis_map_tuser = 1'b0;
  wire s_axis_map_tready;

  wire [63:0] m_axis_det_tdata;
  wire m_axis_det_tvalid;
  wire m_axis_det_tlast;
  logic m_axis_det_tready = 1'b1;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire [7:0] scan_out;

  assign hready = hreadyout;

  cfar_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .s_axis_map_tdata  (s_axis_map_tdata),
    .s_axis_map_tvalid (s_axis_map_tvalid),
    .s_axis_map_tready (s_axis_map_tready),
    .s_axis_map_tlast  (s_axis_map_tlast),
    .s_axis_map_tuser  (s_axis_map_tuser),
    .m_axis_det_tdata  (m_axis_det_tdata),
    .m_axis_det_tvalid (m_axis_det_tvalid),
    .m_axis_det_tready (m_axis_det_tready),
    .m_axis_det_tlast  (m_axis_det_tlast),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  always #6.0975 clk = ~clk;

  initial begin
    #3.3;
    forever #10 hclk = ~hclk;
  end

  wire [5:0] controls = {s_axis_map_tready, m_axis_det_tvalid, m_axis_det_tlast, hreadyout, hresp, irq};
  logic checking = 1'b0;
  int unknown_count = 0;

  always @(posedge clk or posedge hclk) begin
    if (checking && ^controls === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("unknown control output at %0.1f ns: tready %b tvalid %b tlast %b hreadyout %b hresp %b irq %b",
                 $realtime, s_axis_map_tready, m_axis_det_tvalid, m_axis_det_tlast, hreadyout, hresp, irq);
    end
  end

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    #400;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // the core is out of reset two clk edges after rst_n
    repeat (3) @(posedge clk);
    @(posedge hclk);
    checking = 1'b1;
    repeat (400) @(posedge clk);

    if (unknown_count == 0) begin
      $display("RESET X PASS: no control output unknown in 400 cycles after reset");
      $finish;
    end
    $display("RESET X FAIL: %0d samples with an unknown control output", unknown_count);
    $fatal(1, "control output unknown after reset");
  end

endmodule
