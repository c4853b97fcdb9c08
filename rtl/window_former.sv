module window_former (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [5:0]        x_lo,
    input  logic [5:0]        x_hi,
    input  logic [4:0]        y_lo,
    input  logic [4:0]        y_hi,
    output logic              busy,

    output logic [3:0]        rd1_en,
    output logic [3:0][7:0]   rd1_addr,
    input  logic [3:0][31:0]  rd1_data,
    output logic [3:0]        rd0_en,
    output logic [3:0][7:0]   rd0_addr,
    input  logic [3:0][31:0]  rd0_data,

    output logic              win_valid,
    output logic              win_last,
    output logic [5:0]        win_x,
    output logic [4:0]        win_y,
    output logic [24:0][15:0] win_cells
);

    // a later row loads its first window from the kept rows and the prefetched
    // new row and then feeds columns from x_lo + 3. A row takes at least three
    // steps, since the prefetch reads three words in the last three steps.
    typedef struct packed {
        logic       valid;
        logic       load;
        logic       keep;
        logic       odd;
        logic       first_column;
        logic [1:0] rotation;
        logic       parity;
        logic       window;
        logic       last;
        logic [5:0] x;
        logic [4:0] y;
    } step_t;

    // rectangle
    logic [4:0] y_last;
    logic [6:0] column_first;
    logic [6:0] column_load;
    logic [6:0] column_stream;
    logic [6:0] column_last;
    logic [6:0] column_end;
    logic [6:0] column_prefetch;
    logic [4:0] word_prefetch;
    logic       parity;

    always_ff @(posedge clk) begin
        if (start) begin
            y_last <= y_hi;
            column_first <= 7'(x_lo) - 7'd2;
            column_load <= 7'(x_lo) + 7'd2;
            column_stream <= 7'(x_lo) + 7'd3;
            column_last <= 7'(x_hi) + 7'd2;
            if (x_hi < x_lo + 6'd2) begin
                column_end <= 7'(x_lo) + 7'd4;
                column_prefetch <= 7'(x_lo) + 7'd2;
            end else begin
                column_end <= 7'(x_hi) + 7'd2;
                column_prefetch <= 7'(x_hi);
            end
            word_prefetch <= 5'((x_lo - 6'd2) >> 1);
            parity <= x_lo[0];
        end
    end

    // sequencer
    logic       active;
    logic       first_row;
    logic [4:0] y;
    logic [6:0] column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            first_row <= 1'b0;
            y <= 5'd0;
            column <= 7'd0;
        end else if (start) begin
            active <= 1'b1;
            first_row <= 1'b1;
            y <= y_lo;
            column <= 7'(x_lo) - 7'd2;
        end else if (active) begin
            if (column == column_end) begin
                active <= y != y_last;
                first_row <= 1'b0;
                y <= y + 5'd1;
                column <= column_load;
            end else begin
                column <= column + 7'd1;
            end
        end
    end

    // step decode
    logic       feed;
    logic       first_column;
    logic       stream_read;
    logic       prefetch;
    logic [1:0] rotation;
    step_t      step;

    always_comb begin
        if (first_row) begin
            feed = column <= column_last;
            first_column = column == column_first;
        end else begin
            feed = column >= column_stream && column <= column_last;
            first_column = column == column_stream;
        end
        stream_read = active && feed && (!column[0] || first_column);
        prefetch = active && y != y_last && column >= column_prefetch;
        rotation = 2'(y + 5'd2);

        step.valid = active;
        step.load = !first_row && column == column_load;
        step.keep = column == column_load;
        step.odd = column[0];
        step.first_column = first_column;
        step.rotation = rotation;
        step.parity = parity;
        step.window = column >= column_load && column <= column_last;
        step.last = column == column_last && y == y_last;
        step.x = 6'(column - 7'd2);
        step.y = y;
    end

    // port 1 reads rows y - 2 to y + 1, port 0 reads row y + 2 and the prefetch of row y + 3
    logic [4:0] row_low;
    logic [4:0] row_next;
    logic [1:0] bank_low;
    logic [1:0] bank_next;
    logic [1:0] column_offset;
    logic [4:0] word_next;

    assign row_low = y + 5'd2;
    assign row_next = y + 5'd3;
    assign bank_low = row_low[1:0];
    assign bank_next = row_next[1:0];
    assign column_offset = 2'(column - column_prefetch);
    assign word_next = word_prefetch + 5'(column_offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd1_en <= 4'd0;
            rd0_en <= 4'd0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                rd1_en[b] <= stream_read;
                rd0_en[b] <= (stream_read && bank_low == 2'(b)) || (prefetch && bank_next == 2'(b));
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [4:0] row;

        assign row = y - 5'd2 + 5'(2'(2'(b) - rotation));

        always_ff @(posedge clk) begin
            rd1_addr[b] <= {row[4:2], column[5:1]};
            if (bank_low == 2'(b)) begin
                rd0_addr[b] <= {row_low[4:2], column[5:1]};
            end else begin
                rd0_addr[b] <= {row_next[4:2], word_next};
            end
        end
    end

    // step pipeline, aligned with the read data
    step_t step_issue;
    step_t step_wait;
    step_t step_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_issue <= '0;
            step_wait <= '0;
            step_data <= '0;
        end else begin
            step_issue <= step;
            step_wait <= step_issue;
            step_data <= step_wait;
        end
    end

    // lane words
    logic [4:0][31:0] lane_word;
    logic [4:0][15:0] feed_cell;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            lane_word[j] = rd1_data[2'(step_data.rotation + 2'(j))];
        end
        lane_word[4] = rd0_data[step_data.rotation];
    end

    for (genvar j = 0; j < 5; j++) begin : g_lane
        logic [15:0] low;
        logic [15:0] high;
        logic [15:0] held;

        assign low = lane_word[j][15:0];
        assign high = lane_word[j][31:16];

        always_comb begin
            if (!step_data.odd) begin
                feed_cell[j] = low;
            end else if (step_data.first_column) begin
                feed_cell[j] = high;
            end else begin
                feed_cell[j] = held;
            end
        end

        // the odd half of a word is used one cycle after the word arrives
        always_ff @(posedge clk) begin
            held <= high;
        end
    end

    // prefetched words of the new row, oldest in word 0
    logic [2:0][31:0] ahead;
    logic [95:0]      ahead_bits;
    logic [4:0][15:0] ahead_cell;

    always_ff @(posedge clk) begin
        ahead[0] <= ahead[1];
        ahead[1] <= ahead[2];
        ahead[2] <= rd0_data[2'(step_data.rotation + 2'd1)];
    end

    assign ahead_bits = ahead;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            ahead_cell[i] = step_data.parity ? ahead_bits[16 * (i + 1) +: 16] : ahead_bits[16 * i +: 16];
        end
    end

    // window and kept rows
    logic [24:0][15:0] window_next;
    logic [19:0][15:0] kept;

    always_comb begin
        for (int j = 0; j < 5; j++) begin
            for (int i = 0; i < 5; i++) begin
                if (step_data.load) begin
                    window_next[j * 5 + i] = (j < 4) ? kept[j * 5 + i] : ahead_cell[i];
                end else if (i < 4) begin
                    window_next[j * 5 + i] = win_cells[j * 5 + i + 1];
                end else begin
                    window_next[j * 5 + i] = feed_cell[j];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        win_cells <= window_next;
        if (step_data.valid && step_data.keep) begin
            kept <= window_next[24:5];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_last <= 1'b0;
            win_x <= 6'd0;
            win_y <= 5'd0;
        end else begin
            win_valid <= step_data.valid && step_data.window;
            win_last <= step_data.valid && step_data.window && step_data.last;
            win_x <= step_data.x;
            win_y <= step_data.y;
        end
    end

    assign busy = active | step_issue.valid | step_wait.valid | step_data.valid;

endmodule
