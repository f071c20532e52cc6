// Interpolator unit testbench

module fme_interp_tb;

    parameter FILTER_WIDTH = 16;
    parameter SLOTS = 600;
    parameter SEED = 1;

    localparam WIDTH = FILTER_WIDTH;
    localparam HALVES = 16 / FILTER_WIDTH;
    localparam LATENCY = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_shift = 1'b0;
    logic in_half = 1'b0;
    logic [1:0] in_fx = 2'd0;
    logic [1:0] in_fy = 2'd0;
    logic in_rnd = 1'b0;
    logic [151:0] in_row = 152'd0;
    logic out_valid;
    logic [8*WIDTH-1:0] out_row;

    fme_interp #(.FILTER_WIDTH(FILTER_WIDTH)) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_shift(in_shift),
        .in_half({(FILTER_WIDTH+3){in_half}}),
        .in_fx(in_fx),
        .in_fy(in_fy),
        .in_rnd(in_rnd),
        .in_row(in_row),
        .out_valid(out_valid),
        .out_row(out_row)
    );

    always #5 clk = ~clk;

    // Count rising edges
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    // Footprint of the candidate, rows iy-1..iy+17 and columns ix-1..ix+17
    int footprint [0:18][0:18];

    typedef struct {
        bit check;
        int cycle;
        int slot;
        int row;
        int half;
        int fx;
        int fy;
        int rnd;
        logic [8*WIDTH-1:0] samples;
    } expect_t;

    expect_t expected [$];

    int passed = 0;
    int failed = 0;
    int clipped_low = 0;
    int clipped_high = 0;
    int seed = SEED;

    function automatic int coefficient(int fraction, int k);
        int taps [1:3][0:3] = '{'{-4, 53, 18, -3}, '{-1, 9, 9, -1}, '{-3, 18, 53, -4}};
        return taps[fraction][k];
    endfunction

    function automatic int clip(int value);
        if (value < 0) return 0;
        if (value > 255) return 255;
        return value;
    endfunction

    // p(x, y) with x and y counted from the candidate's integer position
    function automatic int sample_at(int x, int y);
        return footprint[y + 1][x + 1];
    endfunction

    // Predict sample (i, j) of the MB as the specification states it
    function automatic int predict(int fx, int fy, int rnd, int i, int j);
        int sum;
        int shift;
        int vertical;
        int intermediate [0:3];
        if (fx == 0 && fy == 0) begin
            return sample_at(i, j);
        end
        if (fx == 0) begin
            shift = (fy == 2) ? 4 : 6;
            sum = 0;
            for (int k = 0; k < 4; k++) sum += coefficient(fy, k) * sample_at(i, j - 1 + k);
            return clip((sum + (1 << (shift - 1)) - 1 + rnd) >>> shift);
        end
        if (fy == 0) begin
            shift = (fx == 2) ? 4 : 6;
            sum = 0;
            for (int k = 0; k < 4; k++) sum += coefficient(fx, k) * sample_at(i - 1 + k, j);
            return clip((sum + (1 << (shift - 1)) - rnd) >>> shift);
        end
        if (fx == 2 && fy == 2) vertical = 1;
        else if ((fx % 2) == 1 && (fy % 2) == 1) vertical = 5;
        else vertical = 3;
        for (int x = 0; x < 4; x++) begin
            sum = 0;
            for (int k = 0; k < 4; k++) sum += coefficient(fy, k) * sample_at(i - 1 + x, j - 1 + k);
            intermediate[x] = (sum + (1 << (vertical - 1)) - 1 + rnd) >>> vertical;
        end
        sum = 0;
        for (int k = 0; k < 4; k++) sum += coefficient(fx, k) * intermediate[k];
        return clip((sum + 64 - rnd) >>> 7);
    endfunction

    // Fill the footprint in one of several textures
    function automatic void make_footprint(int texture);
        bit row_type [0:18];
        bit column_type [0:18];
        int base;
        for (int r = 0; r < 19; r++) row_type[r] = 1'($urandom_range(0, 1));
        for (int c = 0; c < 19; c++) column_type[c] = 1'($urandom_range(0, 1));
        base = $urandom_range(0, 255);
        for (int r = 0; r < 19; r++) begin
            for (int c = 0; c < 19; c++) begin
                case (texture)
                    0: footprint[r][c] = $urandom_range(0, 255);
                    1: footprint[r][c] = (row_type[r] ^ column_type[c]) ? 255 : 0;
                    2: footprint[r][c] = ($urandom_range(0, 1) == 1) ? 255 : 0;
                    3: footprint[r][c] = clip(base + $urandom_range(0, 16) - 8);
                    4: footprint[r][c] = 255;
                    default: footprint[r][c] = 0;
                endcase
            end
        end
    endfunction

    function automatic logic [151:0] row_word(int r);
        logic [151:0] word;
        for (int c = 0; c < 19; c++) word[8*c +: 8] = footprint[r][c][7:0];
        return word;
    endfunction

    // Check each output against the queue
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            expect_t entry;
            if (expected.size() == 0) begin
                $display("FAIL cycle %0d: out_valid with nothing expected", cycle);
                failed++;
            end else begin
                entry = expected.pop_front();
                if (cycle != entry.cycle + LATENCY) begin
                    $display("FAIL cycle %0d: output of the input from cycle %0d came after %0d cycles", cycle, entry.cycle, cycle - entry.cycle);
                    failed++;
                end else if (entry.check) begin
                    if (out_row === entry.samples) begin
                        passed++;
                    end else begin
                        failed++;
                        if (failed <= 10) begin
                            $display("FAIL slot %0d row %0d half %0d fx %0d fy %0d rnd %0d", entry.slot, entry.row, entry.half, entry.fx, entry.fy, entry.rnd);
                            for (int i = 0; i < WIDTH; i++) begin
                                if (out_row[8*i +: 8] !== entry.samples[8*i +: 8]) begin
                                    $display("  sample %0d: got %0d, expected %0d", i, out_row[8*i +: 8], entry.samples[8*i +: 8]);
                                end
                            end
                        end
                    end
                end
            end
        end else if (rst_n && expected.size() > 0 && cycle > expected[0].cycle + LATENCY) begin
            $display("FAIL cycle %0d: output of the input from cycle %0d is missing", cycle, expected[0].cycle);
            failed++;
            void'(expected.pop_front());
        end
    end

    // Drive one input cycle and queue what it must produce
    task automatic drive(int slot, int row, int half, int fx, int fy, int rnd);
        expect_t entry;
        int value;
        in_valid = 1'b1;
        in_half = half[0];
        in_shift = (half == HALVES - 1);
        in_fx = fx[1:0];
        in_fy = fy[1:0];
        in_rnd = rnd[0];
        in_row = row_word(row);
        entry.check = (row >= 3);
        entry.cycle = cycle;
        entry.slot = slot;
        entry.row = row - 3;
        entry.half = half;
        entry.fx = fx;
        entry.fy = fy;
        entry.rnd = rnd;
        entry.samples = '0;
        if (row >= 3) begin
            for (int i = 0; i < WIDTH; i++) begin
                value = predict(fx, fy, rnd, 8 * half + i, row - 3);
                if (value == 0) clipped_low++;
                if (value == 255) clipped_high++;
                entry.samples[8*i +: 8] = value[7:0];
            end
        end
        expected.push_back(entry);
        @(negedge clk);
    endtask

    // Idle cycle with noise on every input but valid
    task automatic idle();
        in_valid = 1'b0;
        in_shift = 1'($urandom_range(0, 1));
        in_half = 1'($urandom_range(0, 1));
        in_fx = 2'($urandom_range(0, 3));
        in_fy = 2'($urandom_range(0, 3));
        in_rnd = 1'($urandom_range(0, 1));
        for (int c = 0; c < 19; c++) in_row[8*c +: 8] = 8'($urandom_range(0, 255));
        @(negedge clk);
    endtask

    initial begin
        int fx;
        int fy;
        int rnd;
        int texture;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("fme_interp_tb: FILTER_WIDTH %0d, %0d slots, seed %0d", WIDTH, SLOTS, seed);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        for (int slot = 0; slot < SLOTS; slot++) begin
            // Sweep every fraction pair early, then pick at random
            if (slot < 32) begin
                fx = slot % 4;
                fy = (slot / 4) % 4;
                rnd = slot / 16;
            end else begin
                fx = $urandom_range(0, 3);
                fy = $urandom_range(0, 3);
                rnd = $urandom_range(0, 1);
            end
            texture = (slot < 32) ? (slot % 2) : $urandom_range(0, 5);
            make_footprint(texture);
            for (int row = 0; row < 19; row++) begin
                for (int half = 0; half < HALVES; half++) begin
                    if ($urandom_range(0, 7) == 0) begin
                        repeat ($urandom_range(1, 3)) idle();
                    end
                    drive(slot, row, half, fx, fy, rnd);
                end
            end
            if ($urandom_range(0, 3) == 0) begin
                repeat ($urandom_range(1, 6)) idle();
            end
            if ((slot + 1) % 100 == 0) begin
                $display("slot %0d: %0d rows passed, %0d failed", slot + 1, passed, failed);
            end
        end
        repeat (LATENCY + 2) idle();
        if (expected.size() != 0) begin
            $display("FAIL: %0d outputs never came", expected.size());
            failed += expected.size();
        end
        $display("clipped samples: %0d at 0, %0d at 255", clipped_low, clipped_high);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fme_interp_tb failed");
        end
        $finish;
    end

endmodule
