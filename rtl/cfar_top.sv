module cfar_top #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    input  logic [31:0] s_axis_map_tdata,
    input  logic        s_axis_map_tvalid,
    output logic        s_axis_map_tready,
    input  logic        s_axis_map_tlast,
    input  logic        s_axis_map_tuser,

    output logic [63:0] m_axis_det_tdata,
    output logic        m_axis_det_tvalid,
    input  logic        m_axis_det_tready,
    output logic        m_axis_det_tlast,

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

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int SIDE_WIDTH = 92;

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

    // core reset
    logic core_rst_n;
    logic core_in_reset;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n),
        .in_reset  (core_in_reset)
    );

    // register access
    logic        req;
    logic [11:0] req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        ack_error;
    logic        core_irq;

    ahb_bridge u_ahb_bridge (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq),
        .req           (req),
        .req_addr      (req_addr),
        .req_write     (req_write),
        .req_wdata     (req_wdata),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error),
        .core_in_reset (core_in_reset),
        .core_irq      (core_irq)
    );

    logic              enable;
    logic [3:0]        k_minus_1;
    logic [7:0]        alpha;
    logic [15:0]       noise_floor;
    logic [15:0]       min_amp;
    logic [7:0]        qual_amp;
    logic [7:0]        rise_delay;
    logic [7:0]        rise_doppler;
    logic [3:0]        max_extract;
    logic [10:0]       recovery_budget;
    logic              tmpl_wr_en;
    logic [6:0]        tmpl_wr_index;
    logic [15:0]       tmpl_wr_data;
    logic [80:0][15:0] coef;

    // tile writer
    logic        wr_en;
    logic        wr_half;
    logic [1:0]  wr_bank;
    logic [7:0]  wr_addr;
    logic [31:0] wr_data;
    logic        full_valid;
    logic        full_half;
    logic [9:0]  full_tile;
    logic        full_uncertain;
    logic        take;
    logic        release_half;
    logic        receiving;
    logic        discarding;
    logic [9:0]  tile_number;
    logic        number_uncertain;
    logic        ev_received;
    logic        ev_framing;
    logic        ev_discard;

    tile_writer u_tile_writer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .enable           (enable),
        .s_tdata          (s_axis_map_tdata),
        .s_tvalid         (s_axis_map_tvalid),
        .s_tready         (s_axis_map_tready),
        .s_tlast          (s_axis_map_tlast),
        .s_tuser          (s_axis_map_tuser),
        .wr_en            (wr_en),
        .wr_half          (wr_half),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .full_valid       (full_valid),
        .full_half        (full_half),
        .full_tile        (full_tile),
        .full_uncertain   (full_uncertain),
        .take             (take),
        .release_half     (release_half),
        .receiving        (receiving),
        .discarding       (discarding),
        .tile_number      (tile_number),
        .number_uncertain (number_uncertain),
        .ev_received      (ev_received),
        .ev_framing       (ev_framing),
        .ev_discard       (ev_discard)
    );

    // tile store
    logic             proc_half;
    logic [3:0]       rd1_en;
    logic [3:0][7:0]  rd1_addr;
    logic [3:0][31:0] rd1_data;
    logic [3:0]       p0_en;
    logic [3:0]       p0_write;
    logic [3:0][3:0]  p0_mask;
    logic [3:0][7:0]  p0_addr;
    logic [3:0][31:0] p0_wdata;
    logic [3:0][31:0] rd0_data;

    tile_store u_tile_store (
        .clk       (clk),
        .wr_en     (wr_en),
        .wr_half   (wr_half),
        .wr_bank   (wr_bank),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .proc_half (proc_half),
        .rd1_en    (rd1_en),
        .rd1_addr  (rd1_addr),
        .rd1_data  (rd1_data),
        .p0_en     (p0_en),
        .p0_write  (p0_write),
        .p0_mask   (p0_mask),
        .p0_addr   (p0_addr),
        .p0_wdata  (p0_wdata),
        .rd0_data  (rd0_data)
    );

    // window former
    logic              wf_start;
    logic [5:0]        wf_x_lo;
    logic [5:0]        wf_x_hi;
    logic [4:0]        wf_y_lo;
    logic [4:0]        wf_y_hi;
    logic              wf_busy;
    logic [3:0]        wf_rd1_en;
    logic [3:0][7:0]   wf_rd1_addr;
    logic [3:0]        wf_rd0_en;
    logic [3:0][7:0]   wf_rd0_addr;
    logic              win_valid;
    logic              win_last;
    logic [5:0]        win_x;
    logic [4:0]        win_y;
    logic [24:0][15:0] win_cells;

    window_former u_window_former (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .start     (wf_start),
        .x_lo      (wf_x_lo),
        .x_hi      (wf_x_hi),
        .y_lo      (wf_y_lo),
        .y_hi      (wf_y_hi),
        .busy      (wf_busy),
        .rd1_en    (wf_rd1_en),
        .rd1_addr  (wf_rd1_addr),
        .rd1_data  (rd1_data),
        .rd0_en    (wf_rd0_en),
        .rd0_addr  (wf_rd0_addr),
        .rd0_data  (rd0_data),
        .win_valid (win_valid),
        .win_last  (win_last),
        .win_x     (win_x),
        .win_y     (win_y),
        .win_cells (win_cells)
    );

    // reference cells and side data of each window
    logic [15:0][15:0]     ref_cells;
    logic [SIDE_WIDTH-1:0] win_side;

    always_comb begin
        int count;
        count = 0;
        for (int j = 0; j < 5; j++) begin
            for (int i = 0; i < 5; i++) begin
                if (i == 0 || i == 4 || j == 0 || j == 4) begin
                    ref_cells[count] = win_cells[j * 5 + i];
                    count = count + 1;
                end
            end
        end
    end

    assign win_side = {win_last, win_y, win_x,
                       win_cells[17], win_cells[7], win_cells[13], win_cells[11], win_cells[12]};

    // ordered-statistic CFAR pipeline
    logic                  sorted_valid;
    logic [15:0][15:0]     sorted;
    logic [SIDE_WIDTH-1:0] sorted_side;

    os_sorter #(.SIDE_WIDTH(SIDE_WIDTH)) u_os_sorter (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .in_valid   (win_valid),
        .in_cells   (ref_cells),
        .in_side    (win_side),
        .out_valid  (sorted_valid),
        .out_sorted (sorted),
        .out_side   (sorted_side)
    );

    logic                  thr_valid;
    logic [15:0]           thr_noise;
    logic [19:0]           thr_threshold;
    logic [SIDE_WIDTH-1:0] thr_side;

    cfar_threshold #(.SIDE_WIDTH(SIDE_WIDTH)) u_cfar_threshold (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .k_minus_1     (k_minus_1),
        .alpha         (alpha),
        .noise_floor   (noise_floor),
        .in_valid      (sorted_valid),
        .in_sorted     (sorted),
        .in_side       (sorted_side),
        .out_valid     (thr_valid),
        .out_noise     (thr_noise),
        .out_threshold (thr_threshold),
        .out_side      (thr_side)
    );

    logic        res_valid;
    logic        res_qualified;
    logic        res_last;
    logic [5:0]  res_x;
    logic [4:0]  res_y;
    logic [15:0] res_amp;
    logic [15:0] res_margin;

    peak_qualifier #(.SIDE_WIDTH(SIDE_WIDTH)) u_peak_qualifier (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .min_amp       (min_amp),
        .qual_amp      (qual_amp),
        .rise_delay    (rise_delay),
        .rise_doppler  (rise_doppler),
        .in_valid      (thr_valid),
        .in_noise      (thr_noise),
        .in_threshold  (thr_threshold),
        .in_side       (thr_side),
        .res_valid     (res_valid),
        .res_qualified (res_qualified),
        .res_last      (res_last),
        .res_x         (res_x),
        .res_y         (res_y),
        .res_amp       (res_amp),
        .res_margin    (res_margin)
    );

    // candidates
    logic        table_clear;
    logic        inval_valid;
    logic [5:0]  inval_x_lo;
    logic [5:0]  inval_x_hi;
    logic [4:0]  inval_y_lo;
    logic [4:0]  inval_y_hi;
    logic        record_clear;
    logic [4:0]  record_clear_y;
    logic        table_settled;
    logic        best_valid;
    logic [5:0]  best_x;
    logic [4:0]  best_y;
    logic [15:0] best_amp;
    logic [15:0] best_margin;
    logic        pick_valid;
    logic [4:0]  pick_y;
    logic [5:0]  pick_x_lo;
    logic [5:0]  pick_x_hi;
    logic [5:0]  pick_x_top;
    logic [15:0] pick_amp;

    candidate_table u_candidate_table (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .clear          (table_clear),
        .offer_valid    (res_valid & res_qualified),
        .offer_x        (res_x),
        .offer_y        (res_y),
        .offer_amp      (res_amp),
        .offer_margin   (res_margin),
        .inval_valid    (inval_valid),
        .inval_x_lo     (inval_x_lo),
        .inval_x_hi     (inval_x_hi),
        .inval_y_lo     (inval_y_lo),
        .inval_y_hi     (inval_y_hi),
        .record_clear   (record_clear),
        .record_clear_y (record_clear_y),
        .settled        (table_settled),
        .best_valid     (best_valid),
        .best_x         (best_x),
        .best_y         (best_y),
        .best_amp       (best_amp),
        .best_margin    (best_margin),
        .pick_valid     (pick_valid),
        .pick_y         (pick_y),
        .pick_x_lo      (pick_x_lo),
        .pick_x_hi      (pick_x_hi),
        .pick_x_top     (pick_x_top),
        .pick_amp       (pick_amp)
    );

    psf_template u_psf_template (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .wr_en    (tmpl_wr_en),
        .wr_index (tmpl_wr_index),
        .wr_data  (tmpl_wr_data),
        .coef     (coef)
    );

    // extraction
    logic        push_valid;
    logic [63:0] push_data;
    logic        push_ready;
    logic        processing;
    logic        ev_tile_done;
    logic        ev_detection;
    logic        ev_inexact;
    logic        tile_cycles_valid;
    logic [15:0] tile_cycles;

    clean_engine #(.LANES(LANES)) u_clean_engine (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .max_extract       (max_extract),
        .recovery_budget   (recovery_budget),
        .full_valid        (full_valid),
        .full_half         (full_half),
        .full_tile         (full_tile),
        .full_uncertain    (full_uncertain),
        .take              (take),
        .release_half      (release_half),
        .proc_half         (proc_half),
        .rd1_en            (rd1_en),
        .rd1_addr          (rd1_addr),
        .rd1_data          (rd1_data),
        .p0_en             (p0_en),
        .p0_write          (p0_write),
        .p0_mask           (p0_mask),
        .p0_addr           (p0_addr),
        .p0_wdata          (p0_wdata),
        .rd0_data          (rd0_data),
        .wf_start          (wf_start),
        .wf_x_lo           (wf_x_lo),
        .wf_x_hi           (wf_x_hi),
        .wf_y_lo           (wf_y_lo),
        .wf_y_hi           (wf_y_hi),
        .wf_busy           (wf_busy),
        .wf_rd1_en         (wf_rd1_en),
        .wf_rd1_addr       (wf_rd1_addr),
        .wf_rd0_en         (wf_rd0_en),
        .wf_rd0_addr       (wf_rd0_addr),
        .res_valid         (res_valid),
        .res_qualified     (res_qualified),
        .res_last          (res_last),
        .table_clear       (table_clear),
        .inval_valid       (inval_valid),
        .inval_x_lo        (inval_x_lo),
        .inval_x_hi        (inval_x_hi),
        .inval_y_lo        (inval_y_lo),
        .inval_y_hi        (inval_y_hi),
        .record_clear      (record_clear),
        .record_clear_y    (record_clear_y),
        .table_settled     (table_settled),
        .best_valid        (best_valid),
        .best_x            (best_x),
        .best_y            (best_y),
        .best_amp          (best_amp),
        .best_margin       (best_margin),
        .pick_valid        (pick_valid),
        .pick_y            (pick_y),
        .pick_x_lo         (pick_x_lo),
        .pick_x_hi         (pick_x_hi),
        .pick_x_top        (pick_x_top),
        .pick_amp          (pick_amp),
        .coef              (coef),
        .push_valid        (push_valid),
        .push_data         (push_data),
        .push_ready        (push_ready),
        .processing        (processing),
        .ev_tile_done      (ev_tile_done),
        .ev_detection      (ev_detection),
        .ev_inexact        (ev_inexact),
        .tile_cycles_valid (tile_cycles_valid),
        .tile_cycles       (tile_cycles)
    );

    logic [7:0] report_level;

    report_buffer u_report_buffer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .push_valid (push_valid),
        .push_data  (push_data),
        .push_ready (push_ready),
        .m_tdata    (m_axis_det_tdata),
        .m_tvalid   (m_axis_det_tvalid),
        .m_tready   (m_axis_det_tready),
        .m_tlast    (m_axis_det_tlast),
        .level      (report_level)
    );

    cfar_regs u_cfar_regs (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .req               (req),
        .req_addr          (req_addr),
        .req_write         (req_write),
        .req_wdata         (req_wdata),
        .ack               (ack),
        .ack_rdata         (ack_rdata),
        .ack_error         (ack_error),
        .enable            (enable),
        .k_minus_1         (k_minus_1),
        .alpha             (alpha),
        .noise_floor       (noise_floor),
        .min_amp           (min_amp),
        .qual_amp          (qual_amp),
        .rise_delay        (rise_delay),
        .rise_doppler      (rise_doppler),
        .max_extract       (max_extract),
        .recovery_budget   (recovery_budget),
        .tmpl_wr_en        (tmpl_wr_en),
        .tmpl_wr_index     (tmpl_wr_index),
        .tmpl_wr_data      (tmpl_wr_data),
        .tmpl_coef         (coef),
        .receiving         (receiving),
        .full_waiting      (full_valid),
        .processing        (processing),
        .discarding        (discarding),
        .report_level      (report_level),
        .tile_number       (tile_number),
        .number_uncertain  (number_uncertain),
        .ev_received       (ev_received),
        .ev_framing        (ev_framing),
        .ev_discard        (ev_discard),
        .ev_tile_done      (ev_tile_done),
        .ev_detection      (ev_detection),
        .ev_inexact        (ev_inexact),
        .tile_cycles_valid (tile_cycles_valid),
        .tile_cycles       (tile_cycles),
        .core_irq          (core_irq)
    );

endmodule
