// Averager unit testbench

module fme_average_tb;

    parameter FILTER_WIDTH = 16;
    parameter CYCLES = 20000;
    parameter SEED = 1;

    localparam WIDTH = FILTER_WIDTH;
    localparam LATENCY = 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_sel_avg = 1'b0;
    logic [8*WIDTH-1:0] in_fwd = '0;
    logic [8*WIDTH-1:0] in_bwd = '0;
    logic out_valid;
    logic [8*WIDTH-1:0] out_pred_0;
    logic [8*WIDTH-1:0] out_pred_1;

    fme_average #(.FILTER_WIDTH(FILTER_WIDTH)) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_sel_avg(in_sel_avg),
        .in_fwd(in_fwd),
        .in_bwd(in_bwd),
        .out_valid(out_valid),
        .out_pred_0(out_pred_0),
        .out_pred_1(out_pred_1)
    );

    always #5 clk = ~clk;

    // Count rising edges
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    typedef struct {
        int cycle;
        logic [8*WIDTH-1:0] pred_0;
        logic [8*WIDTH-1:0] pred_1;
    } expect_t;

    expect_t expected [$];

    int passed = 0;
    int failed = 0;
    int seed = SEED;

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
                end else if (out_pred_0 === entry.pred_0 && out_pred_1 === entry.pred_1) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10) begin
                        $display("FAIL input of cycle %0d", entry.cycle);
                        $display("  pred_0 got %h, expected %h", out_pred_0, entry.pred_0);
                        $display("  pred_1 got %h, expected %h", out_pred_1, entry.pred_1);
                    end
                end
            end
        end else if (rst_n && expected.size() > 0 && cycle > expected[0].cycle + LATENCY) begin
            $display("FAIL cycle %0d: output of the input from cycle %0d is missing", cycle, expected[0].cycle);
            failed++;
            void'(expected.pop_front());
        end
    end

    function automatic int pick_sample(int texture);
        case (texture)
            0: return $urandom_range(0, 255);
            1: return ($urandom_range(0, 1) == 1) ? 255 : 0;
            default: return $urandom_range(250, 255);
        endcase
    endfunction

    task automatic drive(bit select);
        expect_t entry;
        int texture;
        int forward;
        int backward;
        int mean;
        texture = $urandom_range(0, 2);
        in_valid = 1'b1;
        in_sel_avg = select;
        entry.cycle = cycle;
        for (int i = 0; i < WIDTH; i++) begin
            forward = pick_sample(texture);
            backward = pick_sample(texture);
            mean = (forward + backward + 1) >> 1;
            in_fwd[8*i +: 8] = 8'(forward);
            in_bwd[8*i +: 8] = 8'(backward);
            entry.pred_0[8*i +: 8] = select ? 8'(mean) : 8'(forward);
            entry.pred_1[8*i +: 8] = 8'(backward);
        end
        expected.push_back(entry);
        @(negedge clk);
    endtask

    task automatic idle();
        in_valid = 1'b0;
        in_sel_avg = 1'($urandom_range(0, 1));
        for (int i = 0; i < WIDTH; i++) begin
            in_fwd[8*i +: 8] = 8'($urandom_range(0, 255));
            in_bwd[8*i +: 8] = 8'($urandom_range(0, 255));
        end
        @(negedge clk);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("fme_average_tb: FILTER_WIDTH %0d, %0d inputs, seed %0d", WIDTH, CYCLES, seed);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        for (int input_index = 0; input_index < CYCLES; input_index++) begin
            if ($urandom_range(0, 7) == 0) begin
                repeat ($urandom_range(1, 3)) idle();
            end
            drive(1'($urandom_range(0, 1)));
            if ((input_index + 1) % 5000 == 0) begin
                $display("input %0d: %0d passed, %0d failed", input_index + 1, passed, failed);
            end
        end
        repeat (LATENCY + 2) idle();
        if (expected.size() != 0) begin
            $display("FAIL: %0d outputs never came", expected.size());
            failed += expected.size();
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fme_average_tb failed");
        end
        $finish;
    end

endmodule
