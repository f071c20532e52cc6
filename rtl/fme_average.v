// Averager and array input select

module fme_average #(
    parameter FILTER_WIDTH = 16
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input in_sel_avg,
    input [8*FILTER_WIDTH-1:0] in_fwd,
    input [8*FILTER_WIDTH-1:0] in_bwd,
    output out_valid,
    output [8*FILTER_WIDTH-1:0] out_pred_0,
    output [8*FILTER_WIDTH-1:0] out_pred_1
);

    genvar sample;

    // Delay the valid
    reg valid_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
        end
    end

    assign out_valid = valid_1;

    // Gate the stage clock
    wire stage_1_clk;

    fme_clock_gate u_stage_1_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(stage_1_clk)
    );

    // Average every sample and select the input of array 0
    wire [8*FILTER_WIDTH-1:0] selected;

    generate
        for (sample = 0; sample < FILTER_WIDTH; sample = sample + 1) begin : samples
            wire [8:0] sum;

            assign sum = {1'b0, in_fwd[8*sample +: 8]} + {1'b0, in_bwd[8*sample +: 8]} + 9'd1;
            assign selected[8*sample +: 8] = in_sel_avg ? sum[8:1] : in_fwd[8*sample +: 8];
        end
    endgenerate

    reg [8*FILTER_WIDTH-1:0] pred_0;
    reg [8*FILTER_WIDTH-1:0] pred_1;

    always @(posedge stage_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            pred_0 <= {8*FILTER_WIDTH{1'b0}};
            pred_1 <= {8*FILTER_WIDTH{1'b0}};
        end else begin
            pred_0 <= selected;
            pred_1 <= in_bwd;
        end
    end

    assign out_pred_0 = pred_0;
    assign out_pred_1 = pred_1;

endmodule
