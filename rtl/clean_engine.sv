module clean_engine #(
    parameter int LANES = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [3:0]        max_extract,
    input  logic [10:0]       recovery_budget,

    input  logic              full_valid,
    input  logic              full_half,
    input  logic [9:0]        full_tile,
    input  logic              full_uncertain,
    output logic              take,
    output logic              release_half,
    output logic              proc_half,

    output logic [3:0]        rd1_en,
    output logic [3:0][7:0]   rd1_addr,
    input  logic [3:0][31:0]  rd1_data,
    output logic [3:0]        p0_en,
    output logic [3:0]        p0_write,
    output logic [3:0][3:0]   p0_mask,
    output logic [3:0][7:0]   p0_addr,
    output logic [3:0][31:0]  p0_wdata,
    input  logic [3:0][31:0]  rd0_data,

    output logic              wf_start,
    output logic [5:0]        wf_x_lo,
    output logic [5:0]        wf_x_hi,
    output logic [4:0]        wf_y_lo,
    output logic [4:0]        wf_y_hi,
    input  logic              wf_busy,
    input  logic [3:0]        wf_rd1_en,
    input  logic [3:0][7:0]   wf_rd1_addr,
    input  logic [3:0]        wf_rd0_en,
    input  logic [3:0][7:0]   wf_rd0_addr,

    input  logic              res_valid,
    input  logic              res_qualified,
    input  logic              res_last,

    output logic              table_clear,
    output logic              inval_valid,
    output logic [5:0]        inval_x_lo,
    output logic [5:0]        inval_x_hi,
    output logic [4:0]        inval_y_lo,
    output logic [4:0]        inval_y_hi,
    output logic              record_clear,
    output logic [4:0]        record_clear_y,
    input  logic              table_settled,
    input  logic              best_valid,
    input  logic [5:0]        best_x,
    input  logic [4:0]        best_y,
    input  logic [15:0]       best_amp,
    input  logic [15:0]       best_margin,
    input  logic              pick_valid,
    input  logic [4:0]        pick_y,
    input  logic [5:0]        pick_x_lo,
    input  logic [5:0]        pick_x_hi,
    input  logic [5:0]        pick_x_top,
    input  logic [15:0]       pick_amp,

    input  logic [80:0][15:0] coef,

    output logic              push_valid,
    output logic [63:0]       push_data,
    input  logic              push_ready,

    output logic              processing,
    output logic              ev_tile_done,
    output logic              ev_detection,
    output logic              ev_inexact,
    output logic              tile_cycles_valid,
    output logic [15:0]       tile_cycles
);

    localparam int PER_BANK = LANES / 4;
    localparam logic [5:0] X_FIRST = 6'd2;
    localparam logic [5:0] X_LAST = 6'd61;
    localparam logic [4:0] Y_FIRST = 5'd2;
    localparam logic [4:0] Y_LAST = 5'd29;
    localparam logic [6:0] RECOVERY_OVERHEAD = 7'd24;

    typedef enum logic [3:0] {
        IDLE,
        START,
        PASS,
        SETTLE,
        DECIDE,
        RECOVER,
        SUBTRACT,
        DRAIN,
        RETEST,
        TRAILER,
        FINISH,
        RELEASE
    } state_t;

    state_t state;

    // tile registers
    logic [9:0]  tile;
    logic        uncertain;
    logic [3:0]  extract_limit;
    logic [10:0] budget;
    logic [3:0]  extracted;
    logic [10:0] qualified;
    logic [10:0] spent;
    logic        recovered;
    logic        inexact;
    logic        recovery_on;

    logic        settle_wait;
    logic        push_pending;
    logic        push_trailer;

    // selection
    logic        need_recovery;
    logic        pick_stronger;
    logic        pick_tied_earlier;
    logic [6:0]  charge;
    logic [11:0] spent_after;
    logic        fits;
    logic        ready;
    logic        judged_recovery;
    logic        judged_fits;
    logic [10:0] judged_spent;
    logic        decide;
    logic        recover;
    logic        select_peak;

    // a record of the best entry's amplitude needs its row only if its strongest candidate lies
    // before the best entry, or a re-test could drop the same candidates again without progress
    assign pick_stronger = pick_amp > best_amp;
    assign pick_tied_earlier = pick_amp == best_amp && {pick_y, pick_x_top} < {best_y, best_x};
    assign need_recovery = recovery_on && pick_valid && (!best_valid || pick_stronger || pick_tied_earlier);
    assign charge = 7'(pick_x_hi - pick_x_lo) + 7'd1 + RECOVERY_OVERHEAD;
    assign spent_after = 12'(spent) + 12'(charge);
    assign fits = spent_after <= 12'(budget);
    assign ready = state == SETTLE && table_settled && !settle_wait && !push_pending;

    // the table holds its outputs until the next command, so the judgement is registered a cycle before its use
    always_ff @(posedge clk) begin
        if (ready) begin
            judged_recovery <= need_recovery;
            judged_fits <= fits;
            judged_spent <= spent_after[10:0];
        end
    end

    assign decide = state == DECIDE;
    assign recover = decide && judged_recovery && judged_fits;
    assign select_peak = decide && !recover && best_valid;

    // region of a peak, clipped to the interior
    logic [5:0] region_x_lo;
    logic [5:0] region_x_hi;
    logic [4:0] region_y_lo;
    logic [4:0] region_y_hi;

    assign region_x_lo = (best_x < X_FIRST + 6'd6) ? X_FIRST : best_x - 6'd6;
    assign region_x_hi = (best_x > X_LAST - 6'd6) ? X_LAST : best_x + 6'd6;
    assign region_y_lo = (best_y < Y_FIRST + 5'd6) ? Y_FIRST : best_y - 5'd6;
    assign region_y_hi = (best_y > Y_LAST - 5'd6) ? Y_LAST : best_y + 5'd6;

    // peak
    logic [5:0]  peak_x;
    logic [4:0]  peak_y;
    logic [15:0] peak_amp;
    logic [15:0] peak_margin;
    logic [2:0]  peak_index;

    // subtraction steps, slot s of bank b is template row 4 s + (b - peak_y) mod 4
    logic [1:0] slot;
    logic [1:0] slot_last;
    logic [2:0] word;
    logic [2:0] word_first;
    logic [2:0] word_last;
    logic       half;
    logic       step_last;

    assign step_last = slot == slot_last && word == word_last && (PER_BANK == 2 || half);

    typedef struct packed {
        logic            active;
        logic            half;
        logic [3:0]      enable;
        logic [3:0][1:0] modify;
        logic [3:0][7:0] addr;
    } step_t;

    step_t       step;
    step_t [3:0] write_stage;

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            proc_half <= 1'b0;
            tile <= 10'd0;
            uncertain <= 1'b0;
            extract_limit <= 4'd0;
            budget <= 11'd0;
            extracted <= 4'd0;
            qualified <= 11'd0;
            spent <= 11'd0;
            recovered <= 1'b0;
            inexact <= 1'b0;
            recovery_on <= 1'b0;
            settle_wait <= 1'b0;
            table_clear <= 1'b0;
            wf_start <= 1'b0;
            inval_valid <= 1'b0;
            record_clear <= 1'b0;
            ev_inexact <= 1'b0;
            slot <= 2'd0;
            slot_last <= 2'd0;
            word <= 3'd0;
            word_first <= 3'd0;
            word_last <= 3'd0;
            half <= 1'b0;
            push_pending <= 1'b0;
            push_trailer <= 1'b0;
        end else begin
            table_clear <= 1'b0;
            wf_start <= 1'b0;
            inval_valid <= 1'b0;
            record_clear <= 1'b0;
            ev_inexact <= 1'b0;
            settle_wait <= 1'b0;

            if (push_valid) begin
                push_pending <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (full_valid) begin
                        state <= START;
                        proc_half <= full_half;
                        tile <= full_tile;
                        uncertain <= full_uncertain;
                        extract_limit <= (max_extract > 4'd8) ? 4'd8 : max_extract;
                        budget <= recovery_budget;
                        extracted <= 4'd0;
                        qualified <= 11'd0;
                        spent <= 11'd0;
                        recovered <= 1'b0;
                        inexact <= 1'b0;
                        recovery_on <= 1'b1;
                    end
                end

                START: begin
                    state <= PASS;
                    table_clear <= 1'b1;
                    wf_start <= 1'b1;
                end

                PASS: begin
                    if (res_valid && res_qualified) begin
                        qualified <= qualified + 11'd1;
                    end
                    if (res_valid && res_last) begin
                        state <= SETTLE;
                        settle_wait <= 1'b1;
                    end
                end

                SETTLE: begin
                    if (extracted == extract_limit) begin
                        state <= TRAILER;
                    end else if (ready) begin
                        state <= DECIDE;
                    end
                end

                DECIDE: begin
                    if (recover) begin
                        state <= RECOVER;
                        spent <= judged_spent;
                        recovered <= 1'b1;
                        record_clear <= 1'b1;
                        inval_valid <= 1'b1;
                        wf_start <= 1'b1;
                    end else begin
                        if (judged_recovery) begin
                            inexact <= 1'b1;
                            recovery_on <= 1'b0;
                            ev_inexact <= 1'b1;
                        end
                        if (!best_valid) begin
                            state <= TRAILER;
                        end else begin
                            state <= SUBTRACT;
                            inval_valid <= 1'b1;
                            push_pending <= 1'b1;
                            push_trailer <= 1'b0;
                            slot <= 2'd0;
                            slot_last <= (best_y > 5'd27) ? 2'd1 : 2'd2;
                            word <= (best_x < 6'd4) ? 3'd1 : 3'd0;
                            word_first <= (best_x < 6'd4) ? 3'd1 : 3'd0;
                            word_last <= (best_x > 6'd59) ? 3'd3 : 3'd4;
                            half <= 1'b0;
                        end
                    end
                end

                RECOVER: begin
                    if (res_valid && res_last) begin
                        state <= SETTLE;
                        settle_wait <= 1'b1;
                    end
                end

                SUBTRACT: begin
                    if (PER_BANK == 1) begin
                        half <= !half;
                    end
                    if (PER_BANK == 2 || half) begin
                        if (word == word_last) begin
                            word <= word_first;
                            slot <= slot + 2'd1;
                        end else begin
                            word <= word + 3'd1;
                        end
                    end
                    if (step_last) begin
                        state <= DRAIN;
                    end
                end

                // the re-test's first read leaves one cycle after the last residual write
                DRAIN: begin
                    if (!write_stage[0].active) begin
                        state <= RETEST;
                        wf_start <= 1'b1;
                    end
                end

                RETEST: begin
                    if (res_valid && res_last) begin
                        state <= SETTLE;
                        settle_wait <= 1'b1;
                        extracted <= extracted + 4'd1;
                    end
                end

                TRAILER: begin
                    if (!push_pending) begin
                        state <= FINISH;
                        push_pending <= 1'b1;
                        push_trailer <= 1'b1;
                    end
                end

                FINISH: begin
                    if (push_valid) begin
                        state <= RELEASE;
                    end
                end

                RELEASE: begin
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign take = state == IDLE && full_valid;
    assign processing = state != IDLE;
    assign release_half = state == RELEASE;

    // rectangle of the next window former run, which is also the one to invalidate
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            wf_x_lo <= X_FIRST;
            wf_x_hi <= X_LAST;
            wf_y_lo <= Y_FIRST;
            wf_y_hi <= Y_LAST;
        end else if (recover) begin
            wf_x_lo <= pick_x_lo;
            wf_x_hi <= pick_x_hi;
            wf_y_lo <= pick_y;
            wf_y_hi <= pick_y;
        end else if (select_peak) begin
            wf_x_lo <= region_x_lo;
            wf_x_hi <= region_x_hi;
            wf_y_lo <= region_y_lo;
            wf_y_hi <= region_y_hi;
        end
    end

    assign inval_x_lo = wf_x_lo;
    assign inval_x_hi = wf_x_hi;
    assign inval_y_lo = wf_y_lo;
    assign inval_y_hi = wf_y_hi;
    assign record_clear_y = wf_y_lo;

    always_ff @(posedge clk) begin
        if (select_peak) begin
            peak_x <= best_x;
            peak_y <= best_y;
            peak_amp <= best_amp;
            peak_margin <= best_margin;
            peak_index <= extracted[2:0];
        end
    end

    // report beats
    always_comb begin
        push_data = 64'd0;
        if (push_trailer) begin
            push_data[3:0] = extracted;
            push_data[4] = recovered;
            push_data[5] = inexact;
            push_data[6] = uncertain;
            push_data[25:16] = tile;
            push_data[31:30] = 2'd2;
            push_data[42:32] = qualified;
            push_data[58:48] = spent;
        end else begin
            push_data[5:0] = peak_x;
            push_data[12:8] = peak_y;
            push_data[15:13] = peak_index;
            push_data[25:16] = tile;
            push_data[31:30] = 2'd1;
            push_data[47:32] = peak_amp;
            push_data[63:48] = peak_margin;
        end
    end

    assign push_valid = push_pending && push_ready;
    assign ev_detection = push_valid && !push_trailer;
    assign ev_tile_done = push_valid && push_trailer;

    // tile cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_cycles <= 16'd0;
        end else if (take) begin
            tile_cycles <= 16'd1;
        end else if (processing && tile_cycles != 16'hFFFF) begin
            tile_cycles <= tile_cycles + 16'd1;
        end
    end

    assign tile_cycles_valid = release_half;

    // cells of each bank at this step
    logic [1:0][3:0] column_index;
    logic [4:0]      word_index;
    logic [3:0]      row_inside;
    logic [3:0][1:0] modify;
    logic [3:0]      enable;
    logic [3:0][7:0] step_addr;

    assign word_index = 5'(peak_x[5:1] + 5'(word) - 5'd2);

    // a column index of -1 wraps to 15 and falls outside
    for (genvar h = 0; h < 2; h++) begin : g_column
        assign column_index[h] = 4'({word, 1'b0}) + 4'(h) - 4'(peak_x[0]);
    end

    for (genvar b = 0; b < 4; b++) begin : g_step
        logic [3:0] index;
        logic [5:0] position;

        assign index = {slot, 2'b00} + 4'(2'(2'(b) - peak_y[1:0]));
        assign position = 6'(peak_y) + 6'(index) - 6'd4;
        assign row_inside[b] = index <= 4'd8 && !position[5];
        assign step_addr[b] = {position[4:2], word_index};
        assign enable[b] = |modify[b];

        for (genvar h = 0; h < 2; h++) begin : g_half
            assign modify[b][h] = state == SUBTRACT && row_inside[b] && column_index[h] <= 4'd8 && (PER_BANK == 2 || half == 1'(h));
        end
    end

    always_comb begin
        step.active = state == SUBTRACT;
        step.half = half;
        step.enable = enable;
        step.modify = modify;
        step.addr = step_addr;
    end

    // control pipeline: read address out, multiply, subtract, write out
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage <= '0;
        end else begin
            write_stage[0] <= step;
            write_stage[1] <= write_stage[0];
            write_stage[2] <= write_stage[1];
            write_stage[3] <= write_stage[2];
        end
    end

    // lanes
    logic lanes_on;
    logic lane_clk;

    assign lanes_on = step.active | write_stage[0].active | write_stage[1].active | write_stage[2].active;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lanes_on),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    function automatic logic [31:0] carry_save_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [31:0] carry_save_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [LANES-1:0][15:0] residual;
    logic [1295:0]          coef_bits;

    assign coef_bits = coef;

    // a slot covers four consecutive template rows, one a bank, rotated by the
    // peak's row, so rows and columns are picked once and each lane then takes
    // the one of its bank
    logic [3:0][PER_BANK-1:0][15:0] group_coef;

    for (genvar g = 0; g < 4; g++) begin : g_group
        logic [143:0] group_row;

        if (g == 0) begin : g_first
            assign group_row = slot[1] ? coef_bits[1295:1152] : (slot[0] ? coef_bits[719:576] : coef_bits[143:0]);
        end else begin : g_other
            assign group_row = slot[0] ? coef_bits[144 * (g + 4) +: 144] : coef_bits[144 * g +: 144];
        end

        for (genvar j = 0; j < PER_BANK; j++) begin : g_column
            logic [3:0] column;

            assign column = (PER_BANK == 2) ? column_index[j] : column_index[half];

            always_comb begin
                group_coef[g][j] = group_row[15:0];
                for (int c = 1; c < 9; c++) begin
                    if (column == 4'(c)) begin
                        group_coef[g][j] = group_row[16 * c +: 16];
                    end
                end
            end
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int BANK = lane / PER_BANK;

        logic [15:0]      coef_next;
        logic [15:0]      coef_q;
        logic [31:0]      partial [16];
        logic [31:0]      level1 [11];
        logic [31:0]      level2 [8];
        logic [31:0]      level3 [6];
        logic [31:0]      level4 [4];
        logic [31:0]      level5 [3];
        logic [31:0]      level6 [2];
        logic [31:0]      product_sum;
        logic [31:0]      product_carry;
        logic [31:0]      product;
        logic [15:0]      scaled;
        logic [15:0]      scaled_next;
        logic             lane_half;
        logic [31:0]      word_read;
        logic [15:0]      stored;

        logic [PER_BANK-1:0][15:0] bank_coef;

        assign bank_coef = group_coef[2'(BANK - peak_y[1:0])];
        assign coef_next = bank_coef[lane % PER_BANK];

        // the first stage reduces the sixteen partial products to two with
        // carry-save adders and the second adds them, because a whole 16 x 16
        // multiply does not fit one stage
        always_comb begin
            for (int i = 0; i < 16; i++) begin
                partial[i] = coef_q[i] ? 32'(peak_amp) << i : 32'd0;
            end

            for (int i = 0; i < 5; i++) begin
                level1[2 * i] = carry_save_sum(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
                level1[2 * i + 1] = carry_save_carry(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
            end
            level1[10] = partial[15];

            for (int i = 0; i < 3; i++) begin
                level2[2 * i] = carry_save_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
                level2[2 * i + 1] = carry_save_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
            end
            level2[6] = level1[9];
            level2[7] = level1[10];

            for (int i = 0; i < 2; i++) begin
                level3[2 * i] = carry_save_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
                level3[2 * i + 1] = carry_save_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
            end
            level3[4] = level2[6];
            level3[5] = level2[7];

            for (int i = 0; i < 2; i++) begin
                level4[2 * i] = carry_save_sum(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
                level4[2 * i + 1] = carry_save_carry(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
            end

            level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
            level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
            level5[2] = level4[3];

            level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
            level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);
        end

        assign product = product_sum + product_carry;
        assign scaled_next = product[31] ? 16'hFFFF : product[30:15];

        // subtract and saturate
        assign lane_half = (PER_BANK == 2) ? 1'(lane % 2) : write_stage[2].half;
        assign word_read = rd1_data[BANK];
        assign stored = lane_half ? word_read[31:16] : word_read[15:0];

        always_ff @(posedge lane_clk) begin
            coef_q <= coef_next;
            product_sum <= level6[0];
            product_carry <= level6[1];
            scaled <= scaled_next;
            residual[lane] <= (stored > scaled) ? stored - scaled : 16'd0;
        end
    end

    // tile store ports, shared with the window former, which is idle while the lanes run
    for (genvar b = 0; b < 4; b++) begin : g_port
        logic [1:0] write_modify;

        assign write_modify = write_stage[3].modify[b];

        assign rd1_en[b] = write_stage[0].enable[b] | wf_rd1_en[b];
        assign rd1_addr[b] = write_stage[0].enable[b] ? write_stage[0].addr[b] : wf_rd1_addr[b];
        assign p0_en[b] = write_stage[3].enable[b] | wf_rd0_en[b];
        assign p0_write[b] = write_stage[3].enable[b];
        assign p0_mask[b] = {write_modify[1], write_modify[1], write_modify[0], write_modify[0]};
        assign p0_addr[b] = write_stage[3].enable[b] ? write_stage[3].addr[b] : wf_rd0_addr[b];

        if (PER_BANK == 2) begin : g_two
            assign p0_wdata[b] = {residual[2 * b + 1], residual[2 * b]};
        end else begin : g_one
            assign p0_wdata[b] = {residual[b], residual[b]};
        end
    end

`ifndef SYNTHESIS
    // cycles from the peak register to the first residual write
    logic       loop_open;
    logic [3:0] loop_edges;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_open <= 1'b0;
            loop_edges <= 4'd0;
        end else if (select_peak) begin
            loop_open <= 1'b1;
            loop_edges <= 4'd1;
        end else if (loop_open) begin
            loop_open <= !(|p0_write);
            loop_edges <= loop_edges + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (loop_open && |p0_write) begin
            assert (loop_edges <= 4'd7)
                else $error("first residual write taken %0d cycles after the peak register", loop_edges);
        end
        if (rst_n) begin
            assert ((write_stage[0].enable & wf_rd1_en) == 4'd0 && (write_stage[3].enable & wf_rd0_en) == 4'd0)
                else $error("a tile store port taken by the window former and the lanes at once");
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_collision
        always @(posedge clk) begin
            if (p0_write[b] && rd1_en[b]) begin
                assert (p0_addr[b] != rd1_addr[b])
                    else $error("bank %0d word %0d read and written in one cycle", b, p0_addr[b]);
            end
        end
    end
`endif

endmodule
