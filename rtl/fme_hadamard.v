// Hadamard cost array

module fme_hadamard #(
    parameter FILTER_WIDTH = 16
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input in_first,
    input in_last,
    input in_half,
    input [3:0] in_row,
    input [8*FILTER_WIDTH-1:0] in_pred,
    input [8*FILTER_WIDTH-1:0] in_src,
    input [17:0] in_mvcost,
    output out_valid,
    output [18:0] out_cost
);

    localparam GROUPS = FILTER_WIDTH / 4;
    localparam HALVES = 16 / FILTER_WIDTH;

    genvar column;
    genvar group;
    genvar half;
    genvar term;

    // Subtract and transform each row
    wire [11*FILTER_WIDTH-1:0] row_transform;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : row_groups
            wire [8:0] difference_0;
            wire [8:0] difference_1;
            wire [8:0] difference_2;
            wire [8:0] difference_3;
            wire [9:0] pair_sum_low;
            wire [9:0] pair_sum_high;
            wire [9:0] pair_difference_low;
            wire [9:0] pair_difference_high;

            assign difference_0 = {1'b0, in_src[32*group +: 8]} - {1'b0, in_pred[32*group +: 8]};
            assign difference_1 = {1'b0, in_src[32*group+8 +: 8]} - {1'b0, in_pred[32*group+8 +: 8]};
            assign difference_2 = {1'b0, in_src[32*group+16 +: 8]} - {1'b0, in_pred[32*group+16 +: 8]};
            assign difference_3 = {1'b0, in_src[32*group+24 +: 8]} - {1'b0, in_pred[32*group+24 +: 8]};

            assign pair_sum_low = {difference_0[8], difference_0} + {difference_1[8], difference_1};
            assign pair_sum_high = {difference_2[8], difference_2} + {difference_3[8], difference_3};
            assign pair_difference_low = {difference_0[8], difference_0} - {difference_1[8], difference_1};
            assign pair_difference_high = {difference_2[8], difference_2} - {difference_3[8], difference_3};

            assign row_transform[44*group +: 11] = {pair_sum_low[9], pair_sum_low} + {pair_sum_high[9], pair_sum_high};
            assign row_transform[44*group+11 +: 11] = {pair_sum_low[9], pair_sum_low} - {pair_sum_high[9], pair_sum_high};
            assign row_transform[44*group+22 +: 11] = {pair_difference_low[9], pair_difference_low} - {pair_difference_high[9], pair_difference_high};
            assign row_transform[44*group+33 +: 11] = {pair_difference_low[9], pair_difference_low} + {pair_difference_high[9], pair_difference_high};
        end
    endgenerate

    // Carry the control along the stages
    reg [11*FILTER_WIDTH-1:0] row_even_1;
    reg [11*FILTER_WIDTH-1:0] row_odd_1;
    reg [FILTER_WIDTH-1:0] column_half_1;
    reg [1:0] phase_1;
    reg half_1;
    reg first_1;
    reg last_1;

    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg first_2;
    reg first_3;
    reg last_2;
    reg last_3;
    reg block_2;
    reg block_3;
    reg cost_valid;
    wire block_end_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            first_2 <= 1'b0;
            first_3 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            block_2 <= 1'b0;
            block_3 <= 1'b0;
            cost_valid <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            first_2 <= valid_1 & first_1;
            first_3 <= first_2;
            last_2 <= valid_1 & last_1;
            last_3 <= last_2;
            block_2 <= block_end_1;
            block_3 <= block_2;
            cost_valid <= last_3;
        end
    end

    assign out_valid = cost_valid;

    // Gate the stage clocks
    wire even_enable;
    wire odd_enable;
    wire even_clk;
    wire odd_clk;
    wire stage_1_clk;
    wire stage_2_clk;
    wire stage_3_clk;
    wire stage_4_clk;
    wire sum_enable;
    wire mvcost_enable;
    wire mvcost_clk;

    fme_clock_gate u_stage_1_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(stage_1_clk)
    );

    // Split the transformed rows by row parity
    // The column stage reads only the odd rows and the kept even rows. Each parity has its own
    // register, so that the column stage's operands change only in the cycles of odd rows.
    assign even_enable = in_valid & ~in_row[0];
    assign odd_enable = in_valid & in_row[0];

    fme_clock_gate u_even_gate (
        .clk(clk),
        .enable(even_enable),
        .test_enable(scan_en),
        .gated_clk(even_clk)
    );

    fme_clock_gate u_odd_gate (
        .clk(clk),
        .enable(odd_enable),
        .test_enable(scan_en),
        .gated_clk(odd_clk)
    );

    fme_clock_gate u_stage_2_gate (
        .clk(clk),
        .enable(block_end_1),
        .test_enable(scan_en),
        .gated_clk(stage_2_clk)
    );

    fme_clock_gate u_stage_3_gate (
        .clk(clk),
        .enable(block_2),
        .test_enable(scan_en),
        .gated_clk(stage_3_clk)
    );

    // Load the sum only when it changes: at a block's end, a slot's first row or its last
    assign sum_enable = valid_3 & (block_3 | first_3 | last_3);

    fme_clock_gate u_stage_4_gate (
        .clk(clk),
        .enable(sum_enable),
        .test_enable(scan_en),
        .gated_clk(stage_4_clk)
    );

    assign mvcost_enable = in_valid & in_last;

    fme_clock_gate u_mvcost_gate (
        .clk(clk),
        .enable(mvcost_enable),
        .test_enable(scan_en),
        .gated_clk(mvcost_clk)
    );

    always @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_even_1 <= {11*FILTER_WIDTH{1'b0}};
        end else begin
            row_even_1 <= row_transform;
        end
    end

    always @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_odd_1 <= {11*FILTER_WIDTH{1'b0}};
            column_half_1 <= {FILTER_WIDTH{1'b0}};
        end else begin
            row_odd_1 <= row_transform;
            column_half_1 <= {FILTER_WIDTH{in_half}};
        end
    end

    always @(posedge stage_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_1 <= 2'd0;
            half_1 <= 1'b0;
            first_1 <= 1'b0;
            last_1 <= 1'b0;
        end else begin
            phase_1 <= in_row[1:0];
            half_1 <= in_half;
            first_1 <= in_first;
            last_1 <= in_last;
        end
    end

    // Hold the vector cost until the last row reaches the accumulator
    reg [17:0] mvcost_held;

    always @(posedge mvcost_clk or negedge rst_n) begin
        if (!rst_n) begin
            mvcost_held <= 18'd0;
        end else begin
            mvcost_held <= in_mvcost;
        end
    end

    assign block_end_1 = valid_1 & (phase_1 == 2'd3);

    // Keep the first rows of each block for all 16 columns
    // Rows 4m and 4m+2 are kept as transformed. Row 4m+1 is combined with row 4m at once and only the
    // magnitudes |e0 + e1| and |e0 - e1| are kept, because the column transform needs nothing else of them.
    wire [11*FILTER_WIDTH-1:0] magnitude_sum;
    wire [11*FILTER_WIDTH-1:0] magnitude_difference;
    wire [175:0] kept_row_all;
    wire [175:0] kept_sum_all;
    wire [175:0] kept_difference_all;
    wire [11*FILTER_WIDTH-1:0] kept_row;
    wire [11*FILTER_WIDTH-1:0] kept_sum;
    wire [11*FILTER_WIDTH-1:0] kept_difference;

    generate
        for (half = 0; half < HALVES; half = half + 1) begin : keep_halves
            localparam [0:0] HALF_INDEX = half;
            wire selected;
            wire row_enable;
            wire magnitude_enable;
            wire row_clk;
            wire magnitude_clk;
            reg [11*FILTER_WIDTH-1:0] row;
            reg [11*FILTER_WIDTH-1:0] sum;
            reg [11*FILTER_WIDTH-1:0] difference;

            assign selected = (HALVES == 1) | (half_1 == HALF_INDEX);
            assign row_enable = valid_1 & selected & ~phase_1[0];
            assign magnitude_enable = valid_1 & selected & (phase_1 == 2'd1);

            fme_clock_gate u_row_gate (
                .clk(clk),
                .enable(row_enable),
                .test_enable(scan_en),
                .gated_clk(row_clk)
            );

            fme_clock_gate u_magnitude_gate (
                .clk(clk),
                .enable(magnitude_enable),
                .test_enable(scan_en),
                .gated_clk(magnitude_clk)
            );

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    row <= {11*FILTER_WIDTH{1'b0}};
                end else begin
                    row <= row_even_1;
                end
            end

            always @(posedge magnitude_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= {11*FILTER_WIDTH{1'b0}};
                    difference <= {11*FILTER_WIDTH{1'b0}};
                end else begin
                    sum <= magnitude_sum;
                    difference <= magnitude_difference;
                end
            end

            assign kept_row_all[11*FILTER_WIDTH*half +: 11*FILTER_WIDTH] = row;
            assign kept_sum_all[11*FILTER_WIDTH*half +: 11*FILTER_WIDTH] = sum;
            assign kept_difference_all[11*FILTER_WIDTH*half +: 11*FILTER_WIDTH] = difference;
        end

        // Select the kept columns of the last odd row's half
        // That half equals half_1 in every cycle whose column results are stored. Each column has
        // its own copy of the select, so that it arrives with the kept values.
        if (HALVES == 1) begin : kept_whole
            assign kept_row = kept_row_all;
            assign kept_sum = kept_sum_all;
            assign kept_difference = kept_difference_all;
        end else begin : kept_split
            for (column = 0; column < FILTER_WIDTH; column = column + 1) begin : column_selects
                assign kept_row[11*column +: 11] = column_half_1[column] ? kept_row_all[88+11*column +: 11] : kept_row_all[11*column +: 11];
                assign kept_sum[11*column +: 11] = column_half_1[column] ? kept_sum_all[88+11*column +: 11] : kept_sum_all[11*column +: 11];
                assign kept_difference[11*column +: 11] = column_half_1[column] ? kept_difference_all[88+11*column +: 11] : kept_difference_all[11*column +: 11];
            end
        end
    endgenerate

    // Transform the columns and take the larger of each pair
    // The column transform of a pair gives |a + b| + |a - b| = 2 max(|a|, |b|), so each column of a block
    // adds max(|e0 + e1|, |e2 + e3|) + max(|e0 - e1|, |e2 - e3|) and the total is doubled in stage 4.
    wire [22*FILTER_WIDTH-1:0] column_maximum;

    generate
        for (column = 0; column < FILTER_WIDTH; column = column + 1) begin : column_pairs
            wire [10:0] kept_value;
            wire [10:0] new_value;
            wire [11:0] pair_sum;
            wire [11:0] pair_difference;
            wire sum_sign;
            wire difference_sign;
            wire [10:0] sum_folded;
            wire [10:0] difference_folded;
            wire [11:0] sum_compare;
            wire [11:0] difference_compare;
            wire [10:0] kept_sum_value;
            wire [10:0] kept_difference_value;

            assign kept_value = kept_row[11*column +: 11];
            assign new_value = row_odd_1[11*column +: 11];
            assign pair_sum = {kept_value[10], kept_value} + {new_value[10], new_value};
            assign pair_difference = {kept_value[10], kept_value} - {new_value[10], new_value};

            // Fold to ones' complement so that the compare runs beside the increment
            assign sum_sign = pair_sum[11];
            assign difference_sign = pair_difference[11];
            assign sum_folded = pair_sum[10:0] ^ {11{sum_sign}};
            assign difference_folded = pair_difference[10:0] ^ {11{difference_sign}};
            assign magnitude_sum[11*column +: 11] = sum_folded + {10'd0, sum_sign};
            assign magnitude_difference[11*column +: 11] = difference_folded + {10'd0, difference_sign};

            // Keep the stored magnitude when it is not less than the new one
            assign kept_sum_value = kept_sum[11*column +: 11];
            assign kept_difference_value = kept_difference[11*column +: 11];
            assign sum_compare = {1'b0, kept_sum_value} + {1'b0, ~sum_folded} + {11'd0, ~sum_sign};
            assign difference_compare = {1'b0, kept_difference_value} + {1'b0, ~difference_folded} + {11'd0, ~difference_sign};
            assign column_maximum[22*column +: 11] = sum_compare[11] ? kept_sum_value : magnitude_sum[11*column +: 11];
            assign column_maximum[22*column+11 +: 11] = difference_compare[11] ? kept_difference_value : magnitude_difference[11*column +: 11];
        end
    endgenerate

    reg [22*FILTER_WIDTH-1:0] maximum_2;

    always @(posedge stage_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            maximum_2 <= {22*FILTER_WIDTH{1'b0}};
        end else begin
            maximum_2 <= column_maximum;
        end
    end

    // Add up half the SATD of each block
    wire [14*GROUPS-1:0] block_sum;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : block_sums
            wire [13:0] maximum [0:7];

            for (term = 0; term < 8; term = term + 1) begin : terms
                assign maximum[term] = {3'd0, maximum_2[88*group+11*term +: 11]};
            end

            assign block_sum[14*group +: 14] = maximum[0] + maximum[1] + maximum[2] + maximum[3]
                                             + maximum[4] + maximum[5] + maximum[6] + maximum[7];
        end
    endgenerate

    reg [14*GROUPS-1:0] block_sum_3;

    always @(posedge stage_3_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_sum_3 <= {14*GROUPS{1'b0}};
        end else begin
            block_sum_3 <= block_sum;
        end
    end

    // Accumulate the SATD and add the vector cost once
    wire [18:0] accumulated;
    wire [18:0] contribution;
    wire [18:0] block_part;
    wire [18:0] vector_cost;
    reg [18:0] satd;

    generate
        if (GROUPS == 4) begin : four_blocks
            assign contribution = {4'd0, block_sum_3[13:0], 1'b0} + {4'd0, block_sum_3[27:14], 1'b0}
                                + {4'd0, block_sum_3[41:28], 1'b0} + {4'd0, block_sum_3[55:42], 1'b0};
        end else begin : two_blocks
            assign contribution = {4'd0, block_sum_3[13:0], 1'b0} + {4'd0, block_sum_3[27:14], 1'b0};
        end
    endgenerate

    assign accumulated = first_3 ? 19'd0 : satd;
    assign block_part = block_3 ? contribution : 19'd0;
    assign vector_cost = last_3 ? {1'b0, mvcost_held} : 19'd0;

    always @(posedge stage_4_clk or negedge rst_n) begin
        if (!rst_n) begin
            satd <= 19'd0;
        end else begin
            satd <= accumulated + block_part + vector_cost;
        end
    end

    assign out_cost = satd;

endmodule
