// Reference row rotator

module fme_rotator (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input in_new,
    input [1:0] in_first_bank,
    input [2:0] in_offset,
    input [255:0] in_data,
    output out_valid,
    output [151:0] out_row
);

    // Keep only samples 0 to 25 of the rotated groups, because the offset is at most 7
    localparam KEPT = 26;

    genvar index;

    // Delay the valid and the new-row flag
    reg valid_1;
    reg valid_2;
    reg new_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            new_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            new_1 <= in_valid & in_new;
        end
    end

    assign out_valid = valid_2;

    // Gate the stage clocks
    // A row held for a second cycle is already in both stages, so they load only with a new row.
    wire stage_1_enable;
    wire stage_1_clk;
    wire stage_2_clk;

    assign stage_1_enable = in_valid & in_new;

    fme_clock_gate u_stage_1_gate (
        .clk(clk),
        .enable(stage_1_enable),
        .test_enable(scan_en),
        .gated_clk(stage_1_clk)
    );

    fme_clock_gate u_stage_2_gate (
        .clk(clk),
        .enable(new_1),
        .test_enable(scan_en),
        .gated_clk(stage_2_clk)
    );

    // Rotate the banks into group order
    wire [255:0] ordered;

    generate
        for (index = 0; index < 4; index = index + 1) begin : groups
            wire [1:0] bank;

            assign bank = in_first_bank + index;
            assign ordered[64*index +: 64] = in_data[64*bank +: 64];
        end
    endgenerate

    reg [8*KEPT-1:0] ordered_1;
    reg [2:0] offset_1;

    always @(posedge stage_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            ordered_1 <= {8*KEPT{1'b0}};
            offset_1 <= 3'd0;
        end else begin
            ordered_1 <= ordered[8*KEPT-1:0];
            offset_1 <= in_offset;
        end
    end

    // Align the first footprint sample
    wire [151:0] aligned;

    generate
        for (index = 0; index < 19; index = index + 1) begin : samples
            wire [63:0] window;

            assign window = ordered_1[8*index +: 64];
            assign aligned[8*index +: 8] = window[8*offset_1 +: 8];
        end
    endgenerate

    reg [151:0] row_2;

    always @(posedge stage_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_2 <= 152'd0;
        end else begin
            row_2 <= aligned;
        end
    end

    assign out_row = row_2;

endmodule
