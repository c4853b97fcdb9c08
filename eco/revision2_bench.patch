--- a/tb/cfar_tb.sv
+++ b/tb/cfar_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_TILE_CYCLES = 12'h054;
   localparam logic [11:0] ADDR_TEMPLATE = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h43464131;
+  localparam logic [31:0] ID_VALUE = 32'h43464132;
   localparam logic [31:0] STATUS_AFTER_RESET = 32'h04000002;
 
   localparam int CONFIG_DEPTH = 1024;
@@ -31,6 +31,8 @@
   localparam int PROGRESS_LIMIT = 60000;
   localparam int NO_CANDIDATE_TILE_CYCLES = 1705;
   localparam int NO_CANDIDATE_TILE_CYCLES_NO_EXTRACTION = 1703;
+  localparam int CLEAR_TRIALS = 20;
+  localparam int TRAILER_AFTER_READ_CYCLES = 40;
 
   localparam int GAP_LINE_RATE = 0;
   localparam int GAP_RANDOM = 1;
@@ -181,6 +183,7 @@
   int expected_trailers;
   int expected_detections;
   logic expected_inexact;
+  logic expected_recovered;
 
   logic [63:0] expected_queue [$];
   int beat_index = 0;
@@ -266,6 +269,15 @@
   logic backpressure_released = 1'b0;
   int ready_low_left = 0;
 
+  // trailers taken since rst_n, and their RECOVERED flags while a test judges them one by one
+  int trailers_taken = 0;
+  real trailer_time = 0.0;
+  logic recovered_watch = 1'b0;
+  logic recovered_flags [$];
+  int recovered_taken = 0;
+  longint recovered_trailer_cycle = 0;
+  logic recovered_poll = 1'b0;
+
   function automatic string describe_beat(input logic [63:0] beat);
     if (beat[31:30] == 2'd1)
       return $sformatf("detection tile %0d index %0d x %0d y %0d amplitude %0d margin %0d",
@@ -278,6 +290,16 @@
 
   function automatic void take_output_beat(input logic [63:0] data, input logic last);
     logic [63:0] wanted;
+    if (data[31:30] == 2'd2) begin
+      trailers_taken++;
+      trailer_time = $realtime;
+      if (recovered_watch)
+        recovered_flags.push_back(data[4]);
+      if (data[4]) begin
+        recovered_taken++;
+        recovered_trailer_cycle = clk_cycles;
+      end
+    end
     if (expected_queue.size() == 0) begin
       fail($sformatf("%s: beat %0d not expected, seen %016h tlast %0b (%s)",
                      context_name, beat_index, data, last, describe_beat(data)));
@@ -543,7 +565,7 @@
   function automatic logic [31:0] stored_bits(input logic [11:0] address);
     case (address)
       ADDR_CTRL: return 32'h00000001;
-      ADDR_IRQ_ENABLE: return 32'h0000000F;
+      ADDR_IRQ_ENABLE: return 32'h0000001F;
       ADDR_CFAR_CFG: return 32'h0000FF0F;
       ADDR_NOISE_FLOOR: return 32'h0000FFFF;
       ADDR_MIN_AMP: return 32'h0000FFFF;
@@ -571,6 +593,9 @@
   task automatic core_reset_assert();
     clear_of_edges();
     rst_n = 1'b0;
+    trailers_taken = 0;
+    recovered_taken = 0;
+    recovered_flags.delete();
     enable_clear_known = 1'b1;
     max_extract = 4'd8;
     framing_reset();
@@ -753,11 +778,13 @@
     expected_trailers = 0;
     expected_detections = 0;
     expected_inexact = 1'b0;
+    expected_recovered = 1'b0;
     for (int index = 0; index < expected_count; index++) begin
       expected_queue.push_back(expected_words[index]);
       if (expected_words[index][31:30] == 2'd2) begin
         expected_trailers++;
         expected_inexact |= expected_words[index][5];
+        expected_recovered |= expected_words[index][4];
       end
       else begin
         expected_detections++;
@@ -816,8 +843,8 @@
     read_register(ADDR_IRQ_STATUS, status);
     read_register(ADDR_IRQ_ENABLE, enable);
     repeat (6) @(posedge hclk);
-    if (irq !== |(status & enable & 32'hF))
-      fail($sformatf("irq %0b with IRQ_STATUS %01h and IRQ_ENABLE %01h", irq, status[3:0], enable[3:0]));
+    if (irq !== |(status & enable & 32'h1F))
+      fail($sformatf("irq %0b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status[4:0], enable[4:0]));
   endtask
 
   function automatic int no_candidate_tile_cycles();
@@ -851,6 +878,80 @@
     end
   endtask
 
+  // RECOVERED is read after each trailer and cleared long before the next tile can end (at least 1,680 cycles
+  // later). TILES_DONE then shows that no later trailer was written before the clear.
+  task automatic watch_recovered(input int tiles);
+    logic [31:0] done;
+    logic recovered;
+    int first;
+    first = trailers_taken;
+    write_register(ADDR_IRQ_ENABLE, 32'h10);
+    for (int tile = 0; tile < tiles; tile++) begin
+      while (recovered_flags.size() == 0 && clk_cycles - last_progress < PROGRESS_LIMIT)
+        @(posedge clk);
+      if (recovered_flags.size() == 0) begin
+        fail($sformatf("%s: trailer %0d never came", context_name, tile));
+        return;
+      end
+      recovered = recovered_flags.pop_front();
+      expect_register(ADDR_IRQ_STATUS, 32'(recovered) << 4, 32'h10, $sformatf("RECOVERED after trailer %0d", tile));
+      wait_irq(recovered, $sformatf("after trailer %0d, RECOVERED %0b and only its enable set", tile, recovered));
+      if (recovered) begin
+        write_register(ADDR_IRQ_STATUS, 32'h0);
+        expect_register(ADDR_IRQ_STATUS, 32'h10, 32'h10, "RECOVERED after a write of 0");
+        write_register(ADDR_IRQ_STATUS, 32'h10);
+        expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h10, "RECOVERED after a write of 1");
+        read_register(ADDR_TILES_DONE, done);
+        if (done != 32'(first + tile + 1))
+          fail($sformatf("%s: trailer %0d was written before RECOVERED of trailer %0d was cleared", context_name, tile + 1, tile));
+        wait_irq(1'b0, "after RECOVERED was cleared");
+      end
+    end
+  endtask
+
+  // IRQ_STATUS is read back to back through the case. RECOVERED sets with the write of its trailer, which leaves the
+  // report buffer a few cycles later, so a read that finds it set must see a trailer with RECOVERED come out since
+  // the last clear, at the latest TRAILER_AFTER_READ_CYCLES after the read. A set on an earlier detection beat of the
+  // tile would be read up to 200 cycles too soon.
+  task automatic poll_recovered(input int tiles);
+    logic [31:0] status;
+    logic all_taken;
+    int first;
+    int first_recovered;
+    int before_clear;
+    int sets;
+    longint read_end;
+    longint latest;
+    first = trailers_taken;
+    first_recovered = recovered_taken;
+    before_clear = recovered_taken;
+    sets = 0;
+    latest = 0;
+    do begin
+      all_taken = trailers_taken - first >= tiles;
+      read_register(ADDR_IRQ_STATUS, status);
+      if (status[4]) begin
+        read_end = clk_cycles;
+        while (recovered_taken == before_clear && clk_cycles - read_end < TRAILER_AFTER_READ_CYCLES)
+          @(posedge clk);
+        if (recovered_taken == before_clear) begin
+          fail($sformatf("%s: RECOVERED read set, but no trailer with RECOVERED came out in the %0d clk cycles after the read",
+                         context_name, TRAILER_AFTER_READ_CYCLES));
+          return;
+        end
+        if (sets == 0 || recovered_trailer_cycle - read_end > latest)
+          latest = recovered_trailer_cycle - read_end;
+        sets++;
+        before_clear = recovered_taken;
+        write_register(ADDR_IRQ_STATUS, 32'h10);
+      end
+    end while (!(all_taken && !status[4]) && clk_cycles - last_progress < PROGRESS_LIMIT);
+    if (sets == 0 || sets != recovered_taken - first_recovered)
+      fail($sformatf("%s: RECOVERED read set %0d times for %0d trailers with RECOVERED", context_name, sets,
+                     recovered_taken - first_recovered));
+    $display("RECOVERED polled: read set %0d times, its trailer out at the latest %0d clk cycles after the read", sets, latest);
+  endtask
+
   task automatic run_case(input string name, input int gaps, input int ready, input logic reset_first = 1'b1);
     logic [31:0] status;
     logic [31:0] cycles;
@@ -868,15 +969,15 @@
     write_register(ADDR_CTRL, 32'd1);
     last_progress = clk_cycles;
 
-    if (ready == READY_BACKPRESSURE) begin
-      fork
-        drive_items();
-        wait_backpressure();
-      join
-    end
-    else begin
+    fork
       drive_items();
-    end
+      if (ready == READY_BACKPRESSURE)
+        wait_backpressure();
+      if (recovered_watch)
+        watch_recovered(expected_trailers);
+      if (recovered_poll)
+        poll_recovered(expected_trailers);
+    join
     wait_output_drained();
     ready_mode = READY_ALWAYS;
 
@@ -889,7 +990,8 @@
     check_status_after_stream(1'b0);
     check_counters(expected_trailers, expected_trailers, expected_detections);
     expect_register(ADDR_IRQ_STATUS, 32'(expected_trailers > 0) | (32'(frame_framing > 0) << 1)
-                    | (32'(frame_discards > 0) << 2) | (32'(expected_inexact) << 3), 32'hFFFFFFFF, "IRQ_STATUS");
+                    | (32'(frame_discards > 0) << 2) | (32'(expected_inexact) << 3)
+                    | (32'(expected_recovered && !recovered_watch && !recovered_poll) << 4), 32'hFFFFFFFF, "IRQ_STATUS");
     check_irq_pin();
     read_register(ADDR_TILE_CYCLES, cycles);
     if (expected_trailers > 0 && (cycles[31:16] < cycles[15:0] || cycles[15:0] < 16'd1680))
@@ -1065,7 +1167,7 @@
         fail($sformatf("read of unaligned 0x%03h answered OKAY", ADDR_ID + 12'(offset)));
     end
     ahb_raw(1'b1, ADDR_NOISE_FLOOR, 32'h00005555, 3'd2, 1'b0, 1'b0);
-    ahb_raw(1'b1, ADDR_IRQ_ENABLE, 32'h0000000F, 3'd2, 1'b0, 1'b0);
+    ahb_raw(1'b1, ADDR_IRQ_ENABLE, 32'h0000001F, 3'd2, 1'b0, 1'b0);
     check_all_registers("after accesses that must have no effect");
     expect_register(ADDR_STATUS, STATUS_AFTER_RESET, 32'hFFFFFFFF, "after accesses that must have no effect");
 
@@ -1157,7 +1259,7 @@
     wait_irq(1'b1, "after TILE_DONE was enabled");
     write_register(ADDR_IRQ_STATUS, 32'h0);
     expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF, "after a write of 0");
-    write_register(ADDR_IRQ_STATUS, 32'hE);
+    write_register(ADDR_IRQ_STATUS, 32'h1E);
     expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFFFFFF, "after clearing other bits");
     write_register(ADDR_IRQ_STATUS, 32'h1);
     expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after clearing TILE_DONE");
@@ -1210,7 +1312,7 @@
     frame_tile = 1;
     check_counters(0, 0, 0);
     expect_register(ADDR_TILE_CYCLES, 32'(no_candidate_tile_cycles()), 32'hFFFFFFFF, "after COUNTER_CLEAR, the last tile without a candidate");
-    write_register(ADDR_IRQ_STATUS, 32'hF);
+    write_register(ADDR_IRQ_STATUS, 32'h1F);
     expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after clearing every bit");
 
     context_name = "tile without extractions";
@@ -1250,6 +1352,178 @@
     check_counters(1, 1, 4);
   endtask
 
+  // RECOVERED on the first tile of the inexact case, sent alone
+
+  int recovered_items;
+  int recovered_words;
+  real last_beat_time;
+
+  task automatic send_recovered_tile();
+    for (int index = 0; index < recovered_words; index++)
+      expected_queue.push_back(expected_words[index]);
+    gap_mode = GAP_BURSTS;
+    burst_left = recovered_items + 1;
+    @(posedge clk);
+    for (int index = 0; index < recovered_items; index++)
+      send_beat(items[index][31:0], items[index][32], items[index][33]);
+    last_beat_time = $realtime;
+    end_input();
+  endtask
+
+  task automatic wait_trailer(input int count);
+    last_progress = clk_cycles;
+    while (trailers_taken < count && clk_cycles - last_progress < PROGRESS_LIMIT)
+      @(posedge clk);
+    if (trailers_taken < count)
+      fail($sformatf("%s: no trailer after %0d cycles", context_name, PROGRESS_LIMIT));
+  endtask
+
+  task automatic recovered_test();
+    logic [31:0] status;
+    logic [63:0] trailer;
+    logic [31:0] after_tile;
+    real calibration;
+    real offset;
+    real step;
+    real clear_address [CLEAR_TRIALS];
+    logic clear_early [CLEAR_TRIALS];
+    real latest_early;
+    real earliest_late;
+    int coincident;
+    int taken;
+
+    load_case("inexact");
+    expected_queue.delete();
+    context_name = "RECOVERED, enable clear";
+    generate_trailers = 1'b0;
+    ready_mode = READY_ALWAYS;
+    reset_all(minimum_reset_ns);
+    framing_reset();
+    beat_index = 0;
+    apply_config();
+    recovered_items = 0;
+    while (!items[recovered_items][32])
+      recovered_items++;
+    recovered_items++;
+    recovered_words = 0;
+    while (expected_words[recovered_words][31:30] != 2'd2)
+      recovered_words++;
+    trailer = expected_words[recovered_words];
+    recovered_words++;
+    if (!trailer[4])
+      fail("the first tile of the inexact case has no RECOVERED");
+    after_tile = 32'h11 | (32'(trailer[5]) << 3);
+
+    write_register(ADDR_IRQ_ENABLE, 32'h0F);
+    write_register(ADDR_CTRL, 32'd1);
+    send_recovered_tile();
+    wait_output_drained(100);
+    expect_register(ADDR_IRQ_STATUS, after_tile, 32'hFFFFFFFF, "after a tile with RECOVERED");
+    write_register(ADDR_IRQ_STATUS, 32'hFFFFFFEF);
+    expect_register(ADDR_IRQ_STATUS, 32'h10, 32'hFFFFFFFF, "after a write of 1 to every other bit");
+    wait_irq(1'b0, "with only RECOVERED set and its enable clear");
+    repeat (16) begin
+      @(posedge hclk);
+      if (irq !== 1'b0)
+        fail("irq high with only RECOVERED set and its enable clear");
+    end
+
+    context_name = "RECOVERED, enable set";
+    write_register(ADDR_IRQ_ENABLE, 32'h1F);
+    expect_register(ADDR_IRQ_ENABLE, 32'h1F, 32'hFFFFFFFF, "after a write of 1F");
+    wait_irq(1'b1, "after the enable of RECOVERED was set");
+    write_register(ADDR_IRQ_ENABLE, 32'h10);
+    repeat (16) begin
+      @(posedge hclk);
+      if (irq !== 1'b1)
+        fail("irq low with RECOVERED set and enabled");
+    end
+
+    context_name = "RECOVERED, hresetn";
+    ahb_lock();
+    apply_reset(RESET_FABRIC, minimum_reset_ns);
+    ahb_unlock();
+    wait_irq(1'b1, "after hresetn with RECOVERED set and enabled");
+    expect_register(ADDR_IRQ_STATUS, 32'h10, 32'hFFFFFFFF, "after hresetn");
+    expect_register(ADDR_IRQ_ENABLE, 32'h10, 32'hFFFFFFFF, "after hresetn");
+    write_register(ADDR_IRQ_STATUS, 32'h10);
+    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after RECOVERED was cleared");
+    wait_irq(1'b0, "after RECOVERED was cleared");
+
+    // the clear of TILE_DONE and RECOVERED is moved across their set, and each tile starts 0 to 4 clk cycles late,
+    // so that the hclk edges fall at other places of the clk cycle. Both bits are set and cleared in the same
+    // cycles, so they must read alike after every clear, also after one in the cycle of the set.
+    context_name = "RECOVERED cleared as it sets";
+    taken = trailers_taken;
+    send_recovered_tile();
+    wait_trailer(taken + 1);
+    calibration = trailer_time - last_beat_time;
+    wait_output_drained(50);
+    offset = calibration - 32.0 * clk_period;
+    step = 4.0 * clk_period;
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+      write_register(ADDR_IRQ_STATUS, 32'h1F);
+      taken = trailers_taken;
+      repeat (random_below(5)) @(posedge clk);
+      send_recovered_tile();
+      if ($realtime - last_beat_time < offset)
+        #(offset - ($realtime - last_beat_time));
+      write_register(ADDR_IRQ_STATUS, 32'h11);
+      clear_address[trial] = address_sample_time - last_beat_time;
+      wait_trailer(taken + 1);
+      read_register(ADDR_IRQ_STATUS, status);
+      if (status[4] !== status[0])
+        fail($sformatf("clear with its address phase %0.1f ns after the last beat: IRQ_STATUS %02h",
+                       clear_address[trial], status[4:0]));
+      clear_early[trial] = status[0];
+      if (trial > 0 && clear_early[trial] != clear_early[trial - 1] && step > 0.6 * clk_period)
+        step = step / 2.0;
+      offset += clear_early[trial] ? step : -step;
+      wait_output_drained(50);
+    end
+
+    // the set comes a fixed number of clk cycles after the last beat, so every clear taken before it has an
+    // earlier address phase than every clear taken after it. An early clear less than one clk period ahead of
+    // the first late one was taken in the cycle of the set.
+    latest_early = -1.0;
+    earliest_late = 1.0e9;
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+      if (clear_early[trial] && clear_address[trial] > latest_early)
+        latest_early = clear_address[trial];
+      if (!clear_early[trial] && clear_address[trial] < earliest_late)
+        earliest_late = clear_address[trial];
+    end
+    coincident = 0;
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++)
+      if (clear_early[trial] && clear_address[trial] > earliest_late - clk_period)
+        coincident++;
+    $display("%0d clears across the set of RECOVERED, %0d of them in its clk cycle", CLEAR_TRIALS, coincident);
+    if (latest_early < 0.0 || earliest_late > 1.0e8 || latest_early >= earliest_late)
+      fail($sformatf("the clears do not divide at the set of RECOVERED: latest before it %0.1f ns, earliest after it %0.1f ns",
+                     latest_early, earliest_late));
+    else if (coincident == 0)
+      fail("no clear was taken in the clk cycle of the set of RECOVERED");
+
+    context_name = "RECOVERED, rst_n";
+    write_register(ADDR_IRQ_STATUS, 32'h1F);
+    write_register(ADDR_IRQ_ENABLE, 32'h10);
+    send_recovered_tile();
+    wait_output_drained(50);
+    wait_irq(1'b1, "after a tile with RECOVERED");
+    ahb_lock();
+    apply_reset(RESET_CORE, minimum_reset_ns);
+    ahb_unlock();
+    wait_core_ready();
+    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "after rst_n");
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "after rst_n");
+    wait_irq(1'b0, "after rst_n");
+
+    // the review case writes detections after a recovery in each of its tiles
+    recovered_poll = 1'b1;
+    run_case("review", GAP_LINE_RATE, READY_ALWAYS);
+    recovered_poll = 1'b0;
+  endtask
+
   // reset test
 
   logic source_stop = 1'b0;
@@ -1291,10 +1565,11 @@
     ahb_unlock();
     if (which == RESET_FABRIC) begin
       wait_irq(1'b1, "after hresetn with TILE_DONE set and enabled");
+      expect_register(ADDR_IRQ_ENABLE, 32'h11, 32'hFFFFFFFF, "after hresetn");
     end
     else begin
       core_reset_checks();
-      write_register(ADDR_IRQ_ENABLE, 32'h1);
+      write_register(ADDR_IRQ_ENABLE, 32'h11);
       write_register(ADDR_CTRL, 32'd1);
     end
   endtask
@@ -1437,7 +1712,7 @@
     framing_reset();
     expected_queue.delete();
     last_progress = clk_cycles;
-    write_register(ADDR_IRQ_ENABLE, 32'h1);
+    write_register(ADDR_IRQ_ENABLE, 32'h11);
     write_register(ADDR_CTRL, 32'd1);
     source_stop = 1'b0;
     fork
@@ -1561,12 +1836,16 @@
         run_case("saturation", GAP_BURSTS, READY_ALWAYS);
       end
       "recovery": begin
+        recovered_watch = 1'b1;
         run_case("review", GAP_LINE_RATE, READY_ALWAYS);
         run_case("inexact", GAP_RANDOM, READY_RANDOM);
         run_case("retest", GAP_LINE_RATE, READY_RANDOM);
         run_case("column", GAP_RANDOM, READY_RANDOM);
       end
-      "registers": register_test();
+      "registers": begin
+        register_test();
+        recovered_test();
+      end
       "resets": reset_test();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
