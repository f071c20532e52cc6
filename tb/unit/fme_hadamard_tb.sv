// Cost array unit testbench

module fme_hadamard_tb;

    parameter FILTER_WIDTH = 16;
    parameter SLOTS = 1500;
    parameter SEED = 1;

    localparam WIDTH = FILTER_WIDTH;
    localparam HALVES = 16 / FILTER_WIDTH;
    localparam LATENCY = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_first = 1'b0;
    logic in_last = 1'b0;
    logic in_half = 1'b0;
    logic [3:0] in_row = 4'd0;
    logic [8*WIDTH-1:0] in_pred = '0;
    logic [8*WIDTH-1:0] in_src = '0;
    logic [17:0] in_mvcost = 18'd0;
    logic out_valid;
    logic [18:0] out_cost;

    fme_hadamard #(.FILTER_WIDTH(FILTER_WIDTH)) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_first(in_first),
        .in_last(in_last),
        .in_half(in_half),
        .in_row(in_row),
        .in_pred(in_pred),
        .in_src(in_src),
        .in_mvcost(in_mvcost),
        .out_valid(out_valid),
        .out_cost(out_cost)
    );

    always #5 clk = ~clk;

    // Count rising edges
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    typedef struct {
        int cycle;
        int slot;
        int texture;
        int satd;
        int mvcost;
    } expect_t;

    expect_t expected [$];

    int passed = 0;
    int failed = 0;
    int largest = 0;
    int seed = SEED;

    // Source and prediction of the MB, [row][column]
    int source [0:15][0:15];
    int prediction [0:15][0:15];

    // SATD of the MB as the specification defines it: H = M D M^T for every 4x4 block
    function automatic int satd_of_mb();
        int hadamard [0:3][0:3] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
        int difference [0:3][0:3];
        int partial [0:3][0:3];
        int coefficient;
        int total;
        total = 0;
        for (int block_row = 0; block_row < 4; block_row++) begin
            for (int block_column = 0; block_column < 4; block_column++) begin
                for (int r = 0; r < 4; r++) begin
                    for (int c = 0; c < 4; c++) begin
                        difference[r][c] = source[4*block_row + r][4*block_column + c] - prediction[4*block_row + r][4*block_column + c];
                    end
                end
                for (int r = 0; r < 4; r++) begin
                    for (int c = 0; c < 4; c++) begin
                        partial[r][c] = 0;
                        for (int k = 0; k < 4; k++) partial[r][c] += hadamard[r][k] * difference[k][c];
                    end
                end
                for (int r = 0; r < 4; r++) begin
                    for (int c = 0; c < 4; c++) begin
                        coefficient = 0;
                        for (int k = 0; k < 4; k++) coefficient += partial[r][k] * hadamard[c][k];
                        total += (coefficient < 0) ? -coefficient : coefficient;
                    end
                end
            end
        end
        return total;
    endfunction

    // Fill source and prediction in one of several textures
    function automatic void make_mb(int texture);
        int base;
        bit sign;
        base = $urandom_range(0, 255);
        for (int r = 0; r < 16; r++) begin
            for (int c = 0; c < 16; c++) begin
                case (texture)
                    0: begin
                        source[r][c] = $urandom_range(0, 255);
                        prediction[r][c] = $urandom_range(0, 255);
                    end
                    1: begin
                        source[r][c] = ($urandom_range(0, 1) == 1) ? 255 : 0;
                        prediction[r][c] = ($urandom_range(0, 1) == 1) ? 255 : 0;
                    end
                    2: begin
                        // A bent sign pattern makes every coefficient of every block 1,020 in magnitude
                        sign = ((r & c & 1) != 0) ^ ((r & c & 2) != 0);
                        source[r][c] = sign ? 0 : 255;
                        prediction[r][c] = sign ? 255 : 0;
                    end
                    3: begin
                        source[r][c] = base;
                        prediction[r][c] = base;
                    end
                    4: begin
                        source[r][c] = $urandom_range(0, 255);
                        prediction[r][c] = source[r][c] + $urandom_range(0, 6) - 3;
                        if (prediction[r][c] < 0) prediction[r][c] = 0;
                        if (prediction[r][c] > 255) prediction[r][c] = 255;
                    end
                    default: begin
                        sign = ($urandom_range(0, 1) == 1);
                        source[r][c] = sign ? 0 : 255;
                        prediction[r][c] = sign ? 255 : 0;
                    end
                endcase
            end
        end
    endfunction

    // Check each cost against the queue
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            expect_t entry;
            if (expected.size() == 0) begin
                $display("FAIL cycle %0d: out_valid with nothing expected", cycle);
                failed++;
            end else begin
                entry = expected.pop_front();
                if (cycle != entry.cycle + LATENCY) begin
                    $display("FAIL cycle %0d: cost of the slot ending at cycle %0d came after %0d cycles", cycle, entry.cycle, cycle - entry.cycle);
                    failed++;
                end else if (out_cost === 19'(entry.satd + entry.mvcost)) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10) begin
                        $display("FAIL slot %0d texture %0d: cost %0d, expected SATD %0d + vector cost %0d", entry.slot, entry.texture, out_cost, entry.satd, entry.mvcost);
                    end
                end
            end
        end else if (rst_n && expected.size() > 0 && cycle > expected[0].cycle + LATENCY) begin
            $display("FAIL cycle %0d: cost of the slot ending at cycle %0d is missing", cycle, expected[0].cycle);
            failed++;
            void'(expected.pop_front());
        end
    end

    task automatic drive(int row, int half, bit first, bit last, int mvcost);
        in_valid = 1'b1;
        in_row = 4'(row);
        in_half = half[0];
        in_first = first;
        in_last = last;
        in_mvcost = last ? 18'(mvcost) : 18'($urandom_range(0, 262143));
        for (int i = 0; i < WIDTH; i++) begin
            in_src[8*i +: 8] = 8'(source[row][8*half + i]);
            in_pred[8*i +: 8] = 8'(prediction[row][8*half + i]);
        end
        @(negedge clk);
    endtask

    // Idle cycle with noise on every input but valid
    task automatic idle();
        in_valid = 1'b0;
        in_row = 4'($urandom_range(0, 15));
        in_half = 1'($urandom_range(0, 1));
        in_first = 1'($urandom_range(0, 1));
        in_last = 1'($urandom_range(0, 1));
        in_mvcost = 18'($urandom_range(0, 262143));
        for (int i = 0; i < WIDTH; i++) begin
            in_src[8*i +: 8] = 8'($urandom_range(0, 255));
            in_pred[8*i +: 8] = 8'($urandom_range(0, 255));
        end
        @(negedge clk);
    endtask

    initial begin
        int texture;
        int mvcost;
        expect_t entry;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("fme_hadamard_tb: FILTER_WIDTH %0d, %0d slots, seed %0d", WIDTH, SLOTS, seed);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        for (int slot = 0; slot < SLOTS; slot++) begin
            texture = (slot < 12) ? (slot % 6) : $urandom_range(0, 5);
            make_mb(texture);
            case ($urandom_range(0, 3))
                0: mvcost = 0;
                1: mvcost = 262143;
                default: mvcost = $urandom_range(0, 262143);
            endcase
            entry.slot = slot;
            entry.texture = texture;
            entry.satd = satd_of_mb();
            entry.mvcost = mvcost;
            if (entry.satd > largest) largest = entry.satd;
            for (int row = 0; row < 16; row++) begin
                for (int half = 0; half < HALVES; half++) begin
                    if ($urandom_range(0, 9) == 0) begin
                        repeat ($urandom_range(1, 3)) idle();
                    end
                    if (row == 15 && half == HALVES - 1) begin
                        entry.cycle = cycle;
                        expected.push_back(entry);
                    end
                    drive(row, half, (row == 0 && half == 0), (row == 15 && half == HALVES - 1), mvcost);
                end
            end
            // Half of the slots follow the previous one at once
            if ($urandom_range(0, 1) == 0) begin
                repeat ($urandom_range(1, 6)) idle();
            end
            if ((slot + 1) % 500 == 0) begin
                $display("slot %0d: %0d passed, %0d failed", slot + 1, passed, failed);
            end
        end
        repeat (LATENCY + 2) idle();
        if (expected.size() != 0) begin
            $display("FAIL: %0d costs never came", expected.size());
            failed += expected.size();
        end
        $display("largest SATD: %0d", largest);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fme_hadamard_tb failed");
        end
        $finish;
    end

endmodule
