// Reference window unit testbench

module fme_window_tb;

    // The window has no width parameter; this one only keeps the command line alike for every unit
    parameter FILTER_WIDTH = 16;
    parameter MBS = 9;
    parameter MB_CYCLES = 500;
    parameter SEED = 1;

    localparam LATENCY = 4;
    localparam LOAD_BEATS = 896;
    localparam REFILL_BEATS = 128;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic beat_valid = 1'b0;
    logic [63:0] beat_data = 64'd0;
    logic load_start = 1'b0;
    logic refill_start = 1'b0;
    logic [7:0] mb_index = 8'd0;
    logic read = 1'b0;
    logic valid = 1'b0;
    logic [4:0] row = 5'd0;
    logic [8:0] vector_x = 9'd0;
    logic [7:0] vector_y = 8'd0;
    logic beat_ready;
    logic ready;
    logic loading;
    logic out_valid;
    logic out_new;
    logic [1:0] out_first_bank;
    logic [2:0] out_offset;
    logic [255:0] out_data;

    fme_window u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_data(beat_data),
        .load_start(load_start),
        .refill_start(refill_start),
        .mb_index(mb_index),
        .ready(ready),
        .loading(loading),
        .read(read),
        .valid(valid),
        .row(row),
        .vector_x(vector_x),
        .vector_y(vector_y),
        .out_valid(out_valid),
        .out_new(out_new),
        .out_first_bank(out_first_bank),
        .out_offset(out_offset),
        .out_data(out_data)
    );

    always #5 clk = ~clk;

    // Model the window by stored row and column group
    // A group counts as known only once its load or refill is complete, because a read of a group
    // under refill may see the old or the new word. Unknown groups are left out of the data check.
    logic [63:0] window [0:63][0:15];
    bit known [0:63][0:15];

    // Beats of the load or refill in progress
    int beats_total = 0;
    int beat_index = 0;
    bit beat_taken = 0;
    int beat_row [0:LOAD_BEATS-1];
    int beat_group [0:LOAD_BEATS-1];
    logic [63:0] beat_word [0:LOAD_BEATS-1];

    typedef struct {
        logic valid;
        logic read;
        logic [1:0] first_bank;
        logic [2:0] offset;
        logic [255:0] data;
        logic [3:0] known;
    } sample_t;

    sample_t history [0:7];
    sample_t shown;
    bit have_shown = 0;

    int cycle = 0;
    int passed = 0;
    int failed = 0;
    int data_checks = 0;
    int seed = SEED;

    // Predict what a read of the current inputs returns
    function automatic sample_t predict();
        sample_t entry;
        int column;
        int stored_row;
        int first_group;
        column = (int'(vector_x[8:2]) + 47 + 16 * int'(mb_index[2:0])) % 128;
        stored_row = (int'(vector_y[7:2]) + 23 + int'(row)) % 64;
        first_group = column / 8;
        entry.valid = valid;
        entry.read = read;
        entry.first_bank = 2'(first_group % 4);
        entry.offset = 3'(column % 8);
        for (int bank = 0; bank < 4; bank++) begin
            int group;
            group = (first_group + (bank - first_group % 4 + 4) % 4) % 16;
            entry.data[64*bank +: 64] = window[stored_row][group];
            entry.known[bank] = known[stored_row][group];
        end
        return entry;
    endfunction

    // Record the inputs and take beats at each rising edge
    always @(posedge clk) begin
        history[cycle % 8] <= predict();
        beat_taken = rst_n && beat_valid && beat_ready;
        if (beat_taken) begin
            beat_word[beat_index] = beat_data;
            beat_index++;
        end
        cycle++;
    end

    task automatic fail(string message);
        failed++;
        if (failed <= 10) $display("FAIL cycle %0d: %s", cycle, message);
    endtask

    // Check the outputs against the inputs four edges back
    always @(negedge clk) begin
        if (rst_n) begin
            sample_t entry;
            entry.valid = 1'b0;
            entry.read = 1'b0;
            if (cycle >= LATENCY) entry = history[(cycle - LATENCY) % 8];
            if (out_valid === entry.valid && out_new === entry.read) begin
                passed++;
            end else begin
                fail($sformatf("out_valid %b out_new %b, expected %b %b", out_valid, out_new, entry.valid, entry.read));
            end
            if (entry.read) begin
                shown = entry;
                have_shown = 1;
            end
            if (have_shown && (out_valid || out_new)) begin
                if (out_first_bank !== shown.first_bank || out_offset !== shown.offset) begin
                    fail($sformatf("first bank %0d offset %0d, expected %0d %0d", out_first_bank, out_offset, shown.first_bank, shown.offset));
                end
                for (int bank = 0; bank < 4; bank++) begin
                    if (shown.known[bank]) begin
                        data_checks++;
                        if (out_data[64*bank +: 64] === shown.data[64*bank +: 64]) begin
                            passed++;
                        end else begin
                            fail($sformatf("bank %0d data %h, expected %h", bank, out_data[64*bank +: 64], shown.data[64*bank +: 64]));
                        end
                    end
                end
            end
            if (beats_total > 0 && beat_index >= beats_total && beat_ready) begin
                fail($sformatf("beat_ready after all %0d beats", beats_total));
            end
        end
    end

    // Drive one cycle of random reads and beats
    task automatic step();
        if (beat_taken) begin
            beat_valid = 1'b0;
        end
        if (!beat_valid && beats_total > 0 && beat_index < beats_total && $urandom_range(0, 3) != 0) begin
            beat_valid = 1'b1;
            beat_data = {$urandom(), $urandom()};
        end
        valid = 1'($urandom_range(0, 1));
        read = 1'($urandom_range(0, 1));
        row = 5'($urandom_range(0, 18));
        vector_x = 9'($urandom());
        vector_y = 8'($urandom());
        @(negedge clk);
        if (beat_index < beats_total && ready === 1'b1) begin
            fail($sformatf("ready after %0d of %0d beats", beat_index, beats_total));
        end
    endtask

    // Run beats and reads until the window is ready
    task automatic fill(int beats, string name, int start);
        do step(); while ((!ready || beat_index < beats_total) && cycle - start < 20000);
        if (!ready) fail($sformatf("%s not done after %0d cycles", name, cycle - start));
        beat_valid = 1'b0;
        if (loading !== 1'b0) fail($sformatf("loading still high after the %s", name));
        for (int n = 0; n < beats; n++) begin
            window[beat_row[n]][beat_group[n]] = beat_word[n];
            known[beat_row[n]][beat_group[n]] = 1;
        end
        $display("%s: %0d beats in %0d cycles, %0d passed, %0d failed", name, beats, cycle - start, passed, failed);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("fme_window_tb: %0d MBs, seed %0d", MBS, seed);
        for (int r = 0; r < 64; r++) begin
            for (int g = 0; g < 16; g++) known[r][g] = 0;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Load the window of MB 0, beat n at row n div 14 and group n mod 14
        if (loading !== 1'b1 || ready !== 1'b0) fail("no row load pending after reset");
        for (int n = 0; n < LOAD_BEATS; n++) begin
            beat_row[n] = n / 14;
            beat_group[n] = n % 14;
        end
        beat_index = 0;
        beats_total = LOAD_BEATS;
        fill(LOAD_BEATS, "row load", cycle);

        // Score each MB while the next one's two groups come in
        for (int mb = 0; mb < MBS; mb++) begin
            int refill_group;
            int start;
            mb_index = 8'(mb);
            refill_group = (2 * mb + 14) % 16;
            for (int n = 0; n < REFILL_BEATS; n++) begin
                beat_row[n] = n / 2;
                beat_group[n] = (refill_group + n % 2) % 16;
            end
            for (int r = 0; r < 64; r++) begin
                known[r][refill_group] = 0;
                known[r][refill_group + 1] = 0;
            end
            beat_index = 0;
            beats_total = REFILL_BEATS;
            start = cycle;
            refill_start = 1'b1;
            step();
            refill_start = 1'b0;
            if (ready !== 1'b0) fail("ready high after refill_start");
            repeat (MB_CYCLES) step();
            fill(REFILL_BEATS, $sformatf("mb %0d refill", mb), start);
        end

        // Drain the pipeline
        valid = 1'b0;
        read = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);
        $display("%0d data words checked", data_checks);
        if (data_checks == 0) fail("no read data checked");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fme_window_tb failed");
        end
        $finish;
    end

endmodule
