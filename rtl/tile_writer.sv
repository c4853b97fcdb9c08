module tile_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic [31:0] s_tdata,
    input  logic        s_tvalid,
    output logic        s_tready,
    input  logic        s_tlast,
    input  logic        s_tuser,

    output logic        wr_en,
    output logic        wr_half,
    output logic [1:0]  wr_bank,
    output logic [7:0]  wr_addr,
    output logic [31:0] wr_data,

    output logic        full_valid,
    output logic        full_half,
    output logic [9:0]  full_tile,
    output logic        full_uncertain,
    input  logic        take,
    input  logic        release_half,

    output logic        receiving,
    output logic        discarding,
    output logic [9:0]  tile_number,
    output logic        number_uncertain,
    output logic        ev_received,
    output logic        ev_framing,
    output logic        ev_discard
);

    localparam logic [1:0] HALF_FREE = 2'd0;
    localparam logic [1:0] HALF_FULL = 2'd1;
    localparam logic [1:0] HALF_PROCESSING = 2'd2;

    // input registers
    logic [31:0] in_data;
    logic        in_valid;
    logic        in_ready;
    logic        in_last;
    logic        in_user;
    logic        in_enable;
    logic        enable_seen;

    always_ff @(posedge clk) begin
        in_data <= s_tdata;
        in_last <= s_tlast;
        in_user <= s_tuser;
    end

    // enable is delayed twice to line up with the beat that s_tready admitted
    // from it, so a beat taken just before ENABLE falls is still kept
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
            enable_seen <= 1'b0;
            in_enable <= 1'b0;
        end else begin
            in_valid <= s_tvalid;
            in_ready <= s_tready;
            enable_seen <= enable;
            in_enable <= enable_seen;
        end
    end

    // framing state
    logic [9:0]  count;
    logic        fill_half;
    logic [1:0]  half_state [2];
    logic [9:0]  half_tile [2];
    logic        half_uncertain [2];

    logic        beat;
    logic [9:0]  index;
    logic        last_index;
    logic        keep;

    logic [9:0]  count_next;
    logic        discarding_next;
    logic        fill_half_next;
    logic [9:0]  number_next;
    logic        uncertain_next;
    logic [1:0]  half_state_next [2];
    logic        complete;
    logic        framing;
    logic        discard;

    assign beat = in_valid && in_ready;
    assign index = in_user ? 10'd0 : count;
    assign last_index = &index;
    assign keep = !discarding || in_user;

    always_comb begin
        count_next = count;
        discarding_next = discarding;
        fill_half_next = fill_half;
        number_next = tile_number;
        uncertain_next = number_uncertain;
        complete = 1'b0;
        framing = 1'b0;
        discard = 1'b0;

        if (!in_enable) begin
            discard = receiving;
            count_next = 10'd0;
            discarding_next = 1'b0;
        end else if (beat) begin
            if (in_user) begin
                discard = receiving;
                number_next = 10'd0;
                uncertain_next = 1'b0;
                discarding_next = 1'b0;
            end

            if (in_last) begin
                number_next = number_next + 10'd1;
            end

            if (!keep) begin
                discarding_next = !in_last;
            end else if (!last_index) begin
                framing = in_last;
                count_next = in_last ? 10'd0 : index + 10'd1;
            end else begin
                complete = in_last;
                framing = !in_last;
                count_next = 10'd0;
                discarding_next = !in_last;
                if (!in_last) begin
                    uncertain_next = 1'b1;
                end
                if (in_last) begin
                    fill_half_next = !fill_half;
                end
            end
        end
    end

    // half hand-over
    logic processing_half;
    logic filled;
    logic filled_half;

    assign processing_half = !full_half;

    // a half is offered the cycle after its last write leaves, so a read
    // right after take never meets that write
    always_comb begin
        half_state_next[0] = half_state[0];
        half_state_next[1] = half_state[1];
        if (filled) begin
            half_state_next[filled_half] = HALF_FULL;
        end
        if (take) begin
            half_state_next[full_half] = HALF_PROCESSING;
        end
        if (release_half && half_state[processing_half] == HALF_PROCESSING) begin
            half_state_next[processing_half] = HALF_FREE;
        end
    end

    // s_tready is formed one cycle ahead, while the beat of this cycle is
    // still unseen. When it may be the last beat of a tile or the tlast that
    // ends discarding, ready is withheld unless the half it leads to is free.
    logic fill_free_next;
    logic other_free_next;
    logic ready_next;

    assign fill_free_next = half_state_next[fill_half_next] == HALF_FREE;
    assign other_free_next = half_state_next[!fill_half_next] == HALF_FREE;

    always_comb begin
        if (!enable) begin
            ready_next = 1'b0;
        end else if (!s_tready) begin
            ready_next = discarding_next || fill_free_next;
        end else if (discarding_next) begin
            ready_next = fill_free_next;
        end else begin
            ready_next = fill_free_next && (!(&count_next) || other_free_next);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_tready <= 1'b0;
            count <= 10'd0;
            receiving <= 1'b0;
            discarding <= 1'b0;
            fill_half <= 1'b0;
            full_half <= 1'b0;
            half_state[0] <= HALF_FREE;
            half_state[1] <= HALF_FREE;
            tile_number <= 10'd0;
            number_uncertain <= 1'b1;
            filled <= 1'b0;
            ev_received <= 1'b0;
            ev_framing <= 1'b0;
            ev_discard <= 1'b0;
            wr_en <= 1'b0;
        end else begin
            s_tready <= ready_next;
            count <= count_next;
            receiving <= count_next != 10'd0;
            discarding <= discarding_next;
            fill_half <= fill_half_next;
            if (take) begin
                full_half <= !full_half;
            end
            half_state[0] <= half_state_next[0];
            half_state[1] <= half_state_next[1];
            tile_number <= number_next;
            number_uncertain <= uncertain_next;
            filled <= complete;
            ev_received <= filled;
            ev_framing <= framing;
            ev_discard <= discard;
            wr_en <= beat && keep;
        end
    end

    // number of each full half
    always_ff @(posedge clk) begin
        filled_half <= fill_half;
        if (complete) begin
            half_tile[fill_half] <= tile_number;
            half_uncertain[fill_half] <= number_uncertain;
        end
    end

    assign full_valid = half_state[full_half] == HALF_FULL;
    assign full_tile = half_tile[full_half];
    assign full_uncertain = half_uncertain[full_half];

    // tile store write, beat n to bank (n / 32) mod 4, word 32 (n / 128) + n mod 32
    always_ff @(posedge clk) begin
        wr_half <= fill_half;
        wr_bank <= index[6:5];
        wr_addr <= {index[9:7], index[4:0]};
        wr_data <= in_data;
    end

endmodule
