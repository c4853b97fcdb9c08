module cfar_regs (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              req,
    input  logic [11:0]       req_addr,
    input  logic              req_write,
    input  logic [31:0]       req_wdata,
    output logic              ack,
    output logic [31:0]       ack_rdata,
    output logic              ack_error,

    output logic              enable,
    output logic [3:0]        k_minus_1,
    output logic [7:0]        alpha,
    output logic [15:0]       noise_floor,
    output logic [15:0]       min_amp,
    output logic [7:0]        qual_amp,
    output logic [7:0]        rise_delay,
    output logic [7:0]        rise_doppler,
    output logic [3:0]        max_extract,
    output logic [10:0]       recovery_budget,

    output logic              tmpl_wr_en,
    output logic [6:0]        tmpl_wr_index,
    output logic [15:0]       tmpl_wr_data,
    input  logic [80:0][15:0] tmpl_coef,

    input  logic              receiving,
    input  logic              full_waiting,
    input  logic              processing,
    input  logic              discarding,
    input  logic [7:0]        report_level,
    input  logic [9:0]        tile_number,
    input  logic              number_uncertain,

    input  logic              ev_received,
    input  logic              ev_framing,
    input  logic              ev_discard,
    input  logic              ev_tile_done,
    input  logic              ev_detection,
    input  logic              ev_inexact,
    input  logic              tile_cycles_valid,
    input  logic [15:0]       tile_cycles,

    output logic              core_irq
);

    localparam logic [31:0] ID_VALUE = 32'h43464131;

    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_CTRL           = 12'h004;
    localparam logic [11:0] ADDR_STATUS         = 12'h008;
    localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h00c;
    localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h010;
    localparam logic [11:0] ADDR_CFAR_CFG       = 12'h020;
    localparam logic [11:0] ADDR_NOISE_FLOOR    = 12'h024;
    localparam logic [11:0] ADDR_MIN_AMP        = 12'h028;
    localparam logic [11:0] ADDR_QUAL_CFG       = 12'h02c;
    localparam logic [11:0] ADDR_EXTRACT_CFG    = 12'h030;
    localparam logic [11:0] ADDR_TILES_RECEIVED = 12'h040;
    localparam logic [11:0] ADDR_TILES_DONE     = 12'h044;
    localparam logic [11:0] ADDR_DETECTIONS     = 12'h048;
    localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h04c;
    localparam logic [11:0] ADDR_DISCARDS       = 12'h050;
    localparam logic [11:0] ADDR_TILE_CYCLES    = 12'h054;
    localparam logic [11:0] ADDR_TEMPLATE_FIRST = 12'h100;
    localparam logic [11:0] ADDR_TEMPLATE_LAST  = 12'h240;

    // handshake
    logic        req_sync;
    logic        capture;
    logic        decoding;
    logic        executing;
    logic [11:0] addr;
    logic        write;
    logic [31:0] wdata;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign capture = req_sync && !decoding && !executing && !ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoding <= 1'b0;
            executing <= 1'b0;
            ack <= 1'b0;
        end else begin
            decoding <= capture;
            executing <= decoding;
            if (executing) begin
                ack <= 1'b1;
            end else if (!req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    // the payload is copied once under the synchronized request, so no
    // decode logic sits on the crossing
    always_ff @(posedge clk) begin
        if (capture) begin
            addr <= req_addr;
            write <= req_write;
            wdata <= req_wdata;
        end
    end

    // decode
    logic hit_template;
    logic hit_read_only;
    logic hit_any;
    logic sel_ctrl;
    logic sel_irq_status;
    logic sel_irq_enable;
    logic sel_cfar_cfg;
    logic sel_noise_floor;
    logic sel_min_amp;
    logic sel_qual_cfg;
    logic sel_extract_cfg;
    logic sel_config;

    assign hit_template = addr >= ADDR_TEMPLATE_FIRST && addr <= ADDR_TEMPLATE_LAST && addr[1:0] == 2'b00;

    assign sel_ctrl = addr == ADDR_CTRL;
    assign sel_irq_status = addr == ADDR_IRQ_STATUS;
    assign sel_irq_enable = addr == ADDR_IRQ_ENABLE;
    assign sel_cfar_cfg = addr == ADDR_CFAR_CFG;
    assign sel_noise_floor = addr == ADDR_NOISE_FLOOR;
    assign sel_min_amp = addr == ADDR_MIN_AMP;
    assign sel_qual_cfg = addr == ADDR_QUAL_CFG;
    assign sel_extract_cfg = addr == ADDR_EXTRACT_CFG;
    assign sel_config = sel_cfar_cfg || sel_noise_floor || sel_min_amp || sel_qual_cfg || sel_extract_cfg;

    always_comb begin
        case (addr)
            ADDR_ID,
            ADDR_STATUS,
            ADDR_TILES_RECEIVED,
            ADDR_TILES_DONE,
            ADDR_DETECTIONS,
            ADDR_FRAMING_ERRORS,
            ADDR_DISCARDS,
            ADDR_TILE_CYCLES: begin
                hit_read_only = 1'b1;
            end
            default: begin
                hit_read_only = 1'b0;
            end
        endcase
    end

    assign hit_any = hit_read_only || sel_ctrl || sel_irq_status || sel_irq_enable || sel_config || hit_template;

    // the decode is registered so the execute cycle starts from flip-flops
    logic        bad_access;
    logic        needs_idle;
    logic        write_ctrl;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_cfar_cfg;
    logic        write_noise_floor;
    logic        write_min_amp;
    logic        write_qual_cfg;
    logic        write_extract_cfg;
    logic        write_template;

    always_ff @(posedge clk) begin
        if (decoding) begin
            bad_access <= !hit_any || (write && hit_read_only);
            needs_idle <= write && (sel_config || hit_template);
            write_ctrl <= write && sel_ctrl;
            write_irq_status <= write && sel_irq_status;
            write_irq_enable <= write && sel_irq_enable;
            write_cfar_cfg <= write && sel_cfar_cfg;
            write_noise_floor <= write && sel_noise_floor;
            write_min_amp <= write && sel_min_amp;
            write_qual_cfg <= write && sel_qual_cfg;
            write_extract_cfg <= write && sel_extract_cfg;
            write_template <= write && hit_template;
        end
    end

    // execute
    logic idle;
    logic refused;
    logic accepted;

    assign idle = !enable && !processing && !full_waiting;
    assign refused = bad_access || (needs_idle && !idle);
    assign accepted = executing && !refused;

    // template offsets 0x100 to 0x240 give index {addr[9], addr[7:2]}
    logic [6:0] template_index;

    assign template_index = {addr[9], addr[7:2]};

    assign tmpl_wr_en = accepted && write_template;
    assign tmpl_wr_index = template_index;
    assign tmpl_wr_data = wdata[15:0];

    // control and interrupt
    logic       counter_clear;
    logic [3:0] irq_status;
    logic [3:0] irq_enable;
    logic [3:0] irq_events;
    logic [3:0] irq_clear;

    assign counter_clear = accepted && write_ctrl && wdata[1];
    assign irq_events = {ev_inexact, ev_discard, ev_framing, ev_tile_done};
    assign irq_clear = accepted && write_irq_status ? wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            core_irq <= 1'b0;
        end else begin
            if (accepted && write_ctrl) begin
                enable <= wdata[0];
            end
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            if (accepted && write_irq_enable) begin
                irq_enable <= wdata[3:0];
            end
            core_irq <= |(irq_status & irq_enable);
        end
    end

    // configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_minus_1 <= 4'd11;
            alpha <= 8'h30;
            noise_floor <= 16'd16;
            min_amp <= 16'd64;
            qual_amp <= 8'h20;
            rise_delay <= 8'h08;
            rise_doppler <= 8'h08;
            max_extract <= 4'd8;
            recovery_budget <= 11'd384;
        end else if (accepted) begin
            if (write_cfar_cfg) begin
                k_minus_1 <= wdata[3:0];
                alpha <= wdata[15:8];
            end
            if (write_noise_floor) begin
                noise_floor <= wdata[15:0];
            end
            if (write_min_amp) begin
                min_amp <= wdata[15:0];
            end
            if (write_qual_cfg) begin
                qual_amp <= wdata[7:0];
                rise_delay <= wdata[15:8];
                rise_doppler <= wdata[23:16];
            end
            if (write_extract_cfg) begin
                max_extract <= wdata[3:0];
                recovery_budget <= wdata[26:16];
            end
        end
    end

    // counters, a clear wins over a count in the same cycle
    logic [31:0] tiles_received;
    logic [31:0] tiles_done;
    logic [31:0] detections;
    logic [31:0] framing_errors;
    logic [31:0] discards;
    logic [15:0] cycles_last;
    logic [15:0] cycles_max;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tiles_received <= 32'd0;
            tiles_done <= 32'd0;
            detections <= 32'd0;
            framing_errors <= 32'd0;
            discards <= 32'd0;
            cycles_last <= 16'd0;
            cycles_max <= 16'd0;
        end else begin
            if (counter_clear) begin
                tiles_received <= 32'd0;
                tiles_done <= 32'd0;
                detections <= 32'd0;
                framing_errors <= 32'd0;
                discards <= 32'd0;
            end else begin
                tiles_received <= tiles_received + {31'd0, ev_received};
                tiles_done <= tiles_done + {31'd0, ev_tile_done};
                detections <= detections + {31'd0, ev_detection};
                framing_errors <= framing_errors + {31'd0, ev_framing};
                discards <= discards + {31'd0, ev_discard};
            end

            if (tile_cycles_valid) begin
                cycles_last <= tile_cycles;
            end
            if (counter_clear) begin
                cycles_max <= 16'd0;
            end else if (tile_cycles_valid && tile_cycles > cycles_max) begin
                cycles_max <= tile_cycles;
            end
        end
    end

    // read data
    logic [31:0] read_data;

    always_comb begin
        read_data = 32'd0;
        if (hit_template) begin
            read_data[15:0] = tmpl_coef[template_index];
        end else begin
            case (addr)
                ADDR_ID: begin
                    read_data = ID_VALUE;
                end
                ADDR_CTRL: begin
                    read_data[0] = enable;
                end
                ADDR_STATUS: begin
                    read_data[0] = enable;
                    read_data[1] = idle;
                    read_data[2] = receiving;
                    read_data[3] = full_waiting;
                    read_data[4] = processing;
                    read_data[5] = discarding;
                    read_data[15:8] = report_level;
                    read_data[25:16] = tile_number;
                    read_data[26] = number_uncertain;
                end
                ADDR_IRQ_STATUS: begin
                    read_data[3:0] = irq_status;
                end
                ADDR_IRQ_ENABLE: begin
                    read_data[3:0] = irq_enable;
                end
                ADDR_CFAR_CFG: begin
                    read_data[3:0] = k_minus_1;
                    read_data[15:8] = alpha;
                end
                ADDR_NOISE_FLOOR: begin
                    read_data[15:0] = noise_floor;
                end
                ADDR_MIN_AMP: begin
                    read_data[15:0] = min_amp;
                end
                ADDR_QUAL_CFG: begin
                    read_data[7:0] = qual_amp;
                    read_data[15:8] = rise_delay;
                    read_data[23:16] = rise_doppler;
                end
                ADDR_EXTRACT_CFG: begin
                    read_data[3:0] = max_extract;
                    read_data[26:16] = recovery_budget;
                end
                ADDR_TILES_RECEIVED: begin
                    read_data = tiles_received;
                end
                ADDR_TILES_DONE: begin
                    read_data = tiles_done;
                end
                ADDR_DETECTIONS: begin
                    read_data = detections;
                end
                ADDR_FRAMING_ERRORS: begin
                    read_data = framing_errors;
                end
                ADDR_DISCARDS: begin
                    read_data = discards;
                end
                ADDR_TILE_CYCLES: begin
                    read_data = {cycles_max, cycles_last};
                end
                default: begin
                end
            endcase
        end
    end

    // answer, held until the next access
    always_ff @(posedge clk) begin
        if (decoding) begin
            ack_rdata <= read_data;
        end
        if (executing) begin
            ack_error <= refused;
        end
    end

endmodule
