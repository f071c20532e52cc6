// APB slave
module fme_apb (
  input clk,
  input rst_n,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:2] apb_paddr,
  input [8:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  output request,
  output [9:0] request_address,
  output request_write,
  output [8:0] request_data,
  input acknowledge,
  input [15:0] response_data,
  input response_error,
  input core_running
);

  localparam IDLE = 2'd0;
  localparam PENDING = 2'd1;
  localparam BUSY = 2'd2;
  localparam DONE = 2'd3;

  reg [1:0] state;
  reg request_reg;
  reg ready_reg;
  reg error_reg;
  reg [15:0] read_reg;
  reg [1:0] settle;
  reg [9:0] address_hold;
  reg write_hold;
  reg [8:0] data_hold;

  wire acknowledge_seen;
  wire core_seen;
  wire settled;
  wire core_up;
  wire core_down;
  wire access_phase;
  wire start;

  // Bring the core's state across
  // The acknowledge is taken as high after reset, so that no request is raised before its real level has come through.
  fme_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in(acknowledge),
    .out(acknowledge_seen)
  );

  fme_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in(core_running),
    .out(core_seen)
  );

  // Trust the core state only once the synchronizer has filled after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];
  assign core_up = settled & core_seen;
  assign core_down = settled & ~core_seen;

  // Decode the bus
  assign access_phase = apb_psel & apb_penable;
  assign start = (state == IDLE) & apb_psel;

  // Hold the access for the core
  // These registers take no reset, so that an APB reset cannot change an access that the core is still sampling.
  always @(posedge clk) begin
    if (start) begin
      address_hold <= apb_paddr;
      write_hold <= apb_pwrite;
      data_hold <= apb_pwdata;
    end
  end

  // Run the access
  // A request is raised only with the acknowledge seen low. An access that the master has left is finished without a ready.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_reg <= 1'b0;
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      read_reg <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (core_up & ~acknowledge_seen) begin
              request_reg <= 1'b1;
              state <= BUSY;
            end else begin
              state <= PENDING;
            end
          end
        end
        PENDING: begin
          if (core_down) begin
            error_reg <= access_phase;
            ready_reg <= access_phase;
            state <= access_phase ? DONE : IDLE;
          end else if (core_up & ~acknowledge_seen) begin
            request_reg <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (acknowledge_seen) begin
            request_reg <= 1'b0;
            error_reg <= access_phase & response_error;
            read_reg <= access_phase ? response_data : 16'd0;
            ready_reg <= access_phase;
            state <= access_phase ? DONE : IDLE;
          end else if (core_down) begin
            request_reg <= 1'b0;
            error_reg <= access_phase;
            ready_reg <= access_phase;
            state <= access_phase ? DONE : IDLE;
          end
        end
        default: begin
          ready_reg <= 1'b0;
          error_reg <= 1'b0;
          read_reg <= 16'd0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign apb_prdata = {16'd0, read_reg};
  assign apb_pready = ready_reg;
  assign apb_pslverr = error_reg;
  assign request = request_reg;
  assign request_address = address_hold;
  assign request_write = write_hold;
  assign request_data = data_hold;

endmodule
