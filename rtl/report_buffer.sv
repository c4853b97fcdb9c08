module report_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push_valid,
    input  logic [63:0] push_data,
    output logic        push_ready,

    output logic [63:0] m_tdata,
    output logic        m_tvalid,
    input  logic        m_tready,
    output logic        m_tlast,

    output logic [7:0]  level
);

    localparam logic [1:0] TYPE_TRAILER = 2'd2;

    // write side, two port-0 writes a beat
    logic        push;
    logic        writing;
    logic        write_high;
    logic [6:0]  tail;
    logic [31:0] write_data;
    logic [31:0] high_word;

    assign push_ready = !(writing && !write_high) && !level[7];
    assign push = push_valid && push_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_high <= 1'b0;
            tail <= 7'd0;
        end else begin
            if (push) begin
                writing <= 1'b1;
            end else if (write_high) begin
                writing <= 1'b0;
            end
            write_high <= writing && !write_high;
            if (writing && write_high) begin
                tail <= tail + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            write_data <= push_data[31:0];
            high_word <= push_data[63:32];
        end else if (writing && !write_high) begin
            write_data <= high_word;
        end
    end

    // read side
    logic        take;
    logic        taken;
    logic [7:0]  unread;
    logic [6:0]  head;
    logic        low_issued;
    logic        issue_low;
    logic        issue_high;
    logic [1:0]  held;
    logic [1:0]  low_return;
    logic [1:0]  high_return;
    logic [31:0] low_word;
    logic [31:0] read_data;
    logic        written;

    assign take = m_tvalid && m_tready;
    assign written = writing && write_high;

    // out, skid and the words in flight never hold more than two beats
    assign issue_low = !low_issued && unread != 8'd0;
    assign issue_high = low_issued && !held[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unread <= 8'd0;
            head <= 7'd0;
            low_issued <= 1'b0;
            held <= 2'd0;
            low_return <= 2'd0;
            high_return <= 2'd0;
            taken <= 1'b0;
            level <= 8'd0;
        end else begin
            unread <= unread + {7'd0, written} - {7'd0, issue_high};
            if (issue_high) begin
                head <= head + 7'd1;
            end
            low_issued <= issue_low || (low_issued && !issue_high);
            held <= held + {1'b0, issue_high} - {1'b0, take};
            low_return <= {low_return[0], issue_low};
            high_return <= {high_return[0], issue_high};
            // level follows a take one cycle late to keep m_tready off the adder
            taken <= take;
            level <= level + {7'd0, push} - {7'd0, taken};
        end
    end

    always_ff @(posedge clk) begin
        if (low_return[1]) begin
            low_word <= read_data;
        end
    end

    sram_256x32 u_sram (
        .clk      (clk),
        .p0_en    (writing),
        .p0_write (1'b1),
        .p0_mask  (4'hf),
        .p0_addr  ({tail, write_high}),
        .p0_wdata (write_data),
        .p0_rdata (),
        .p1_en    (issue_low || issue_high),
        .p1_addr  ({head, issue_high}),
        .p1_rdata (read_data)
    );

    // output register and skid
    logic        arrive;
    logic        out_free;
    logic        out_load;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        skid_valid;
    logic        arrive_last;

    assign arrive = high_return[1];
    assign arrive_last = low_word[31:30] == TYPE_TRAILER;
    assign out_free = !m_tvalid || m_tready;
    assign out_load = out_free && (skid_valid || arrive);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_tvalid <= 1'b0;
            m_tlast <= 1'b0;
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
        end else begin
            if (out_free) begin
                m_tvalid <= skid_valid || arrive;
                skid_valid <= skid_valid && arrive;
            end else begin
                skid_valid <= skid_valid || arrive;
            end
            if (out_load) begin
                m_tlast <= skid_valid ? skid_last : arrive_last;
            end
            if (arrive) begin
                skid_last <= arrive_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            m_tdata <= skid_valid ? skid_data : {read_data, low_word};
        end
        if (arrive) begin
            skid_data <= {read_data, low_word};
        end
    end

endmodule
