module os_sorter #(
    parameter int SIDE_WIDTH = 92
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  in_valid,
    input  logic [15:0][15:0]     in_cells,
    input  logic [SIDE_WIDTH-1:0] in_side,

    output logic                  out_valid,
    output logic [15:0][15:0]     out_sorted,
    output logic [SIDE_WIDTH-1:0] out_side
);

    localparam int LAYERS = 10;
    localparam int STAGES = LAYERS / 2;

    logic [LAYERS-1:0][15:0][15:0]     layer_out;
    logic [STAGES-1:0]                 stage_valid;
    logic [STAGES-1:0][15:0][15:0]     stage_cells;
    logic [STAGES-1:0][SIDE_WIDTH-1:0] stage_side;

    // merges of size 1, 2, 4 and 8, each a layer per compare distance
    for (genvar level = 0; level < 4; level++) begin : g_merge
        for (genvar step = 0; step <= level; step++) begin : g_layer
            localparam int LAYER = level * (level + 1) / 2 + step;
            localparam int P = 1 << level;
            localparam int K = P >> step;

            logic [15:0][15:0] cells;
            logic [15:0][15:0] result;

            if (LAYER == 0) begin : g_input
                assign cells = in_cells;
            end else if (LAYER % 2 == 0) begin : g_registered
                assign cells = stage_cells[LAYER / 2 - 1];
            end else begin : g_chained
                assign cells = layer_out[LAYER - 1];
            end

            always_comb begin
                result = cells;
                for (int j = K % P; j < 16 - K; j += 2 * K) begin
                    for (int i = 0; i < K; i++) begin
                        if ((i + j) / (2 * P) == (i + j + K) / (2 * P) && cells[i + j] > cells[i + j + K]) begin
                            result[i + j] = cells[i + j + K];
                            result[i + j + K] = cells[i + j];
                        end
                    end
                end
            end

            assign layer_out[LAYER] = result;
        end
    end

    // valid bits on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], in_valid};
        end
    end

    // the last stage loads no register of this unit, so its valid bit is left out of the enable
    logic clock_enable;
    logic gated_clk;

    assign clock_enable = in_valid | (|stage_valid[STAGES-2:0]);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // pipeline registers, one after every two layers
    always_ff @(posedge gated_clk) begin
        stage_side[0] <= in_side;
        for (int stage = 0; stage < STAGES; stage++) begin
            stage_cells[stage] <= layer_out[2 * stage + 1];
        end
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_side[stage] <= stage_side[stage - 1];
        end
    end

    assign out_valid = stage_valid[STAGES-1];
    assign out_sorted = stage_cells[STAGES-1];
    assign out_side = stage_side[STAGES-1];

endmodule
