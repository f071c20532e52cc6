// Reference window
module fme_window (
  input clk,
  input rst_n,
  input scan_en,

  input beat_valid,
  output beat_ready,
  input [63:0] beat_data,

  input load_start,
  input refill_start,
  input [7:0] mb_index,
  output ready,
  output loading,

  input read,
  input valid,
  input [4:0] row,
  input [8:0] vector_x,
  input [7:0] vector_y,

  output out_valid,
  output out_new,
  output [1:0] out_first_bank,
  output [2:0] out_offset,
  output [255:0] out_data
);

  localparam [9:0] LOAD_BEATS = 10'd896;
  localparam [9:0] REFILL_BEATS = 10'd128;

  // Place the footprint in the circular window
  wire [6:0] column;
  wire [5:0] stored_row;
  wire [3:0] first_group;

  assign column = vector_x[8:2] + 7'd47 + {mb_index[2:0], 4'd0};
  assign stored_row = vector_y[7:2] + 6'd23 + {1'b0, row};
  assign first_group = column[6:3];

  // Address the four groups touched, one per bank
  wire [7:0] read_word_0;
  wire [7:0] read_word_1;
  wire [7:0] read_word_2;
  wire [7:0] read_word_3;

  assign read_word_0 = {stored_row, first_group[3:2] + {1'b0, (first_group[1:0] > 2'd0)}};
  assign read_word_1 = {stored_row, first_group[3:2] + {1'b0, (first_group[1:0] > 2'd1)}};
  assign read_word_2 = {stored_row, first_group[3:2] + {1'b0, (first_group[1:0] > 2'd2)}};
  assign read_word_3 = {stored_row, first_group[3:2]};

  // Track the writes
  reg load_active;
  reg refill_active;
  reg accept_open;
  reg [9:0] accept_left;
  reg hold_valid;
  reg [63:0] hold_data;
  reg [5:0] write_row;
  reg [3:0] write_group;
  reg [3:0] group_base;

  wire write_now;
  wire write_last;
  wire accept;
  wire [9:0] accept_left_next;
  wire [7:0] write_word;

  assign write_now = hold_valid & ~read;
  assign beat_ready = accept_open & (~hold_valid | write_now);
  assign accept = beat_valid & beat_ready;
  assign accept_left_next = accept_left - 10'd1;
  assign write_word = {write_row, write_group[3:2]};
  assign write_last = (write_row == 6'd63) & (load_active ? (write_group == 4'd13) : write_group[0]);

  assign ready = ~load_active & ~refill_active;
  assign loading = load_active;

  // Step through the row load or refill
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b1;
      refill_active <= 1'b0;
      accept_open <= 1'b1;
      accept_left <= LOAD_BEATS;
      hold_valid <= 1'b0;
      write_row <= 6'd0;
      write_group <= 4'd0;
      group_base <= 4'd0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        accept_open <= 1'b1;
        accept_left <= LOAD_BEATS;
        write_row <= 6'd0;
        write_group <= 4'd0;
      end else if (refill_start) begin
        refill_active <= 1'b1;
        accept_open <= 1'b1;
        accept_left <= REFILL_BEATS;
        write_row <= 6'd0;
        write_group <= {mb_index[2:0] + 3'd7, 1'b0};
        group_base <= {mb_index[2:0] + 3'd7, 1'b0};
      end else begin
        if (accept) begin
          accept_left <= accept_left_next;
          accept_open <= (accept_left_next != 10'd0);
        end
        if (write_now) begin
          if (write_last) begin
            load_active <= 1'b0;
            refill_active <= 1'b0;
          end
          if (load_active) begin
            if (write_group == 4'd13) begin
              write_group <= 4'd0;
              write_row <= write_row + 6'd1;
            end else begin
              write_group <= write_group + 4'd1;
            end
          end else begin
            if (write_group[0]) begin
              write_group <= group_base;
              write_row <= write_row + 6'd1;
            end else begin
              write_group <= {write_group[3:1], 1'b1};
            end
          end
        end
      end
      if (accept) begin
        hold_valid <= 1'b1;
      end else if (write_now) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Hold one refill beat
  wire hold_clk;

  fme_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= 64'd0;
    end else begin
      hold_data <= beat_data;
    end
  end

  // Register the bank controls at the pins
  reg [3:0] bank_enable;
  reg bank_write;
  reg read_1;
  reg read_2;
  reg read_3;
  reg read_4;
  reg valid_1;
  reg valid_2;
  reg valid_3;
  reg valid_4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      read_4 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      bank_enable[0] <= read | (write_now & (write_group[1:0] == 2'd0));
      bank_enable[1] <= read | (write_now & (write_group[1:0] == 2'd1));
      bank_enable[2] <= read | (write_now & (write_group[1:0] == 2'd2));
      bank_enable[3] <= read | (write_now & (write_group[1:0] == 2'd3));
      bank_write <= write_now;
      read_1 <= read;
      read_2 <= read_1;
      read_3 <= read_2;
      read_4 <= read_3;
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // Register the bank addresses at the pins
  wire address_clk;
  wire access;
  reg [7:0] bank_addr_0;
  reg [7:0] bank_addr_1;
  reg [7:0] bank_addr_2;
  reg [7:0] bank_addr_3;
  reg [6:0] column_1;

  assign access = read | write_now;

  fme_clock_gate u_address_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr_0 <= 8'd0;
      bank_addr_1 <= 8'd0;
      bank_addr_2 <= 8'd0;
      bank_addr_3 <= 8'd0;
      column_1 <= 7'd0;
    end else begin
      bank_addr_0 <= read ? read_word_0 : write_word;
      bank_addr_1 <= read ? read_word_1 : write_word;
      bank_addr_2 <= read ? read_word_2 : write_word;
      bank_addr_3 <= read ? read_word_3 : write_word;
      column_1 <= column;
    end
  end

  // Register the write data at the pins
  wire wdata_clk;
  reg [63:0] bank_wdata;

  fme_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wdata <= 64'd0;
    end else begin
      bank_wdata <= hold_data;
    end
  end

  // Instantiate the banks
  wire [63:0] rdata_0;
  wire [63:0] rdata_1;
  wire [63:0] rdata_2;
  wire [63:0] rdata_3;

  fme_sram_256x64 u_bank_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write),
    .addr(bank_addr_0),
    .wdata(bank_wdata),
    .rdata(rdata_0)
  );

  fme_sram_256x64 u_bank_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write),
    .addr(bank_addr_1),
    .wdata(bank_wdata),
    .rdata(rdata_1)
  );

  fme_sram_256x64 u_bank_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write),
    .addr(bank_addr_2),
    .wdata(bank_wdata),
    .rdata(rdata_2)
  );

  fme_sram_256x64 u_bank_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write),
    .addr(bank_addr_3),
    .wdata(bank_wdata),
    .rdata(rdata_3)
  );

  // Carry the column of the read in flight
  wire column_clk;
  reg [6:0] column_2;

  fme_clock_gate u_column_gate (
    .clk(clk),
    .enable(read_1),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_2 <= 7'd0;
    end else begin
      column_2 <= column_1;
    end
  end

  // Capture right at the bank outputs
  wire capture_clk;
  reg [255:0] capture_data;
  reg [6:0] capture_column;

  fme_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_2),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= 256'd0;
      capture_column <= 7'd0;
    end else begin
      capture_data <= {rdata_3, rdata_2, rdata_1, rdata_0};
      capture_column <= column_2;
    end
  end

  // Send toward the rotator once per read
  // A held row stays in the transport register for its second cycle, so the register loads only
  // in the cycle after a capture.
  wire transport_clk;
  reg [255:0] transport_data;
  reg [6:0] transport_column;

  fme_clock_gate u_transport_gate (
    .clk(clk),
    .enable(read_3),
    .test_enable(scan_en),
    .gated_clk(transport_clk)
  );

  always @(posedge transport_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_data <= 256'd0;
      transport_column <= 7'd0;
    end else begin
      transport_data <= capture_data;
      transport_column <= capture_column;
    end
  end

  assign out_valid = valid_4;
  assign out_new = read_4;
  assign out_first_bank = transport_column[4:3];
  assign out_offset = transport_column[2:0];
  assign out_data = transport_data;

endmodule
