`timescale 1ns/1ps

module cfar_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CFAR_CFG = 12'h020;
  localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_MIN_AMP = 12'h028;
  localparam logic [11:0] ADDR_QUAL_CFG = 12'h02C;
  localparam logic [11:0] ADDR_EXTRACT_CFG = 12'h030;
  localparam logic [11:0] ADDR_TILES_RECEIVED = 12'h040;
  localparam logic [11:0] ADDR_TILES_DONE = 12'h044;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h048;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h04C;
  localparam logic [11:0] ADDR_DISCARDS = 12'h050;
  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h054;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h43464131;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h04000002;

  localparam int CONFIG_DEPTH = 1024;
  localparam int ITEM_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam real DRIVE_DELAY = 1.0;
  localparam int PROGRESS_LIMIT = 60000;
  localparam int NO_CANDIDATE_TILE_CYCLES = 1705;
  localparam int NO_CANDIDATE_TILE_CYCLES_NO_EXTRACTION = 1703;

  localparam int GAP_LINE_RATE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BURSTS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BACKPRESSURE = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [31:0] s_axis_map_tdata = '0;
  logic s_axis_map_tvalid = 1'b0;
  logic s_axis_map_tlast = 1'b0;
  logic s_axis_map_tuser = 1'b0;
  wire s_axis_map_tready;

  wire [63:0] m_axis_det_tdata;
  wire m_axis_det_tvalid;
  wire m_axis_det_tlast;
  logic m_axis_det_tready = 1'b0;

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

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // single slave on the bus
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  string test_name = "workload";
  string context_name = "start";
  int seed = 1;
  int error_count = 0;
  int error_limit = 1;
  real clk_period = 12.195;
  real hclk_period = 20.0;
  real hclk_phase = 3.3;
  real watchdog_ns = 4.0e6;
  real minimum_reset_ns = 160.0;

  logic [31:0] random_state = 32'h2545F491;

  longint clk_cycles = 0;
  real last_clk_edge = 0.0;
  real last_hclk_edge = 0.0;
  longint last_progress = 0;

  logic clk_checks = 1'b0;
  logic ahb_checks = 1'b0;
  int core_edges_after_release = 8;
  real core_release_time = 0.0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%s/%s] at %0.1f ns: %s", test_name, context_name, $realtime, message);
    if (error_count >= error_limit) begin
      $error("%s: %s", context_name, message);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks and edge times

  always @(posedge hclk)
    last_hclk_edge = $realtime;

  function automatic logic near_edge(input real last, input real period);
    real since;
    since = $realtime - last;
    return since < 0.3 || period - since < 0.3;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(last_clk_edge, clk_period) || near_edge(last_hclk_edge, hclk_period))
      #0.1;
  endtask

  // case data

  logic [43:0] config_words [CONFIG_DEPTH];
  logic [35:0] items [ITEM_DEPTH];
  logic [63:0] expected_words [EXPECTED_DEPTH];
  int config_count;
  int item_count;
  int expected_count;
  int expected_trailers;
  int expected_detections;
  logic expected_inexact;

  logic [63:0] expected_queue [$];
  int beat_index = 0;
  logic generate_trailers = 1'b0;

  // framing of the accepted input, as the interface states it

  int frame_beat = 0;
  logic frame_discarding = 1'b0;
  int frame_tile = 0;
  logic frame_uncertain = 1'b1;
  int frame_framing = 0;
  int frame_discards = 0;
  int frame_complete = 0;

  function automatic logic [63:0] zero_tile_trailer(input int tile, input logic uncertain);
    return (64'd2 << 30) | (64'(tile) << 16) | (64'(uncertain) << 6);
  endfunction

  function automatic void framing_reset();
    frame_beat = 0;
    frame_discarding = 1'b0;
    frame_tile = 0;
    frame_uncertain = 1'b1;
    frame_framing = 0;
    frame_discards = 0;
    frame_complete = 0;
  endfunction

  function automatic void framing_disable();
    if (frame_beat != 0 && !frame_discarding)
      frame_discards++;
    frame_beat = 0;
    frame_discarding = 1'b0;
  endfunction

  function automatic void framing_beat(input logic last, input logic user);
    if (user) begin
      if (frame_beat != 0 && !frame_discarding)
        frame_discards++;
      frame_beat = 0;
      frame_discarding = 1'b0;
      frame_tile = 0;
      frame_uncertain = 1'b0;
    end
    if (frame_discarding) begin
      if (last) begin
        frame_discarding = 1'b0;
        frame_tile = (frame_tile + 1) % 1024;
      end
    end
    else if (last && frame_beat != 1023) begin
      frame_framing++;
      frame_tile = (frame_tile + 1) % 1024;
      frame_beat = 0;
    end
    else if (last) begin
      frame_complete++;
      if (generate_trailers)
        expected_queue.push_back(zero_tile_trailer(frame_tile, frame_uncertain));
      frame_tile = (frame_tile + 1) % 1024;
      frame_beat = 0;
    end
    else if (frame_beat == 1023) begin
      frame_framing++;
      frame_discarding = 1'b1;
      frame_uncertain = 1'b1;
      frame_beat = 0;
    end
    else begin
      frame_beat++;
    end
  endfunction

  // stream monitors

  logic output_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic enable_clear_known = 1'b1;
  int input_stall_cycles = 0;
  int ready_mode = READY_ALWAYS;
  logic backpressure_released = 1'b0;
  int ready_low_left = 0;

  function automatic string describe_beat(input logic [63:0] beat);
    if (beat[31:30] == 2'd1)
      return $sformatf("detection tile %0d index %0d x %0d y %0d amplitude %0d margin %0d",
                       beat[25:16], beat[15:13], beat[5:0], beat[12:8], beat[47:32], beat[63:48]);
    if (beat[31:30] == 2'd2)
      return $sformatf("trailer tile %0d count %0d flags %03b qualified %0d recovery %0d",
                       beat[25:16], beat[3:0], beat[6:4], beat[42:32], beat[58:48]);
    return "not a detection or trailer";
  endfunction

  function automatic void take_output_beat(input logic [63:0] data, input logic last);
    logic [63:0] wanted;
    if (expected_queue.size() == 0) begin
      fail($sformatf("%s: beat %0d not expected, seen %016h tlast %0b (%s)",
                     context_name, beat_index, data, last, describe_beat(data)));
    end
    else begin
      wanted = expected_queue.pop_front();
      if (data !== wanted || last !== (wanted[31:30] == 2'd2))
        fail($sformatf("%s: beat %0d expected %016h tlast %0b (%s), seen %016h tlast %0b (%s)",
                       context_name, beat_index, wanted, wanted[31:30] == 2'd2, describe_beat(wanted),
                       data, last, describe_beat(data)));
    end
    beat_index++;
  endfunction

  always @(posedge clk) begin
    logic core_in_reset;
    core_in_reset = !rst_n || core_edges_after_release < 2;
    if (clk_checks) begin
      if (core_in_reset) begin
        if (s_axis_map_tready !== 1'b0)
          fail("s_axis_map_tready high while the core is in reset");
        if (m_axis_det_tvalid !== 1'b0)
          fail("m_axis_det_tvalid high while the core is in reset");
      end
      else begin
        if (enable_clear_known && s_axis_map_tready)
          fail("s_axis_map_tready high while CTRL.ENABLE is clear");
        if (output_held && (m_axis_det_tvalid !== 1'b1 || m_axis_det_tdata !== held_data || m_axis_det_tlast !== held_last))
          fail($sformatf("detection beat changed before it was taken: held %016h tlast %0b, now tvalid %0b %016h tlast %0b",
                         held_data, held_last, m_axis_det_tvalid, m_axis_det_tdata, m_axis_det_tlast));
        if (s_axis_map_tvalid && s_axis_map_tready) begin
          framing_beat(s_axis_map_tlast, s_axis_map_tuser);
          last_progress = clk_cycles;
        end
        if (m_axis_det_tvalid && m_axis_det_tready) begin
          take_output_beat(m_axis_det_tdata, m_axis_det_tlast);
          last_progress = clk_cycles;
        end
      end
    end
    output_held = !core_in_reset && m_axis_det_tvalid && !m_axis_det_tready;
    held_data = m_axis_det_tdata;
    held_last = m_axis_det_tlast;
    input_stall_cycles = (s_axis_map_tvalid && !s_axis_map_tready) ? input_stall_cycles + 1 : 0;

    if (!rst_n)
      core_edges_after_release = 0;
    else if (core_edges_after_release < 8)
      core_edges_after_release++;
    clk_cycles++;
    last_clk_edge = $realtime;

    case (ready_mode)
      READY_ALWAYS:
        m_axis_det_tready <= 1'b1;
      READY_BACKPRESSURE:
        if (!backpressure_released)
          m_axis_det_tready <= 1'b0;
        else
          ready_mode = READY_RANDOM;
      default:
        if (ready_low_left > 0) begin
          ready_low_left--;
          m_axis_det_tready <= 1'b0;
        end
        else if (random_below(512) == 0) begin
          ready_low_left = 20 + random_below(400);
          m_axis_det_tready <= 1'b0;
        end
        else begin
          m_axis_det_tready <= random_below(8) < 5;
        end
    endcase
  end

  // AHB-Lite slave rules

  logic ahb_pending = 1'b0;
  logic error_first = 1'b0;
  int ahb_wait_cycles = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_checks && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("slave not idle during hresetn: hreadyout %0b hresp %0b", hreadyout, hresp));
      if (ahb_checks && irq !== 1'b0)
        fail("irq high during hresetn");
      ahb_pending = 1'b0;
      error_first = 1'b0;
    end
    else if (ahb_checks) begin
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail($sformatf("ERROR response not completed in its second cycle: hreadyout %0b hresp %0b", hreadyout, hresp));
      if (hresp === 1'b1 && hreadyout === 1'b1 && !error_first)
        fail("ERROR response with hreadyout high in its first cycle");
      if (!ahb_pending && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("slave not ready and OKAY without a transfer: hreadyout %0b hresp %0b", hreadyout, hresp));
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        fail("hreadyout unknown");
      error_first = ahb_pending && hresp === 1'b1 && hreadyout === 1'b0;
      ahb_wait_cycles = (ahb_pending && !hreadyout) ? ahb_wait_cycles + 1 : 0;
      if (ahb_wait_cycles > AHB_WAIT_LIMIT)
        fail("transfer not answered");
      if (hreadyout)
        ahb_pending = hsel && htrans[1];
    end
  end

  // AHB-Lite master

  logic ahb_busy = 1'b0;
  logic [3:0] max_extract = 4'd8;
  logic [31:0] read_value;
  real address_sample_time;
  logic read_error;
  logic read_aborted;
  int access_cycles;

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'(random_word());
    hwrite = random_word() > 32'h80000000;
    hsize = 3'(random_word());
  endtask

  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = 2'b00;
  end

  // inputs change one nanosecond after an edge, so that every sampler sees them settled. immediate drives the
  // address phase at once, for a caller that already stands at that point.
  task automatic ahb_raw(input logic write, input logic [11:0] address, input logic [31:0] data,
                         input logic [2:0] size = 3'd2, input logic immediate = 1'b0, input logic select = 1'b1);
    logic clear_before;
    logic is_ctrl;
    int waits;
    ahb_lock();
    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    address_sample_time = -1.0;
    read_value = '0;
    read_error = 1'b0;
    read_aborted = 1'b0;
    is_ctrl = write && address[11:2] == ADDR_CTRL[11:2];
    clear_before = enable_clear_known;
    if (is_ctrl && data[0])
      enable_clear_known = 1'b0;
    if (!hresetn) begin
      read_aborted = 1'b1;
    end
    else begin
      hsel = select;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = size;
      hwdata = random_word();
      access_cycles = 0;
      do begin
        @(posedge hclk);
        access_cycles++;
        if (!hresetn)
          read_aborted = 1'b1;
      end while (!read_aborted && !hreadyout);
      if (!read_aborted) begin
        address_sample_time = $realtime;
        #(DRIVE_DELAY);
        bus_idle();
        hwdata = write ? data : random_word();
        waits = 0;
        do begin
          @(posedge hclk);
          access_cycles++;
          waits++;
          if (!hresetn)
            read_aborted = 1'b1;
          if (waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("no response to the %s of 0x%03h", write ? "write" : "read", address));
            read_aborted = 1'b1;
          end
        end while (!read_aborted && !hreadyout);
        if (!read_aborted) begin
          read_error = hresp;
          read_value = hrdata;
        end
      end
      if (read_aborted)
        bus_idle();
    end
    if (write && address == ADDR_EXTRACT_CFG && !read_aborted && !read_error)
      max_extract = data[3:0];
    if (is_ctrl) begin
      if (read_aborted)
        enable_clear_known = 1'b0;
      else if (read_error)
        enable_clear_known = clear_before;
      else
        enable_clear_known = !data[0];
    end
    ahb_unlock();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic want_error = 1'b0);
    ahb_raw(1'b1, address, data);
    if (read_aborted)
      fail($sformatf("write of 0x%03h cut without a reset", address));
    else if (read_error !== want_error)
      fail($sformatf("write of %08h to 0x%03h answered %s, expected %s", data, address,
                     read_error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_raw(1'b0, address, '0);
    if (read_aborted || read_error)
      fail($sformatf("read of 0x%03h answered %s", address, read_aborted ? "nothing" : "ERROR"));
    data = read_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted,
                                 input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (wanted & mask))
      fail($sformatf("register 0x%03h %s: expected %08h (mask %08h), seen %08h", address, what, wanted, mask, seen));
  endtask

  // register map

  function automatic logic is_template(input logic [11:0] address);
    return address >= ADDR_TEMPLATE && address < ADDR_TEMPLATE + 12'd324;
  endfunction

  function automatic logic is_config(input logic [11:0] address);
    return (address >= ADDR_CFAR_CFG && address <= ADDR_EXTRACT_CFG) || is_template(address);
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    if (address[1:0] != 2'd0)
      return 1'b0;
    if (address <= ADDR_IRQ_ENABLE || is_config(address))
      return 1'b1;
    return address >= ADDR_TILES_RECEIVED && address <= ADDR_TILE_CYCLES;
  endfunction

  function automatic logic is_writable(input logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE || is_config(address);
  endfunction

  function automatic logic [31:0] stored_bits(input logic [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h00000001;
      ADDR_IRQ_ENABLE: return 32'h0000000F;
      ADDR_CFAR_CFG: return 32'h0000FF0F;
      ADDR_NOISE_FLOOR: return 32'h0000FFFF;
      ADDR_MIN_AMP: return 32'h0000FFFF;
      ADDR_QUAL_CFG: return 32'h00FFFFFF;
      ADDR_EXTRACT_CFG: return 32'h07FF000F;
      default: return is_template(address) ? 32'h0000FFFF : 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_STATUS: return STATUS_AFTER_RESET;
      ADDR_CFAR_CFG: return 32'h0000300B;
      ADDR_NOISE_FLOOR: return 32'd16;
      ADDR_MIN_AMP: return 32'd64;
      ADDR_QUAL_CFG: return 32'h00080820;
      ADDR_EXTRACT_CFG: return (32'd384 << 16) | 32'd8;
      default: return address == ADDR_TEMPLATE + 12'd160 ? 32'h00008000 : 32'h00000000;
    endcase
  endfunction

  // resets

  task automatic core_reset_assert();
    clear_of_edges();
    rst_n = 1'b0;
    enable_clear_known = 1'b1;
    max_extract = 4'd8;
    framing_reset();
    if (generate_trailers)
      expected_queue.delete();
  endtask

  task automatic core_reset_release();
    clear_of_edges();
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic check_core_outputs_low();
    #0.2;
    if (clk_checks && (s_axis_map_tready !== 1'b0 || m_axis_det_tvalid !== 1'b0))
      fail($sformatf("rst_n asserted but tready %0b tvalid %0b", s_axis_map_tready, m_axis_det_tvalid));
  endtask

  // hresetn is released just after an hclk edge, as the fabric's flop would do, and the task returns at that
  // point, so that the caller can place an address phase in the first cycle after the release.
  task automatic apply_reset(input int which, input real length);
    real start;
    logic core;
    logic fabric;
    core = which != RESET_FABRIC;
    fabric = which != RESET_CORE;
    clear_of_edges();
    start = $realtime;
    if (core)
      core_reset_assert();
    if (fabric)
      hresetn = 1'b0;
    if (core)
      check_core_outputs_low();
    #(length - ($realtime - start));
    if (core)
      core_reset_release();
    if (fabric) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
    end
  endtask

  task automatic reset_all(input real length);
    apply_reset(RESET_BOTH, length);
    repeat (4) @(posedge clk);
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    int tries;
    tries = 0;
    do begin
      ahb_raw(1'b0, ADDR_ID, '0);
      tries++;
    end while (read_error && tries < 40);
    if (read_error || read_value !== ID_VALUE)
      fail($sformatf("the slave does not answer after reset: %s, ID %08h", read_error ? "ERROR" : "OKAY", read_value));
  endtask

  // input stream

  int gap_mode = GAP_LINE_RATE;
  int burst_left = 0;

  task automatic idle_input();
    s_axis_map_tvalid = 1'b0;
    s_axis_map_tdata = random_word();
    s_axis_map_tlast = random_word() > 32'h80000000;
    s_axis_map_tuser = random_word() > 32'h80000000;
  endtask

  function automatic int next_gap();
    case (gap_mode)
      GAP_LINE_RATE:
        return 3;
      GAP_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
          return 0;
        end
        burst_left = random_below(300);
        return 1 + random_below(random_below(4) == 0 ? 400 : 30);
      end
      default:
        return random_below(16) == 0 ? random_below(60) : random_below(4);
    endcase
  endfunction

  // called on a clk edge, offers the beat from just after it and holds it until it is taken
  task automatic send_beat(input logic [31:0] data, input logic last, input logic user);
    int gap;
    #(DRIVE_DELAY);
    s_axis_map_tvalid = 1'b1;
    s_axis_map_tdata = data;
    s_axis_map_tlast = last;
    s_axis_map_tuser = user;
    do
      @(posedge clk);
    while (s_axis_map_tready !== 1'b1);
    gap = next_gap();
    if (gap > 0) begin
      #(DRIVE_DELAY);
      idle_input();
      repeat (gap) @(posedge clk);
    end
  endtask

  task automatic end_input();
    #(DRIVE_DELAY);
    idle_input();
    @(posedge clk);
  endtask

  task automatic enable_event();
    logic [31:0] status;
    int tries;
    end_input();
    write_register(ADDR_CTRL, 32'd0);
    tries = 0;
    do begin
      read_register(ADDR_STATUS, status);
      tries++;
    end while (status[2] && tries < 50);
    if (status[2] || status[0])
      fail($sformatf("partial tile not discarded after CTRL.ENABLE was cleared: STATUS %08h", status));
    framing_disable();
    write_register(ADDR_CTRL, 32'd1);
    @(posedge clk);
  endtask

  task automatic drive_items();
    logic [35:0] item;
    @(posedge clk);
    for (int index = 0; index < item_count; index++) begin
      item = items[index];
      case (item[35:34])
        2'd0: send_beat(item[31:0], item[32], item[33]);
        2'd1: enable_event();
        default: fail($sformatf("unknown item kind %0d at line %0d", item[35:34], index));
      endcase
    end
    end_input();
  endtask

  // case files

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < CONFIG_DEPTH; index++)
      config_words[index] = '0;
    for (int index = 0; index < ITEM_DEPTH; index++)
      items[index] = '0;
    for (int index = 0; index < EXPECTED_DEPTH; index++)
      expected_words[index] = '0;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "beats.hex"}, items);
    $readmemh({folder, "expected.hex"}, expected_words);

    config_count = -1;
    for (int index = 0; index < CONFIG_DEPTH && config_count < 0; index++)
      if (config_words[index] == 44'hFFF00000000)
        config_count = index;
    item_count = -1;
    for (int index = 0; index < ITEM_DEPTH && item_count < 0; index++)
      if (items[index][35:34] == 2'd3)
        item_count = index;
    expected_count = -1;
    for (int index = 0; index < EXPECTED_DEPTH && expected_count < 0; index++)
      if (expected_words[index] == 64'hFFFFFFFFFFFFFFFF)
        expected_count = index;
    if (config_count < 0 || item_count < 0 || expected_count < 0)
      fail($sformatf("case %s: a file has no end line (config %0d, beats %0d, expected %0d)",
                     name, config_count, item_count, expected_count));

    expected_queue.delete();
    expected_trailers = 0;
    expected_detections = 0;
    expected_inexact = 1'b0;
    for (int index = 0; index < expected_count; index++) begin
      expected_queue.push_back(expected_words[index]);
      if (expected_words[index][31:30] == 2'd2) begin
        expected_trailers++;
        expected_inexact |= expected_words[index][5];
      end
      else begin
        expected_detections++;
      end
    end
    $display("case %s: %0d register writes, %0d stream items, %0d output beats (%0d trailers)",
             name, config_count, item_count, expected_count, expected_trailers);
  endtask

  task automatic apply_config();
    logic [11:0] address;
    logic [31:0] data;
    for (int index = 0; index < config_count; index++) begin
      address = config_words[index][43:32];
      data = config_words[index][31:0];
      write_register(address, data);
      if (is_writable(address) && address != ADDR_IRQ_STATUS && address != ADDR_CTRL)
        expect_register(address, data, stored_bits(address), "after the case's configuration");
    end
  endtask

  // after the last expected beat, a quiet time in which no other beat may come
  task automatic wait_output_drained(input int quiet_cycles = 400);
    while (expected_queue.size() > 0) begin
      @(posedge clk);
      if (clk_cycles - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d beats still expected, next %016h (%s)", context_name,
                       PROGRESS_LIMIT, expected_queue.size(), expected_queue[0], describe_beat(expected_queue[0])));
        break;
      end
    end
    repeat (quiet_cycles) @(posedge clk);
  endtask

  task automatic check_status_after_stream(input logic enabled);
    logic [31:0] status;
    logic [31:0] wanted;
    read_register(ADDR_STATUS, status);
    wanted = 32'(enabled) | (32'(!enabled) << 1) | (32'(frame_beat != 0 && !frame_discarding) << 2)
             | (32'(frame_discarding) << 5) | (32'(frame_tile) << 16) | (32'(frame_uncertain) << 26);
    if (status !== wanted)
      fail($sformatf("%s: STATUS after the stream expected %08h, seen %08h", context_name, wanted, status));
  endtask

  task automatic check_counters(input int received, input int done, input int detections);
    expect_register(ADDR_TILES_RECEIVED, received, 32'hFFFFFFFF, "TILES_RECEIVED");
    expect_register(ADDR_TILES_DONE, done, 32'hFFFFFFFF, "TILES_DONE");
    expect_register(ADDR_DETECTIONS, detections, 32'hFFFFFFFF, "DETECTIONS");
    expect_register(ADDR_FRAMING_ERRORS, frame_framing, 32'hFFFFFFFF, "FRAMING_ERRORS");
    expect_register(ADDR_DISCARDS, frame_discards, 32'hFFFFFFFF, "DISCARDS");
  endtask

  task automatic check_irq_pin();
    logic [31:0] status;
    logic [31:0] enable;
    read_register(ADDR_IRQ_STATUS, status);
    read_register(ADDR_IRQ_ENABLE, enable);
    repeat (6) @(posedge hclk);
    if (irq !== |(status & enable & 32'hF))
      fail($sformatf("irq %0b with IRQ_STATUS %01h and IRQ_ENABLE %01h", irq, status[3:0], enable[3:0]));
  endtask

  function automatic int no_candidate_tile_cycles();
    return max_extract == 4'd0 ? NO_CANDIDATE_TILE_CYCLES_NO_EXTRACTION : NO_CANDIDATE_TILE_CYCLES;
  endfunction

  task automatic wait_backpressure();
    logic [31:0] status;
    logic full_seen;
    longint start;
    full_seen = 1'b0;
    start = clk_cycles;
    if (expected_count < 140)
      fail($sformatf("%s: %0d output beats cannot fill the report buffer", context_name, expected_count));
    while (!backpressure_released) begin
      read_register(ADDR_STATUS, status);
      if (status[15:8] > 8'd128)
        fail($sformatf("STATUS reports %0d beats held, more than 128", status[15:8]));
      if (status[15:8] == 8'd128 && !full_seen) begin
        full_seen = 1'b1;
        $display("report buffer full at cycle %0d", clk_cycles);
      end
      if (full_seen && input_stall_cycles > 200) begin
        $display("input stalled with the report buffer full at cycle %0d", clk_cycles);
        backpressure_released = 1'b1;
      end
      if (clk_cycles - start > 400000) begin
        fail($sformatf("report buffer never filled and stalled the input (full %0b)", full_seen));
        backpressure_released = 1'b1;
      end
    end
  endtask

  task automatic run_case(input string name, input int gaps, input int ready, input logic reset_first = 1'b1);
    logic [31:0] status;
    logic [31:0] cycles;
    context_name = name;
    load_case(name);
    generate_trailers = 1'b0;
    gap_mode = gaps;
    ready_mode = ready;
    backpressure_released = 1'b0;
    if (reset_first)
      reset_all(20 * hclk_period);
    framing_reset();
    beat_index = 0;
    apply_config();
    write_register(ADDR_CTRL, 32'd1);
    last_progress = clk_cycles;

    if (ready == READY_BACKPRESSURE) begin
      fork
        drive_items();
        wait_backpressure();
      join
    end
    else begin
      drive_items();
    end
    wait_output_drained();
    ready_mode = READY_ALWAYS;

    if (frame_complete != expected_trailers)
      fail($sformatf("%s: %0d tiles complete by the framing rules, but expected.hex holds %0d trailers",
                     name, frame_complete, expected_trailers));
    check_status_after_stream(1'b1);
    write_register(ADDR_CTRL, 32'd0);
    framing_disable();
    check_status_after_stream(1'b0);
    check_counters(expected_trailers, expected_trailers, expected_detections);
    expect_register(ADDR_IRQ_STATUS, 32'(expected_trailers > 0) | (32'(frame_framing > 0) << 1)
                    | (32'(frame_discards > 0) << 2) | (32'(expected_inexact) << 3), 32'hFFFFFFFF, "IRQ_STATUS");
    check_irq_pin();
    read_register(ADDR_TILE_CYCLES, cycles);
    if (expected_trailers > 0 && (cycles[31:16] < cycles[15:0] || cycles[15:0] < 16'd1680))
      fail($sformatf("%s: TILE_CYCLES %08h, last tile %0d cycles, most %0d", name, cycles, cycles[15:0], cycles[31:16]));
    if (expected_trailers > 0 && expected_words[expected_count - 1][42:32] == 11'd0 && cycles[15:0] != 16'(no_candidate_tile_cycles()))
      fail($sformatf("%s: the last tile has no candidate and held the processing half %0d cycles, expected %0d",
                     name, cycles[15:0], no_candidate_tile_cycles()));
    $display("case %s: %0d beats compared, %0d tiles, most cycles a tile %0d", name, beat_index, frame_complete, cycles[31:16]);
  endtask

  // register test

  logic [31:0] shadow [1024];

  task automatic shadow_reset();
    for (int index = 0; index < 1024; index++)
      shadow[index] = reset_value(12'(index * 4));
  endtask

  task automatic check_all_registers(input string what);
    logic [11:0] address;
    for (int index = 0; index < 1024; index++) begin
      address = 12'(index * 4);
      if (is_mapped(address) && address != ADDR_STATUS && address != ADDR_TILE_CYCLES)
        expect_register(address, shadow[index], 32'hFFFFFFFF, what);
    end
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
    write_register(address, data);
    shadow[address[11:2]] = data & stored_bits(address);
    expect_register(address, shadow[address[11:2]], 32'hFFFFFFFF, "after a write");
  endtask

  // four groups of four peaks at 2000, each inside one 9 x 9 region, and four single
  // peaks at 1000 in later rows, which a full table drops
  function automatic logic [15:0] peak_cell(input int x, input int y);
    int group_x [4] = '{8, 26, 44, 8};
    int group_y [4] = '{5, 5, 5, 14};
    for (int group = 0; group < 4; group++)
      if ((x == group_x[group] || x == group_x[group] + 2) && (y == group_y[group] || y == group_y[group] + 2))
        return 16'd2000;
    for (int single = 0; single < 4; single++)
      if (x == 30 + 6 * single && y == 22 + 2 * single)
        return 16'd1000;
    return 16'd0;
  endfunction

  task automatic send_tile(input logic peaks, input int length, input logic last, input logic user);
    int x;
    int y;
    logic [31:0] data;
    for (int beat = 0; beat < length; beat++) begin
      y = (beat / 32) % 32;
      x = 2 * (beat % 32);
      data = peaks ? {peak_cell(x + 1, y), peak_cell(x, y)} : 32'd0;
      send_beat(data, last && beat == length - 1, user && beat == 0);
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(ADDR_STATUS, status);
      tries++;
    end while (status[bit_index] !== value && tries < 2000);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d never became %0b (%s): %08h", bit_index, value, what, status));
  endtask

  task automatic wait_irq(input logic value, input string what);
    int cycles;
    cycles = 0;
    while (irq !== value && cycles < 8) begin
      @(posedge hclk);
      cycles++;
    end
    if (irq !== value)
      fail($sformatf("irq not %0b within 8 hclk cycles %s", value, what));
  endtask

  // back-to-back transfers, the second address phase in the data phase of the first
  task automatic ahb_pair(input logic first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                          input logic second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic first_error, output logic [31:0] first_read,
                          output logic second_error, output logic [31:0] second_read);
    ahb_lock();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = first_write;
    hsize = 3'd2;
    do @(posedge hclk); while (!hreadyout);
    #(DRIVE_DELAY);
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_data;
    do @(posedge hclk); while (!hreadyout);
    first_error = hresp;
    first_read = hrdata;
    #(DRIVE_DELAY);
    bus_idle();
    hwdata = second_data;
    do @(posedge hclk); while (!hreadyout);
    second_error = hresp;
    second_read = hrdata;
    ahb_unlock();
  endtask

  task automatic register_test();
    logic [31:0] value;
    logic [31:0] status;
    logic first_error;
    logic second_error;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [11:0] address;
    logic [11:0] unmapped [12];

    context_name = "reset values";
    gap_mode = GAP_RANDOM;
    ready_mode = READY_ALWAYS;
    generate_trailers = 1'b1;
    reset_all(20 * hclk_period);
    framing_reset();
    shadow_reset();
    for (int index = 0; index < 1024; index++) begin
      address = 12'(index * 4);
      if (is_mapped(address))
        expect_register(address, reset_value(address), 32'hFFFFFFFF, "reset value");
    end
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h03C, 12'h058, 12'h0FC, 12'h244, 12'h248, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_raw(1'b0, unmapped[index], '0);
      if (read_error !== 1'b1)
        fail($sformatf("read of unmapped 0x%03h answered OKAY", unmapped[index]));
    end

    context_name = "error accesses";
    foreach (unmapped[index])
      write_register(unmapped[index], 32'hFFFFFFFF, 1'b1);
    foreach (shadow[index]) begin
      address = 12'(index * 4);
      if (is_mapped(address) && !is_writable(address))
        write_register(address, 32'hFFFFFFFF, 1'b1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_raw(1'b1, ADDR_CTRL, 32'hFFFFFFFF, 3'(size));
      if (read_error !== 1'b1)
        fail($sformatf("write with hsize %0d answered OKAY", size));
      ahb_raw(1'b1, ADDR_NOISE_FLOOR, 32'h0000ABCD, 3'(size));
      if (read_error !== 1'b1)
        fail($sformatf("write with hsize %0d answered OKAY", size));
      ahb_raw(1'b0, ADDR_ID, '0, 3'(size));
      if (read_error !== 1'b1)
        fail($sformatf("read with hsize %0d answered OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_raw(1'b1, ADDR_CTRL + 12'(offset), 32'hFFFFFFFF);
      if (read_error !== 1'b1)
        fail($sformatf("write to unaligned 0x%03h answered OKAY", ADDR_CTRL + 12'(offset)));
      ahb_raw(1'b1, ADDR_MIN_AMP + 12'(offset), 32'h00001234);
      if (read_error !== 1'b1)
        fail($sformatf("write to unaligned 0x%03h answered OKAY", ADDR_MIN_AMP + 12'(offset)));
      ahb_raw(1'b0, ADDR_ID + 12'(offset), '0);
      if (read_error !== 1'b1)
        fail($sformatf("read of unaligned 0x%03h answered OKAY", ADDR_ID + 12'(offset)));
    end
    ahb_raw(1'b1, ADDR_NOISE_FLOOR, 32'h00005555, 3'd2, 1'b0, 1'b0);
    ahb_raw(1'b1, ADDR_IRQ_ENABLE, 32'h0000000F, 3'd2, 1'b0, 1'b0);
    check_all_registers("after accesses that must have no effect");
    expect_register(ADDR_STATUS, STATUS_AFTER_RESET, 32'hFFFFFFFF, "after accesses that must have no effect");

    context_name = "read and write";
    foreach (shadow[index]) begin
      address = 12'(index * 4);
      if (is_writable(address) && address != ADDR_CTRL && address != ADDR_IRQ_STATUS) begin
        write_checked(address, 32'hFFFFFFFF);
        write_checked(address, 32'h00000000);
        write_checked(address, 32'hA5A5A5A5 ^ 32'(index * 32'h01010101));
        write_checked(address, 32'h5A5A5A5A);
      end
    end
    write_register(ADDR_CTRL, 32'hFFFFFFFE);
    expect_register(ADDR_CTRL, 32'd0, 32'hFFFFFFFF, "CTRL after a write of FFFFFFFE");
    for (int index = 0; index < 81; index++)
      write_checked(ADDR_TEMPLATE + 12'(4 * index), 32'(index * 32'h0307) ^ 32'h00001234);
    check_all_registers("after the write patterns");
    write_checked(ADDR_EXTRACT_CFG, 32'h0000000F);

    context_name = "back-to-back transfers";
    ahb_pair(1'b1, ADDR_MIN_AMP, 32'h0000BEEF, 1'b0, ADDR_MIN_AMP, '0, first_error, first_read, second_error, second_read);
    if (first_error || second_error || second_read !== 32'h0000BEEF)
      fail($sformatf("write then read: responses %0b %0b, read %08h", first_error, second_error, second_read));
    ahb_pair(1'b0, ADDR_ID, '0, 1'b1, ADDR_NOISE_FLOOR, 32'h00001357, first_error, first_read, second_error, second_read);
    if (first_error || second_error || first_read !== ID_VALUE)
      fail($sformatf("read then write: responses %0b %0b, read %08h", first_error, second_error, first_read));
    ahb_pair(1'b1, ADDR_ID, 32'hFFFFFFFF, 1'b0, ADDR_NOISE_FLOOR, '0, first_error, first_read, second_error, second_read);
    if (!first_error || second_error || second_read !== 32'h00001357)
      fail($sformatf("ERROR then read: responses %0b %0b, read %08h", first_error, second_error, second_read));
    shadow[ADDR_MIN_AMP[11:2]] = 32'h0000BEEF;
    shadow[ADDR_NOISE_FLOOR[11:2]] = 32'h00001357;

    // defaults again, with a zero template
    reset_all(minimum_reset_ns);
    framing_reset();
    shadow_reset();
    write_checked(ADDR_TEMPLATE + 12'd160, 32'h00008000);

    context_name = "configuration while busy";
    write_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_NOISE_FLOOR, 32'h00000077, 1'b1);
    write_register(ADDR_TEMPLATE, 32'h00000077, 1'b1);
    expect_register(ADDR_NOISE_FLOOR, 32'd16, 32'hFFFFFFFF, "after a write refused while enabled");
    expect_register(ADDR_TEMPLATE, 32'd0, 32'hFFFFFFFF, "after a write refused while enabled");
    ready_mode = READY_BACKPRESSURE;
    backpressure_released = 1'b0;
    @(posedge clk);
    send_tile(1'b0, 100, 1'b0, 1'b1);
    end_input();
    read_register(ADDR_STATUS, status);
    if (status[6:0] !== 7'b0000101 || status[15:8] !== 8'd0 || status[26] !== 1'b0)
      fail($sformatf("STATUS while a tile is received: %08h", status));
    @(posedge clk);
    send_tile(1'b0, 924, 1'b1, 1'b0);
    gap_mode = GAP_BURSTS;
    burst_left = 2000;
    send_tile(1'b0, 1024, 1'b1, 1'b0);
    end_input();
    wait_status(3, 1'b1, "a second full tile");
    write_register(ADDR_CTRL, 32'd0);
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[4] !== 1'b1)
      fail($sformatf("STATUS with ENABLE clear and a tile in processing: %08h", status));
    write_register(ADDR_NOISE_FLOOR, 32'h00000077, 1'b1);
    write_register(ADDR_EXTRACT_CFG, 32'h00000001, 1'b1);
    write_register(ADDR_TEMPLATE + 12'd160, 32'h00000001, 1'b1);
    expect_register(ADDR_NOISE_FLOOR, 32'd16, 32'hFFFFFFFF, "after a write refused while processing");
    expect_register(ADDR_EXTRACT_CFG, reset_value(ADDR_EXTRACT_CFG), 32'hFFFFFFFF, "after a write refused while processing");
    expect_register(ADDR_TEMPLATE + 12'd160, 32'h00008000, 32'hFFFFFFFF, "after a write refused while processing");
    wait_status(1, 1'b1, "two zero tiles processed");
    read_register(ADDR_STATUS, status);
    if (status[15:8] !== 8'd2 || status[6:2] !== 5'd0)
      fail($sformatf("STATUS with two trailers held: %08h", status));
    expect_register(ADDR_TILES_RECEIVED, 32'd2, 32'hFFFFFFFF, "two tiles");
    expect_register(ADDR_TILES_DONE, 32'd2, 32'hFFFFFFFF, "two tiles");
    backpressure_released = 1'b1;
    wait_output_drained();
    read_register(ADDR_TILE_CYCLES, value);
    if (value[15:0] < 16'd1680 || value[31:16] < value[15:0])
      fail($sformatf("TILE_CYCLES %08h after two zero tiles", value));
    write_checked(ADDR_NOISE_FLOOR, 32'h00000010);

    context_name = "interrupts";
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF, "after two tiles");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    wait_irq(1'b1, "after TILE_DONE was enabled");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF, "after a write of 0");
    write_register(ADDR_IRQ_STATUS, 32'hE);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF, "after clearing other bits");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after clearing TILE_DONE");
    wait_irq(1'b0, "after TILE_DONE was cleared");
    write_register(ADDR_IRQ_ENABLE, 32'hE);

    context_name = "framing events";
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    write_register(ADDR_CTRL, 32'd1);
    @(posedge clk);
    send_tile(1'b0, 100, 1'b1, 1'b0);
    end_input();
    wait_irq(1'b1, "after an early tlast");
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'hFFFFFFFF, "after an early tlast");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    wait_irq(1'b0, "after FRAMING was cleared");
    @(posedge clk);
    send_tile(1'b0, 50, 1'b0, 1'b0);
    send_tile(1'b0, 1024, 1'b1, 1'b1);
    end_input();
    wait_irq(1'b1, "after tuser in mid-tile");
    expect_register(ADDR_IRQ_STATUS, 32'h4, 32'h6, "after tuser in mid-tile");
    @(posedge clk);
    send_tile(1'b0, 1024, 1'b0, 1'b0);
    send_tile(1'b0, 20, 1'b0, 1'b0);
    end_input();
    read_register(ADDR_STATUS, status);
    if (status[5] !== 1'b1 || status[26] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("STATUS while discarding after a missing tlast: %08h", status));
    @(posedge clk);
    send_tile(1'b0, 5, 1'b1, 1'b0);
    send_tile(1'b0, 1024, 1'b1, 1'b0);
    send_tile(1'b0, 1024, 1'b1, 1'b1);
    send_tile(1'b0, 300, 1'b0, 1'b0);
    end_input();
    enable_event();
    wait_output_drained();
    check_status_after_stream(1'b1);
    write_register(ADDR_CTRL, 32'd0);
    check_counters(frame_complete, frame_complete, 0);
    expect_register(ADDR_IRQ_STATUS, 32'h7, 32'hFFFFFFFF, "after framing events");
    check_irq_pin();

    context_name = "counter clear";
    write_register(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "after COUNTER_CLEAR");
    framing_reset();
    frame_uncertain = 1'b0;
    frame_tile = 1;
    check_counters(0, 0, 0);
    expect_register(ADDR_TILE_CYCLES, 32'(no_candidate_tile_cycles()), 32'hFFFFFFFF, "after COUNTER_CLEAR, the last tile without a candidate");
    write_register(ADDR_IRQ_STATUS, 32'hF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after clearing every bit");

    context_name = "tile without extractions";
    write_checked(ADDR_EXTRACT_CFG, 32'h00000000);
    write_register(ADDR_CTRL, 32'd1);
    @(posedge clk);
    send_tile(1'b0, 1024, 1'b1, 1'b0);
    end_input();
    wait_output_drained();
    write_register(ADDR_CTRL, 32'd0);
    expect_register(ADDR_TILE_CYCLES, 32'(NO_CANDIDATE_TILE_CYCLES_NO_EXTRACTION) << 16 | 32'(NO_CANDIDATE_TILE_CYCLES_NO_EXTRACTION),
                    32'hFFFFFFFF, "after a tile without a candidate and MAX_EXTRACT 0");

    // Every coefficient 0xFFFF clears a group with one extraction. The table is empty after
    // four, the records of the single peaks need a recovery, and a budget of 0 refuses it.
    context_name = "inexact tile";
    for (int index = 0; index < 81; index++)
      write_checked(ADDR_TEMPLATE + 12'(4 * index), 32'h0000FFFF);
    write_checked(ADDR_EXTRACT_CFG, 32'h00000008);
    write_register(ADDR_IRQ_ENABLE, 32'h8);
    write_register(ADDR_CTRL, 32'h3);
    expect_register(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "after COUNTER_CLEAR with ENABLE");
    for (int index = 0; index < 4; index++)
      expected_queue.push_back((64'd1952 << 48) | (64'd2000 << 32) | (64'd1 << 30) | (64'(frame_tile) << 16)
                               | (64'(index) << 13) | (64'(index == 3 ? 14 : 5) << 8) | 64'(index == 3 ? 8 : 8 + 18 * index));
    generate_trailers = 1'b0;
    expected_queue.push_back((64'd20 << 32) | (64'd2 << 30) | (64'(frame_tile) << 16) | (64'd1 << 5) | 64'd4);
    @(posedge clk);
    send_tile(1'b1, 1024, 1'b1, 1'b0);
    end_input();
    wait_output_drained();
    wait_irq(1'b1, "after an inexact tile");
    expect_register(ADDR_IRQ_STATUS, 32'h9, 32'hFFFFFFFF, "after an inexact tile");
    write_register(ADDR_CTRL, 32'd0);
    for (int index = 0; index < 81; index++)
      write_checked(ADDR_TEMPLATE + 12'(4 * index), index == 40 ? 32'h00008000 : 32'h00000000);
    check_counters(1, 1, 4);
  endtask

  // reset test

  logic source_stop = 1'b0;
  logic source_running = 1'b0;

  task automatic zero_source();
    logic first;
    first = 1'b1;
    source_running = 1'b1;
    @(posedge clk);
    while (!source_stop) begin
      send_tile(1'b0, 1024, 1'b1, first);
      first = 1'b0;
    end
    end_input();
    source_running = 1'b0;
  endtask

  task automatic core_reset_checks();
    wait_core_ready();
    expect_register(ADDR_CTRL, 32'd0, 32'hFFFFFFFF, "after rst_n");
    expect_register(ADDR_STATUS, STATUS_AFTER_RESET, 32'hFFFFFFFF, "after rst_n");
    expect_register(ADDR_NOISE_FLOOR, 32'd16, 32'hFFFFFFFF, "after rst_n");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, 32'hFFFFFFFF, "after rst_n");
    check_counters(0, 0, 0);
  endtask

  task automatic reset_in_traffic(input int which);
    repeat (2000 + random_below(9000)) @(posedge clk);
    context_name = which == RESET_CORE ? "rst_n in traffic" : which == RESET_FABRIC ? "hresetn in traffic" : "both resets in traffic";
    if (which == RESET_FABRIC) begin
      while (irq !== 1'b1 && clk_cycles - last_progress < PROGRESS_LIMIT)
        @(posedge clk);
      if (irq !== 1'b1)
        fail("no TILE_DONE interrupt before hresetn");
    end
    ahb_lock();
    apply_reset(which, minimum_reset_ns);
    ahb_unlock();
    if (which == RESET_FABRIC) begin
      wait_irq(1'b1, "after hresetn with TILE_DONE set and enabled");
    end
    else begin
      core_reset_checks();
      write_register(ADDR_IRQ_ENABLE, 32'h1);
      write_register(ADDR_CTRL, 32'd1);
    end
  endtask

  task automatic sweep_iteration(input int which, input real offset, input logic cut_write, input int iteration);
    logic [31:0] previous;
    logic [31:0] cut_value;
    logic [31:0] after_value;
    logic [31:0] seen;
    logic [31:0] minimum_before;
    logic cut_error;
    logic cut_aborted;
    logic [31:0] cut_read;
    real assert_time;
    real address_time;
    real release_time;
    logic first_error;
    logic core;
    core = which != RESET_FABRIC;
    context_name = $sformatf("%s sweep, %s cut at %0.1f ns", which == RESET_CORE ? "rst_n" : which == RESET_FABRIC ? "hresetn" : "both resets",
                             cut_write ? "write" : "read", offset);

    previous = 32'h1000 + iteration;
    cut_value = 32'h2000 + iteration;
    after_value = 32'h3000 + iteration;
    write_register(ADDR_NOISE_FLOOR, previous);
    read_register(ADDR_MIN_AMP, minimum_before);
    @(posedge hclk);
    fork
      begin
        repeat (6) @(posedge hclk);
        ahb_raw(cut_write, cut_write ? ADDR_NOISE_FLOOR : ADDR_ID, cut_value);
        address_time = address_sample_time;
        cut_error = read_error;
        cut_aborted = read_aborted;
        cut_read = read_value;
      end
      begin
        #(7 * hclk_period + offset);
        assert_time = $realtime;
        apply_reset(which, minimum_reset_ns);
        release_time = $realtime;
      end
    join

    // first access after the release
    if (which != RESET_CORE && $realtime != release_time)
      fail("the cut access ended after hresetn was released");
    ahb_raw(1'b1, ADDR_MIN_AMP, after_value, 3'd2, which != RESET_CORE);
    first_error = read_error;
    if (read_aborted || (!core && first_error))
      fail($sformatf("access in the first hclk cycle after hresetn answered %s", read_aborted ? "nothing" : "ERROR"));

    if (core) begin
      while ($realtime < core_release_time + 2 * clk_period + 8 * hclk_period)
        @(posedge hclk);
    end
    read_register(ADDR_MIN_AMP, seen);
    if (seen !== (first_error ? (core ? 32'd64 : minimum_before) : after_value))
      fail($sformatf("MIN_AMP %08h after the first access (%s) following the reset", seen, first_error ? "ERROR" : "OKAY"));
    read_register(ADDR_NOISE_FLOOR, seen);
    if (core) begin
      if (seen !== 32'd16)
        fail($sformatf("NOISE_FLOOR %08h after rst_n, expected the reset value", seen));
    end
    else if (cut_aborted) begin
      if (seen !== previous && !(cut_write && seen === cut_value))
        fail($sformatf("NOISE_FLOOR %08h after a cut %s, expected %08h or %08h", seen, cut_write ? "write" : "read", previous, cut_value));
    end
    else if (seen !== ((cut_write && !cut_error) ? cut_value : previous)) begin
      fail($sformatf("NOISE_FLOOR %08h after a %s answered %s", seen, cut_write ? "write" : "read", cut_error ? "ERROR" : "OKAY"));
    end
    if (core && !cut_aborted && address_time > 0.0 && address_time - assert_time >= 3 * hclk_period && address_time < core_release_time && !cut_error)
      fail($sformatf("access started %0.1f ns after rst_n was asserted answered OKAY", address_time - assert_time));
    if (!cut_write && !cut_aborted && !cut_error && cut_read !== ID_VALUE)
      fail($sformatf("cut read of ID returned %08h", cut_read));
    if (!core && cut_error)
      fail("access cut by hresetn answered ERROR");
    repeat (12) @(posedge hclk);
    expect_register(ADDR_NOISE_FLOOR, seen, 32'hFFFFFFFF, "repeated after a reset");
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "after a reset");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
  endtask

  task automatic reset_test();
    logic [31:0] value;
    int handshake;
    int iteration;
    real offset;
    real step;
    real start;

    context_name = "power-up";
    ahb_raw(1'b1, ADDR_IRQ_ENABLE, 32'h5, 3'd2, 1'b1);
    value = read_error ? 32'h0 : 32'h5;
    while ($realtime < core_release_time + 2 * clk_period + 8 * hclk_period)
      @(posedge hclk);
    expect_register(ADDR_IRQ_ENABLE, value, 32'hFFFFFFFF, "after an access in the first cycle after power-up");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_STATUS, STATUS_AFTER_RESET, 32'hFFFFFFFF, "after power-up");

    context_name = "access while the core is in reset";
    ahb_lock();
    @(posedge hclk);
    core_reset_assert();
    check_core_outputs_low();
    ahb_unlock();
    repeat (3) @(posedge hclk);
    for (int index = 0; index < 6; index++) begin
      ahb_raw(index[0], index[1] ? ADDR_ID : ADDR_CTRL, 32'h1);
      if (read_error !== 1'b1)
        fail($sformatf("%s during rst_n answered OKAY", index[0] ? "write" : "read"));
    end
    ahb_lock();
    core_reset_release();
    ahb_unlock();
    core_reset_checks();

    context_name = "handshake length";
    ahb_raw(1'b0, ADDR_ID, '0);
    handshake = access_cycles;
    $display("an access takes %0d hclk cycles", handshake);
    step = 4.9;
    iteration = 0;
    for (int which = RESET_CORE; which <= RESET_BOTH; which++) begin
      context_name = which == RESET_CORE ? "rst_n sweep" : which == RESET_FABRIC ? "hresetn sweep" : "both resets sweep";
      start = which == RESET_CORE ? -7.0 * hclk_period : 0.0;
      for (offset = start; offset < (handshake + 8) * hclk_period; offset += step) begin
        sweep_iteration(which, offset, iteration[0], iteration);
        iteration++;
      end
    end
    $display("%0d reset assertions swept across a register transfer", iteration);

    context_name = "traffic";
    generate_trailers = 1'b1;
    ready_mode = READY_RANDOM;
    gap_mode = GAP_RANDOM;
    framing_reset();
    expected_queue.delete();
    last_progress = clk_cycles;
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_CTRL, 32'd1);
    source_stop = 1'b0;
    fork
      zero_source();
    join_none
    reset_in_traffic(RESET_CORE);
    reset_in_traffic(RESET_FABRIC);
    reset_in_traffic(RESET_BOTH);
    reset_in_traffic(RESET_FABRIC);
    reset_in_traffic(RESET_CORE);
    source_stop = 1'b1;
    while (source_running)
      @(posedge clk);
    context_name = "traffic drain";
    wait_output_drained();
    check_status_after_stream(1'b1);
    expect_register(ADDR_TILES_RECEIVED, frame_complete, 32'hFFFFFFFF, "after traffic");
    expect_register(ADDR_FRAMING_ERRORS, frame_framing, 32'hFFFFFFFF, "after traffic");
    generate_trailers = 1'b0;

    load_case("reset_after");
    context_name = "reset_after with hresetn";
    reset_all(minimum_reset_ns);
    framing_reset();
    beat_index = 0;
    apply_config();
    write_register(ADDR_CTRL, 32'd1);
    gap_mode = GAP_RANDOM;
    ready_mode = READY_RANDOM;
    fork
      drive_items();
      begin
        for (int pulse = 0; pulse < 3; pulse++) begin
          repeat (300 + random_below(1500)) @(posedge hclk);
          ahb_lock();
          apply_reset(RESET_FABRIC, minimum_reset_ns);
          ahb_unlock();
        end
      end
    join
    wait_output_drained();
    check_counters(expected_trailers, expected_trailers, expected_detections);

    context_name = "reset_after";
    apply_reset(RESET_BOTH, minimum_reset_ns);
    run_case("reset_after", GAP_RANDOM, READY_RANDOM, 1'b0);
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;
    hclk_phase = 1.3 + 2.0 * (seed % 5) + 0.17 * (seed % 7);
    minimum_reset_ns = 8.0 * (hclk_period > clk_period ? hclk_period : clk_period);
    $display("test %s seed %0d: clk %0.3f ns, hclk %0.3f ns from %0.2f ns", test_name, seed, clk_period, hclk_period, hclk_phase);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = ~hclk;
          #(hclk_period / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run took longer than %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    // first reset, at the minimum length from the power-up state; outputs are judged once it has acted
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        repeat (2) @(posedge hclk);
        clk_checks = 1'b1;
        ahb_checks = 1'b1;
      end
    join_none
    #(minimum_reset_ns);
    core_reset_release();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    case (test_name)
      "workload": begin
        logic [31:0] cycles;
        run_case("workload", GAP_LINE_RATE, READY_ALWAYS);
        read_register(ADDR_TILE_CYCLES, cycles);
        $display("FIGURE tile_cycles %0d", cycles[31:16]);
      end
      "random": begin
        run_case("random", GAP_RANDOM, READY_RANDOM);
        run_case("ties", GAP_RANDOM, READY_RANDOM);
        if (expected_trailers == 0 || expected_detections != 8 * expected_trailers)
          fail($sformatf("ties: expected.hex holds %0d detections in %0d tiles, where every tile needs eight",
                         expected_detections, expected_trailers));
      end
      "gaps": run_case("random", GAP_BURSTS, READY_ALWAYS);
      "backpressure": run_case("backpressure", GAP_RANDOM, READY_BACKPRESSURE);
      "framing": run_case("framing", GAP_RANDOM, READY_RANDOM);
      "disable": run_case("disable", GAP_BURSTS, READY_RANDOM);
      "edges": begin
        run_case("edges", GAP_LINE_RATE, READY_RANDOM);
        run_case("saturation", GAP_BURSTS, READY_ALWAYS);
      end
      "recovery": begin
        run_case("review", GAP_LINE_RATE, READY_ALWAYS);
        run_case("inexact", GAP_RANDOM, READY_RANDOM);
        run_case("retest", GAP_LINE_RATE, READY_RANDOM);
        run_case("column", GAP_RANDOM, READY_RANDOM);
      end
      "registers": register_test();
      "resets": reset_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (error_count == 0) begin
      $display("simulated %0d clk cycles", clk_cycles);
      $display("BENCH PASS");
    end
    else begin
      $error("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
