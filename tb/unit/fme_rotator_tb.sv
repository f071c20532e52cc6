// Row rotator unit testbench

module fme_rotator_tb;

    // The rotator has no width parameter; this one only keeps the command line alike for every unit
    parameter FILTER_WIDTH = 16;
    parameter READS = 20000;
    parameter SEED = 1;

    localparam LATENCY = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic in_valid = 1'b0;
    logic in_new = 1'b0;
    logic [1:0] in_first_bank = 2'd0;
    logic [2:0] in_offset = 3'd0;
    logic [255:0] in_data = 256'd0;
    logic out_valid;
    logic [151:0] out_row;

    fme_rotator u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_new(in_new),
        .in_first_bank(in_first_bank),
        .in_offset(in_offset),
        .in_data(in_data),
        .out_valid(out_valid),
        .out_row(out_row)
    );

    always #5 clk = ~clk;

    // Count rising edges
    int cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    typedef struct {
        int cycle;
        int group;
        int offset;
        logic [151:0] samples;
    } expect_t;

    expect_t expected [$];

    expect_t last_entry;

    int passed = 0;
    int failed = 0;
    int seed = SEED;

    // One stored row of a window: 16 groups of eight samples
    logic [7:0] window_row [0:127];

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
                    $display("FAIL cycle %0d: output of the read from cycle %0d came after %0d cycles", cycle, entry.cycle, cycle - entry.cycle);
                    failed++;
                end else if (out_row === entry.samples) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10) begin
                        $display("FAIL read at cycle %0d: group %0d offset %0d", entry.cycle, entry.group, entry.offset);
                        $display("  got      %h", out_row);
                        $display("  expected %h", entry.samples);
                    end
                end
            end
        end else if (rst_n && expected.size() > 0 && cycle > expected[0].cycle + LATENCY) begin
            $display("FAIL cycle %0d: output of the read from cycle %0d is missing", cycle, expected[0].cycle);
            failed++;
            void'(expected.pop_front());
        end
    end

    // Read the four groups from the first one on, as the window's banks hold them
    task automatic drive(int group, int offset);
        expect_t entry;
        int column;
        for (int q = 0; q < 4; q++) begin
            int stored;
            int bank;
            stored = (group + q) % 16;
            bank = stored % 4;
            for (int s = 0; s < 8; s++) in_data[64*bank + 8*s +: 8] = window_row[8*stored + s];
        end
        in_valid = 1'b1;
        in_new = 1'b1;
        in_first_bank = 2'(group % 4);
        in_offset = 3'(offset);
        entry.cycle = cycle;
        entry.group = group;
        entry.offset = offset;
        for (int i = 0; i < 19; i++) begin
            column = (8 * group + offset + i) % 128;
            entry.samples[8*i +: 8] = window_row[column];
        end
        expected.push_back(entry);
        last_entry = entry;
        @(negedge clk);
    endtask

    // Hold the last row for a second cycle, as at W = 8, with other data on the bank inputs
    task automatic hold();
        expect_t entry;
        in_valid = 1'b1;
        in_new = 1'b0;
        in_first_bank = 2'($urandom_range(0, 3));
        in_offset = 3'($urandom_range(0, 7));
        for (int w = 0; w < 8; w++) in_data[32*w +: 32] = $urandom();
        entry = last_entry;
        entry.cycle = cycle;
        expected.push_back(entry);
        @(negedge clk);
    endtask

    task automatic idle();
        in_valid = 1'b0;
        in_new = 1'($urandom_range(0, 1));
        in_first_bank = 2'($urandom_range(0, 3));
        in_offset = 3'($urandom_range(0, 7));
        for (int w = 0; w < 8; w++) in_data[32*w +: 32] = $urandom();
        @(negedge clk);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("fme_rotator_tb: %0d reads, seed %0d", READS, seed);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        for (int read = 0; read < READS; read++) begin
            if (read % 19 == 0) begin
                for (int c = 0; c < 128; c++) window_row[c] = 8'($urandom_range(0, 255));
            end
            if ($urandom_range(0, 5) == 0) begin
                repeat ($urandom_range(1, 3)) idle();
            end
            if (read < 128) begin
                drive(read / 8, read % 8);
            end else begin
                drive($urandom_range(0, 15), $urandom_range(0, 7));
            end
            if ($urandom_range(0, 1) == 0) begin
                hold();
            end
            if ((read + 1) % 5000 == 0) begin
                $display("read %0d: %0d passed, %0d failed", read + 1, passed, failed);
            end
        end
        repeat (LATENCY + 2) idle();
        if (expected.size() != 0) begin
            $display("FAIL: %0d outputs never came", expected.size());
            failed += expected.size();
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fme_rotator_tb failed");
        end
        $finish;
    end

endmodule
