module candidate_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        clear,

    input  logic        offer_valid,
    input  logic [5:0]  offer_x,
    input  logic [4:0]  offer_y,
    input  logic [15:0] offer_amp,
    input  logic [15:0] offer_margin,

    input  logic        inval_valid,
    input  logic [5:0]  inval_x_lo,
    input  logic [5:0]  inval_x_hi,
    input  logic [4:0]  inval_y_lo,
    input  logic [4:0]  inval_y_hi,

    input  logic        record_clear,
    input  logic [4:0]  record_clear_y,

    output logic        settled,

    output logic        best_valid,
    output logic [5:0]  best_x,
    output logic [4:0]  best_y,
    output logic [15:0] best_amp,
    output logic [15:0] best_margin,

    output logic        pick_valid,
    output logic [4:0]  pick_y,
    output logic [5:0]  pick_x_lo,
    output logic [5:0]  pick_x_hi,
    output logic [5:0]  pick_x_top,
    output logic [15:0] pick_amp
);

    localparam int ENTRIES = 16;
    localparam int ROW_FIRST = 2;
    localparam int ROW_LAST = 29;
    localparam int ROWS = ROW_LAST - ROW_FIRST + 1;

    // cycles from the table or record change to the pick span load
    localparam logic [2:0] DROP_SETTLE = 3'd7;
    localparam logic [2:0] RECORD_SETTLE = 3'd5;

    typedef struct packed {
        logic [5:0]  x;
        logic [4:0]  y;
        logic [15:0] amp;
        logic [15:0] margin;
    } candidate_t;

    typedef struct packed {
        logic        present;
        logic [15:0] amp;
        logic [4:0]  y;
    } contender_t;

    typedef enum logic [1:0] {
        HOLD,
        TAKE_OFFER,
        TAKE_ABOVE,
        TAKE_BELOW
    } source_t;

    logic                     offer_taken;
    candidate_t               offer;
    logic                     inval_taken;
    logic [5:0]               rectangle_x_lo;
    logic [5:0]               rectangle_x_hi;
    logic [4:0]               rectangle_y_lo;
    logic [4:0]               rectangle_y_hi;

    candidate_t [ENTRIES-1:0] entry;
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0]       weaker;
    logic [ENTRIES-1:0]       weaker_above;
    logic [ENTRIES-1:0]       port_stronger;
    logic                     port_over_offer;
    logic [ENTRIES-1:0]       in_rectangle;
    logic [ENTRIES-1:0]       hole_above;
    logic                     compacting;
    logic                     full;

    logic [2:0]               settle_count;
    logic [2:0]               settle_load;
    logic                     clock_enable;
    logic                     gated_clk;

    // clock gate, also open during reset so that a simulation starting with
    // the reset low still loads the reset values
    assign clock_enable = !rst_n
                          | clear
                          | offer_valid
                          | offer_taken
                          | inval_valid
                          | inval_taken
                          | record_clear
                          | (settle_count != 3'd0)
                          | compacting;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // command registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_taken <= 1'b0;
            inval_taken <= 1'b0;
        end else begin
            offer_taken <= offer_valid & ~clear;
            inval_taken <= inval_valid & ~clear;
        end
    end

    always_ff @(posedge gated_clk) begin
        offer <= {offer_x, offer_y, offer_amp, offer_margin};
        rectangle_x_lo <= inval_x_lo;
        rectangle_x_hi <= inval_x_hi;
        rectangle_y_lo <= inval_y_lo;
        rectangle_y_hi <= inval_y_hi;
    end

    // The offer at the port is compared with every slot one cycle ahead, and each slot keeps
    // the result that matches its next contents, so no compare lies in the insertion loop.
    always_comb begin
        port_over_offer = {offer_amp, ~offer_y, ~offer_x} > {offer.amp, ~offer.y, ~offer.x};
        for (int i = 0; i < ENTRIES; i++) begin
            port_stronger[i] = {offer_amp, ~offer_y, ~offer_x} > {entry[i].amp, ~entry[i].y, ~entry[i].x};
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            in_rectangle[i] = inval_taken
                              && entry[i].x >= rectangle_x_lo
                              && entry[i].x <= rectangle_x_hi
                              && entry[i].y >= rectangle_y_lo
                              && entry[i].y <= rectangle_y_hi;
        end
    end

    assign weaker_above = {weaker[ENTRIES-2:0], 1'b0};
    assign full = entry_valid[ENTRIES-1];

    // Compaction moves every slot below the first hole up by one a cycle. Empty slots at the
    // end move too while the clock runs, which is harmless and keeps the shift off the
    // compacting flag.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_hole
        assign hole_above[i] = ~&entry_valid[i:0];
    end

    assign compacting = |(entry_valid[ENTRIES-1:1] & hole_above[ENTRIES-2:0]);

    // sorted slots, slot 0 strongest
    for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
        candidate_t above;
        candidate_t below;
        logic       above_valid;
        logic       below_valid;
        logic       above_stronger;
        logic       below_stronger;
        logic       next_valid;
        logic       next_stronger;
        source_t    source;

        if (i == 0) begin : g_first
            assign above = entry[i];
            assign above_valid = 1'b0;
            assign above_stronger = 1'b1;
        end else begin : g_inner_above
            assign above = entry[i-1];
            assign above_valid = entry_valid[i-1] & ~in_rectangle[i-1];
            assign above_stronger = port_stronger[i-1];
        end

        if (i == ENTRIES - 1) begin : g_last
            assign below = entry[i];
            assign below_valid = 1'b0;
            assign below_stronger = 1'b1;
        end else begin : g_inner_below
            assign below = entry[i+1];
            assign below_valid = entry_valid[i+1] & ~in_rectangle[i+1];
            assign below_stronger = port_stronger[i+1];
        end

        always_comb begin
            source = HOLD;
            if (offer_taken) begin
                if (weaker_above[i]) begin
                    source = TAKE_ABOVE;
                end else if (weaker[i]) begin
                    source = TAKE_OFFER;
                end
            end else if (hole_above[i]) begin
                source = TAKE_BELOW;
            end
        end

        always_comb begin
            case (source)
                TAKE_OFFER: begin
                    next_valid = 1'b1;
                    next_stronger = port_over_offer;
                end
                TAKE_ABOVE: begin
                    next_valid = above_valid;
                    next_stronger = above_stronger;
                end
                TAKE_BELOW: begin
                    next_valid = below_valid;
                    next_stronger = below_stronger;
                end
                default: begin
                    next_valid = entry_valid[i] & ~in_rectangle[i];
                    next_stronger = port_stronger[i];
                end
            endcase
        end

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid[i] <= 1'b0;
            end else if (clear) begin
                entry_valid[i] <= 1'b0;
            end else begin
                entry_valid[i] <= next_valid;
            end
        end

        always_ff @(posedge gated_clk) begin
            weaker[i] <= clear || !next_valid || next_stronger;
        end

        always_ff @(posedge gated_clk) begin
            case (source)
                TAKE_OFFER: entry[i] <= offer;
                TAKE_ABOVE: entry[i] <= above;
                TAKE_BELOW: entry[i] <= below;
                default: ;
            endcase
        end
    end

    assign best_valid = entry_valid[0];
    assign best_x = entry[0].x;
    assign best_y = entry[0].y;
    assign best_amp = entry[0].amp;
    assign best_margin = entry[0].margin;

    // drop records: the strongest dropped amplitude of a row, the column of its earliest
    // candidate (x_top) and the span of every dropped candidate
    logic [ROW_LAST:ROW_FIRST] record_present;
    logic [15:0]               record_amp [ROW_FIRST:ROW_LAST];
    logic [5:0]                record_x_lo [ROW_FIRST:ROW_LAST];
    logic [5:0]                record_x_hi [ROW_FIRST:ROW_LAST];
    logic [5:0]                record_x_top [ROW_FIRST:ROW_LAST];

    // A record clear also cancels the drops still in flight to that row, since their
    // effect on the record would be erased by it anyway.
    logic        drop_valid;
    logic [5:0]  drop_x;
    logic [4:0]  drop_y;
    logic [15:0] drop_amp;
    logic [4:0]  dropped_y;

    assign dropped_y = weaker[ENTRIES-1] ? entry[ENTRIES-1].y : offer.y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= offer_taken && full && !clear && !(record_clear && record_clear_y == dropped_y);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (weaker[ENTRIES-1]) begin
            drop_x <= entry[ENTRIES-1].x;
            drop_amp <= entry[ENTRIES-1].amp;
        end else begin
            drop_x <= offer.x;
            drop_amp <= offer.amp;
        end
        drop_y <= dropped_y;
    end

    // record read
    logic        read_valid;
    logic [5:0]  read_x;
    logic [4:0]  read_y;
    logic [15:0] read_amp;
    logic        stored_present;
    logic [15:0] stored_amp;
    logic [5:0]  stored_x_lo;
    logic [5:0]  stored_x_hi;
    logic [5:0]  stored_x_top;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= drop_valid && !clear && !(record_clear && record_clear_y == drop_y);
        end
    end

    always_ff @(posedge gated_clk) begin
        read_x <= drop_x;
        read_y <= drop_y;
        read_amp <= drop_amp;
        stored_present <= record_present[drop_y];
        stored_amp <= record_amp[drop_y];
        stored_x_lo <= record_x_lo[drop_y];
        stored_x_hi <= record_x_hi[drop_y];
        stored_x_top <= record_x_top[drop_y];
    end

    // The record written in the previous cycle is forwarded to a read of the same row, because
    // that read was taken before the write. A record clear needs no check here, since it has
    // already cancelled the read.
    logic        forward;
    logic [15:0] last_amp;
    logic [5:0]  last_x_lo;
    logic [5:0]  last_x_hi;
    logic [5:0]  last_x_top;
    logic        base_present;
    logic [15:0] base_amp;
    logic [5:0]  base_x_lo;
    logic [5:0]  base_x_hi;
    logic [5:0]  base_x_top;
    logic [15:0] merge_amp;
    logic [5:0]  merge_x_lo;
    logic [5:0]  merge_x_hi;
    logic [5:0]  merge_x_top;

    always_comb begin
        if (forward) begin
            base_present = 1'b1;
            base_amp = last_amp;
            base_x_lo = last_x_lo;
            base_x_hi = last_x_hi;
            base_x_top = last_x_top;
        end else begin
            base_present = stored_present;
            base_amp = stored_amp;
            base_x_lo = stored_x_lo;
            base_x_hi = stored_x_hi;
            base_x_top = stored_x_top;
        end

        merge_amp = base_amp;
        merge_x_lo = base_x_lo;
        merge_x_hi = base_x_hi;
        merge_x_top = base_x_top;
        if (!base_present || {read_amp, ~read_x} > {base_amp, ~base_x_top}) begin
            merge_amp = read_amp;
            merge_x_top = read_x;
        end
        if (!base_present || read_x < base_x_lo) begin
            merge_x_lo = read_x;
        end
        if (!base_present || read_x > base_x_hi) begin
            merge_x_hi = read_x;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 1'b0;
        end else begin
            forward <= read_valid && read_y == drop_y;
        end
    end

    always_ff @(posedge gated_clk) begin
        last_amp <= merge_amp;
        last_x_lo <= merge_x_lo;
        last_x_hi <= merge_x_hi;
        last_x_top <= merge_x_top;
    end

    // record write
    for (genvar row = ROW_FIRST; row <= ROW_LAST; row++) begin : g_record
        logic write;
        logic erase;

        assign write = read_valid && read_y == 5'(row);
        assign erase = record_clear && record_clear_y == 5'(row);

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                record_present[row] <= 1'b0;
            end else if (clear || erase) begin
                record_present[row] <= 1'b0;
            end else if (write) begin
                record_present[row] <= 1'b1;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (write) begin
                record_amp[row] <= merge_amp;
                record_x_lo[row] <= merge_x_lo;
                record_x_hi[row] <= merge_x_hi;
                record_x_top[row] <= merge_x_top;
            end
        end
    end

    // record pick, ties to the lower row
    function automatic logic at_least(contender_t upper, contender_t lower);
        return {upper.present, upper.amp} >= {lower.present, lower.amp};
    endfunction

    function automatic contender_t stronger(contender_t upper, contender_t lower);
        return at_least(upper, lower) ? upper : lower;
    endfunction

    // every pair of the four is compared at once, so the group takes one compare delay
    function automatic contender_t strongest(contender_t a, contender_t b, contender_t c, contender_t d);
        logic ab;
        logic ac;
        logic ad;
        logic bc;
        logic bd;
        logic cd;
        ab = at_least(a, b);
        ac = at_least(a, c);
        ad = at_least(a, d);
        bc = at_least(b, c);
        bd = at_least(b, d);
        cd = at_least(c, d);
        if (ab && ac && ad) begin
            return a;
        end
        if (!ab && bc && bd) begin
            return b;
        end
        if (!ac && !bc && cd) begin
            return c;
        end
        return d;
    endfunction

    localparam contender_t ABSENT = '0;

    contender_t [ROWS-1:0]   leaf;
    contender_t [ROWS/2-1:0] pair;
    contender_t [ROWS/4-1:0] quad;
    contender_t [ROWS/4-1:0] first_stage;
    contender_t [1:0]        half;
    contender_t [1:0]        second_stage;
    contender_t              winner;
    logic [ROWS/2-1:0] pair_upper;
    logic [ROWS/4-1:0] first_present;
    logic [15:0]       first_amp [ROWS/4];
    logic [4:0]        first_y [ROWS/4];
    logic [1:0]        second_present;
    logic [15:0]       second_amp [2];
    logic [4:0]        second_y [2];

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            leaf[row] = {record_present[ROW_FIRST + row], record_amp[ROW_FIRST + row], 5'(ROW_FIRST + row)};
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < ROWS / 2; i++) begin
            pair_upper[i] <= at_least(leaf[2*i], leaf[2*i+1]);
        end
    end

    always_comb begin
        for (int i = 0; i < ROWS / 2; i++) begin
            pair[i] = pair_upper[i] ? leaf[2*i] : leaf[2*i+1];
        end
        for (int i = 0; i < ROWS / 4; i++) begin
            quad[i] = stronger(pair[2*i], pair[2*i+1]);
        end
    end

    always_comb begin
        for (int i = 0; i < ROWS / 4; i++) begin
            first_stage[i] = {first_present[i], first_amp[i], first_y[i]};
        end
        half[0] = strongest(first_stage[0], first_stage[1], first_stage[2], first_stage[3]);
        half[1] = strongest(first_stage[4], first_stage[5], first_stage[6], ABSENT);
    end

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            second_stage[i] = {second_present[i], second_amp[i], second_y[i]};
        end
        winner = stronger(second_stage[0], second_stage[1]);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_present <= '0;
            second_present <= '0;
            pick_valid <= 1'b0;
        end else begin
            for (int i = 0; i < ROWS / 4; i++) begin
                first_present[i] <= quad[i].present;
            end
            for (int i = 0; i < 2; i++) begin
                second_present[i] <= half[i].present;
            end
            pick_valid <= winner.present;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < ROWS / 4; i++) begin
            first_amp[i] <= quad[i].amp;
            first_y[i] <= quad[i].y;
        end
        for (int i = 0; i < 2; i++) begin
            second_amp[i] <= half[i].amp;
            second_y[i] <= half[i].y;
        end
        pick_amp <= winner.amp;
        pick_y <= winner.y;
    end

    // the span follows the picked row one cycle later
    always_ff @(posedge gated_clk) begin
        pick_x_lo <= record_x_lo[pick_y];
        pick_x_hi <= record_x_hi[pick_y];
        pick_x_top <= record_x_top[pick_y];
    end

    // settling
    always_comb begin
        settle_load = 3'd0;
        if (clear || record_clear) begin
            settle_load = RECORD_SETTLE;
        end
        if (offer_taken && full && !clear) begin
            settle_load = DROP_SETTLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 3'd0;
        end else if (settle_load != 3'd0 && settle_load >= settle_count) begin
            settle_count <= settle_load;
        end else if (settle_count != 3'd0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    assign settled = settle_count == 3'd0 && !compacting && !offer_taken && !inval_taken;

endmodule
