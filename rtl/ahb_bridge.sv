module ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,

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

    output logic        req,
    output logic [11:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,

    input  logic        core_in_reset,
    input  logic        core_irq
);

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        REQUEST,
        ANSWER,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    localparam logic [2:0] SIZE_WORD = 3'b010;

    // synchronizers
    logic ack_sync;
    logic core_reset_sync;

    sync_2ff u_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (ack),
        .q     (ack_sync)
    );

    // kept out of hresetn, so that the slave sees the core's true reset state
    // from its first cycle after hresetn and never raises a request into a
    // core that is still in reset
    sync_2ff u_core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_in_reset),
        .q     (core_reset_sync)
    );

    sync_2ff u_irq_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_irq),
        .q     (irq)
    );

    // access state
    state_t state;
    state_t state_next;
    logic   accept;
    logic   legal;
    logic   answer_error;
    logic   answer;

    assign accept = hsel && htrans[1] && hready && hreadyout;
    assign answer = state == REQUEST && ack_sync && !core_reset_sync;

    always_comb begin
        state_next = state;
        case (state)
            IDLE,
            ERROR_LAST: begin
                if (accept) begin
                    state_next = DATA;
                end else begin
                    state_next = IDLE;
                end
            end
            DATA: begin
                if (!legal || core_reset_sync) begin
                    state_next = ERROR_FIRST;
                end else if (!ack_sync) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (core_reset_sync) begin
                    state_next = ERROR_FIRST;
                end else if (ack_sync) begin
                    state_next = ANSWER;
                end
            end
            ANSWER: begin
                if (answer_error) begin
                    state_next = ERROR_FIRST;
                end else begin
                    state_next = IDLE;
                end
            end
            ERROR_FIRST: begin
                state_next = ERROR_LAST;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
            req <= 1'b0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            state <= state_next;
            req <= state_next == REQUEST;
            hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
            hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
        end
    end

    // request payload, stable while req is high
    always_ff @(posedge hclk) begin
        if (accept) begin
            req_addr <= haddr;
            req_write <= hwrite;
        end
        if (state == DATA) begin
            req_wdata <= hwdata;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            legal <= 1'b0;
            answer_error <= 1'b0;
        end else begin
            if (accept) begin
                legal <= hsize == SIZE_WORD && haddr[1:0] == 2'b00;
            end
            if (answer) begin
                answer_error <= ack_error;
            end
        end
    end

    // read data, taken from the core only under the synchronized acknowledge
    always_ff @(posedge hclk) begin
        if (answer) begin
            hrdata <= ack_rdata;
        end
    end

endmodule
