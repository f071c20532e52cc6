// Bicubic interpolator

module fme_interp #(
    parameter FILTER_WIDTH = 16
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input in_shift,
    input [FILTER_WIDTH+2:0] in_half,
    input [1:0] in_fx,
    input [1:0] in_fy,
    input in_rnd,
    input [151:0] in_row,
    output out_valid,
    output [8*FILTER_WIDTH-1:0] out_row
);

    localparam COLUMNS = FILTER_WIDTH + 3;

    genvar column;

    // Delay the valid
    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    assign out_valid = valid_4;

    // Gate the stage clocks
    wire shift_enable;
    wire line_clk;
    wire stage_1_clk;
    wire stage_2_clk;
    wire stage_3_clk;
    wire stage_4_clk;

    assign shift_enable = in_valid & in_shift;

    fme_clock_gate u_line_gate (
        .clk(clk),
        .enable(shift_enable),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    fme_clock_gate u_stage_1_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(stage_1_clk)
    );

    fme_clock_gate u_stage_2_gate (
        .clk(clk),
        .enable(valid_1),
        .test_enable(scan_en),
        .gated_clk(stage_2_clk)
    );

    fme_clock_gate u_stage_3_gate (
        .clk(clk),
        .enable(valid_2),
        .test_enable(scan_en),
        .gated_clk(stage_3_clk)
    );

    fme_clock_gate u_stage_4_gate (
        .clk(clk),
        .enable(valid_3),
        .test_enable(scan_en),
        .gated_clk(stage_4_clk)
    );

    // Shift the line buffer, newest row in line_0
    reg [151:0] line_0;
    reg [151:0] line_1;
    reg [151:0] line_2;

    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_0 <= 152'd0;
            line_1 <= 152'd0;
            line_2 <= 152'd0;
        end else begin
            line_0 <= in_row;
            line_1 <= line_0;
            line_2 <= line_1;
        end
    end

    // Select the columns of this half
    wire [8*COLUMNS-1:0] tap_0;
    wire [8*COLUMNS-1:0] tap_1;
    wire [8*COLUMNS-1:0] tap_2;
    wire [8*COLUMNS-1:0] tap_3;

    generate
        if (FILTER_WIDTH == 8) begin : half_columns
            // Each column has a select of its own
            for (column = 0; column < COLUMNS; column = column + 1) begin : column_selects
                assign tap_0[8*column +: 8] = in_half[column] ? line_2[64+8*column +: 8] : line_2[8*column +: 8];
                assign tap_1[8*column +: 8] = in_half[column] ? line_1[64+8*column +: 8] : line_1[8*column +: 8];
                assign tap_2[8*column +: 8] = in_half[column] ? line_0[64+8*column +: 8] : line_0[8*column +: 8];
                assign tap_3[8*column +: 8] = in_half[column] ? in_row[64+8*column +: 8] : in_row[8*column +: 8];
            end
        end else begin : full_columns
            assign tap_0 = line_2;
            assign tap_1 = line_1;
            assign tap_2 = line_0;
            assign tap_3 = in_row;
        end
    endgenerate

    // Decode the vertical fraction
    wire vertical_mirror;
    wire vertical_odd;
    wire vertical_half;

    assign vertical_mirror = (in_fy == 2'd3);
    assign vertical_odd = in_fy[0];
    assign vertical_half = (in_fy == 2'd2);

    // Weight the vertical taps
    wire [15*COLUMNS-1:0] vertical_main;
    wire [14*COLUMNS-1:0] vertical_side;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : vertical_taps
            wire [7:0] sample_0;
            wire [7:0] sample_1;
            wire [7:0] sample_2;
            wire [7:0] sample_3;
            wire [14:0] main;
            wire [14:0] main_outer;
            wire [13:0] side;
            wire [13:0] side_outer;
            wire [14:0] main_coarse;
            wire [14:0] main_16;
            wire [14:0] main_4;
            wire [14:0] main_outer_weighted;
            wire [13:0] side_coarse;
            wire [13:0] side_fine;
            wire [13:0] side_outer_weighted;
            wire [13:0] side_outer_odd;

            assign sample_0 = tap_0[8*column +: 8];
            assign sample_1 = tap_1[8*column +: 8];
            assign sample_2 = tap_2[8*column +: 8];
            assign sample_3 = tap_3[8*column +: 8];

            // Mirror the taps for fraction 3
            assign main = {7'd0, vertical_mirror ? sample_2 : sample_1};
            assign main_outer = {7'd0, vertical_mirror ? sample_3 : sample_0};
            assign side = {6'd0, vertical_mirror ? sample_1 : sample_2};
            assign side_outer = {6'd0, vertical_mirror ? sample_0 : sample_3};

            // Weight the main pair by 53 and -4, or by 9 and -1
            assign main_coarse = vertical_odd ? (main << 5) : (vertical_half ? (main << 3) : 15'd0);
            assign main_16 = vertical_odd ? (main << 4) : 15'd0;
            assign main_4 = vertical_odd ? (main << 2) : 15'd0;
            assign main_outer_weighted = vertical_odd ? (main_outer << 2) : (vertical_half ? main_outer : 15'd0);
            assign vertical_main[15*column +: 15] = main + main_coarse + main_16 + main_4 - main_outer_weighted;

            // Weight the side pair by 18 and -3, or by 9 and -1
            assign side_coarse = vertical_odd ? (side << 4) : (vertical_half ? (side << 3) : 14'd0);
            assign side_fine = vertical_odd ? (side << 1) : (vertical_half ? side : 14'd0);
            assign side_outer_weighted = vertical_odd ? (side_outer << 1) : (vertical_half ? side_outer : 14'd0);
            assign side_outer_odd = vertical_odd ? side_outer : 14'd0;
            assign vertical_side[14*column +: 14] = side_coarse + side_fine - side_outer_weighted - side_outer_odd;
        end
    endgenerate

    reg [15*COLUMNS-1:0] main_1;
    reg [14*COLUMNS-1:0] side_1;
    reg [1:0] fx_1;
    reg [1:0] fy_1;
    reg rnd_1;

    always @(posedge stage_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            main_1 <= {15*COLUMNS{1'b0}};
            side_1 <= {14*COLUMNS{1'b0}};
            fx_1 <= 2'd0;
            fy_1 <= 2'd0;
            rnd_1 <= 1'b0;
        end else begin
            main_1 <= vertical_main;
            side_1 <= vertical_side;
            fx_1 <= in_fx;
            fy_1 <= in_fy;
            rnd_1 <= in_rnd;
        end
    end

    // Choose the vertical shift and rounding
    reg [2:0] vertical_shift;
    wire [5:0] vertical_round;

    always @(*) begin
        if (fy_1 == 2'd0) begin
            vertical_shift = 3'd0;
        end else if (fx_1 == 2'd0) begin
            vertical_shift = (fy_1 == 2'd2) ? 3'd4 : 3'd6;
        end else if (fx_1 == 2'd2 && fy_1 == 2'd2) begin
            vertical_shift = 3'd1;
        end else if (fx_1[0] && fy_1[0]) begin
            vertical_shift = 3'd5;
        end else begin
            vertical_shift = 3'd3;
        end
    end

    assign vertical_round = (vertical_shift == 3'd0) ? 6'd0 : (6'd1 << (vertical_shift - 3'd1)) - 6'd1 + {5'd0, rnd_1};

    // Sum, shift and clip each column
    wire [13*COLUMNS-1:0] vertical_intermediate;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : vertical_sums
            wire [14:0] main_part;
            wire [13:0] side_part;
            wire [15:0] sum;
            reg [15:0] shifted;
            wire [7:0] clipped;

            assign main_part = main_1[15*column +: 15];
            assign side_part = side_1[14*column +: 14];
            assign sum = {main_part[14], main_part} + {{2{side_part[13]}}, side_part} + {10'd0, vertical_round};

            always @(*) begin
                case (vertical_shift)
                    3'd1: shifted = {{1{sum[15]}}, sum[15:1]};
                    3'd3: shifted = {{3{sum[15]}}, sum[15:3]};
                    3'd4: shifted = {{4{sum[15]}}, sum[15:4]};
                    3'd5: shifted = {{5{sum[15]}}, sum[15:5]};
                    3'd6: shifted = {{6{sum[15]}}, sum[15:6]};
                    default: shifted = sum;
                endcase
            end

            assign clipped = shifted[15] ? 8'd0 : ((shifted[14:8] != 7'd0) ? 8'd255 : shifted[7:0]);

            // Keep T unclipped for the horizontal pass, clip the 1-D vertical result
            assign vertical_intermediate[13*column +: 13] = (fx_1 == 2'd0) ? {5'd0, clipped} : shifted[12:0];
        end
    endgenerate

    reg [13*COLUMNS-1:0] intermediate_2;
    reg [1:0] fx_2;
    reg [1:0] fy_2;
    reg rnd_2;

    always @(posedge stage_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            intermediate_2 <= {13*COLUMNS{1'b0}};
            fx_2 <= 2'd0;
            fy_2 <= 2'd0;
            rnd_2 <= 1'b0;
        end else begin
            intermediate_2 <= vertical_intermediate;
            fx_2 <= fx_1;
            fy_2 <= fy_1;
            rnd_2 <= rnd_1;
        end
    end

    // Decode the horizontal fraction
    wire horizontal_mirror;
    wire horizontal_odd;
    wire horizontal_half;

    assign horizontal_mirror = (fx_2 == 2'd3);
    assign horizontal_odd = fx_2[0];
    assign horizontal_half = (fx_2 == 2'd2);

    // Weight the horizontal taps
    // The weighted pairs are kept to 16 bits. With T limited by the fractions that produce it,
    // every reachable pair lies within -5,688 to +30,678, so the wrap-around arithmetic is exact.
    wire [16*FILTER_WIDTH-1:0] horizontal_main;
    wire [16*FILTER_WIDTH-1:0] horizontal_side;

    generate
        for (column = 0; column < FILTER_WIDTH; column = column + 1) begin : horizontal_taps
            wire [12:0] value_tap_0;
            wire [12:0] value_tap_1;
            wire [12:0] value_tap_2;
            wire [12:0] value_tap_3;
            wire [12:0] main_narrow;
            wire [12:0] main_outer_narrow;
            wire [12:0] side_narrow;
            wire [12:0] side_outer_narrow;
            wire [15:0] main;
            wire [15:0] main_outer;
            wire [15:0] side;
            wire [15:0] side_outer;
            wire [15:0] main_coarse;
            wire [15:0] main_16;
            wire [15:0] main_4;
            wire [15:0] main_outer_weighted;
            wire [15:0] side_coarse;
            wire [15:0] side_fine;
            wire [15:0] side_outer_weighted;
            wire [15:0] side_outer_odd;

            assign value_tap_0 = intermediate_2[13*column +: 13];
            assign value_tap_1 = intermediate_2[13*(column+1) +: 13];
            assign value_tap_2 = intermediate_2[13*(column+2) +: 13];
            assign value_tap_3 = intermediate_2[13*(column+3) +: 13];

            // Mirror the taps for fraction 3
            assign main_narrow = horizontal_mirror ? value_tap_2 : value_tap_1;
            assign main_outer_narrow = horizontal_mirror ? value_tap_3 : value_tap_0;
            assign side_narrow = horizontal_mirror ? value_tap_1 : value_tap_2;
            assign side_outer_narrow = horizontal_mirror ? value_tap_0 : value_tap_3;

            assign main = {{3{main_narrow[12]}}, main_narrow};
            assign main_outer = {{3{main_outer_narrow[12]}}, main_outer_narrow};
            assign side = {{3{side_narrow[12]}}, side_narrow};
            assign side_outer = {{3{side_outer_narrow[12]}}, side_outer_narrow};

            // Weight the main pair by 53 and -4, or by 9 and -1
            assign main_coarse = horizontal_odd ? (main << 5) : (horizontal_half ? (main << 3) : 16'd0);
            assign main_16 = horizontal_odd ? (main << 4) : 16'd0;
            assign main_4 = horizontal_odd ? (main << 2) : 16'd0;
            assign main_outer_weighted = horizontal_odd ? (main_outer << 2) : (horizontal_half ? main_outer : 16'd0);
            assign horizontal_main[16*column +: 16] = main + main_coarse + main_16 + main_4 - main_outer_weighted;

            // Weight the side pair by 18 and -3, or by 9 and -1
            assign side_coarse = horizontal_odd ? (side << 4) : (horizontal_half ? (side << 3) : 16'd0);
            assign side_fine = horizontal_odd ? (side << 1) : (horizontal_half ? side : 16'd0);
            assign side_outer_weighted = horizontal_odd ? (side_outer << 1) : (horizontal_half ? side_outer : 16'd0);
            assign side_outer_odd = horizontal_odd ? side_outer : 16'd0;
            assign horizontal_side[16*column +: 16] = side_coarse + side_fine - side_outer_weighted - side_outer_odd;
        end
    endgenerate

    reg [16*FILTER_WIDTH-1:0] main_3;
    reg [16*FILTER_WIDTH-1:0] side_3;
    reg [1:0] fx_3;
    reg [1:0] fy_3;
    reg rnd_3;

    always @(posedge stage_3_clk or negedge rst_n) begin
        if (!rst_n) begin
            main_3 <= {16*FILTER_WIDTH{1'b0}};
            side_3 <= {16*FILTER_WIDTH{1'b0}};
            fx_3 <= 2'd0;
            fy_3 <= 2'd0;
            rnd_3 <= 1'b0;
        end else begin
            main_3 <= horizontal_main;
            side_3 <= horizontal_side;
            fx_3 <= fx_2;
            fy_3 <= fy_2;
            rnd_3 <= rnd_2;
        end
    end

    // Choose the horizontal shift and rounding
    reg [2:0] horizontal_shift;
    wire [6:0] horizontal_round;

    always @(*) begin
        if (fx_3 == 2'd0) begin
            horizontal_shift = 3'd0;
        end else if (fy_3 != 2'd0) begin
            horizontal_shift = 3'd7;
        end else if (fx_3 == 2'd2) begin
            horizontal_shift = 3'd4;
        end else begin
            horizontal_shift = 3'd6;
        end
    end

    assign horizontal_round = (horizontal_shift == 3'd0) ? 7'd0 : (7'd1 << (horizontal_shift - 3'd1)) - {6'd0, rnd_3};

    // Sum, shift and clip each sample
    wire [8*FILTER_WIDTH-1:0] horizontal_sample;

    generate
        for (column = 0; column < FILTER_WIDTH; column = column + 1) begin : horizontal_sums
            wire [15:0] main_part;
            wire [15:0] side_part;
            wire [16:0] sum;
            reg [16:0] shifted;

            assign main_part = main_3[16*column +: 16];
            assign side_part = side_3[16*column +: 16];
            assign sum = {main_part[15], main_part} + {side_part[15], side_part} + {10'd0, horizontal_round};

            always @(*) begin
                case (horizontal_shift)
                    3'd4: shifted = {{4{sum[16]}}, sum[16:4]};
                    3'd6: shifted = {{6{sum[16]}}, sum[16:6]};
                    3'd7: shifted = {{7{sum[16]}}, sum[16:7]};
                    default: shifted = sum;
                endcase
            end

            assign horizontal_sample[8*column +: 8] = shifted[16] ? 8'd0 : ((shifted[15:8] != 8'd0) ? 8'd255 : shifted[7:0]);
        end
    endgenerate

    reg [8*FILTER_WIDTH-1:0] sample_4;

    always @(posedge stage_4_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_4 <= {8*FILTER_WIDTH{1'b0}};
        end else begin
            sample_4 <= horizontal_sample;
        end
    end

    assign out_row = sample_4;

endmodule
