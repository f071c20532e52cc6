// Source rows of the MB
module fme_source #(
  parameter FILTER_WIDTH = 16
) (
  input clk,
  input rst_n,
  input scan_en,

  input beat_valid,
  output beat_ready,
  input [127:0] beat_data,

  input next_slot,
  output ready,

  input read,
  input [3:0] read_row,
  input read_slot,
  input slot_done,

  input load,
  input half,
  output [8*FILTER_WIDTH-1:0] out_src
);

  // Track the slots
  reg [1:0] full;
  reg write_slot;
  reg [3:0] write_row;

  wire write_now;

  assign beat_ready = ~full[write_slot] & ~read;
  assign write_now = beat_valid & beat_ready;
  assign ready = full[next_slot];

  // Fill one slot at a time, free it after the last read of its MB
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_slot <= 1'b0;
      write_row <= 4'd0;
    end else begin
      if (write_now) begin
        write_row <= write_row + 4'd1;
        if (write_row == 4'd15) begin
          write_slot <= ~write_slot;
        end
      end
      if (write_now & (write_row == 4'd15) & ~write_slot) begin
        full[0] <= 1'b1;
      end else if (slot_done & ~read_slot) begin
        full[0] <= 1'b0;
      end
      if (write_now & (write_row == 4'd15) & write_slot) begin
        full[1] <= 1'b1;
      end else if (slot_done & read_slot) begin
        full[1] <= 1'b0;
      end
    end
  end

  // Register the SRAM controls at the pins
  reg enable;
  reg write;
  reg read_1;
  reg read_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      enable <= read | write_now;
      write <= write_now;
      read_1 <= read;
      read_2 <= read_1;
    end
  end

  // Register the address at the pins
  wire address_clk;
  reg [5:0] addr;

  fme_clock_gate u_address_gate (
    .clk(clk),
    .enable(read | write_now),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= 6'd0;
    end else begin
      addr <= read ? {1'b0, read_slot, read_row} : {1'b0, write_slot, write_row};
    end
  end

  // Register the write data at the pins
  wire wdata_clk;
  reg [127:0] wdata;

  fme_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= 128'd0;
    end else begin
      wdata <= beat_data;
    end
  end

  // Instantiate the column halves
  wire [63:0] rdata_left;
  wire [63:0] rdata_right;

  fme_sram_64x64 u_cur_left (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata[63:0]),
    .rdata(rdata_left)
  );

  fme_sram_64x64 u_cur_right (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata[127:64]),
    .rdata(rdata_right)
  );

  // Capture right at the SRAM outputs
  wire capture_clk;
  reg [127:0] capture;

  fme_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_2),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 128'd0;
    end else begin
      capture <= {rdata_right, rdata_left};
    end
  end

  // Send to the cost arrays, one half a cycle at the narrow width
  wire transport_clk;
  reg [8*FILTER_WIDTH-1:0] transport;

  fme_clock_gate u_transport_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(transport_clk)
  );

  generate
    if (FILTER_WIDTH == 8) begin : narrow
      always @(posedge transport_clk or negedge rst_n) begin
        if (!rst_n) begin
          transport <= {8*FILTER_WIDTH{1'b0}};
        end else begin
          transport <= half ? capture[127:64] : capture[63:0];
        end
      end
    end else begin : wide
      always @(posedge transport_clk or negedge rst_n) begin
        if (!rst_n) begin
          transport <= {8*FILTER_WIDTH{1'b0}};
        end else begin
          transport <= capture;
        end
      end
    end
  endgenerate

  assign out_src = transport;

endmodule
