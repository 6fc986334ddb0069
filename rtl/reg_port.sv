// Four-phase register port
module reg_port (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write_held,
  output logic [7:0]  request_address_held,
  output logic [31:0] request_data_held,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data_held
);

  logic       request_input;
  logic       acknowledge_sync;
  logic       core_reset_sync;
  logic       acknowledge_out;
  logic [1:0] request_low_history;
  logic       request_start;
  logic       acknowledge_accept;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  // Register the request
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      request_input <= 1'b0;
    end else begin
      request_input <= reg_req;
    end
  end

  // Start a request once the previous handshake has fully ended
  // The request level must stay low for three cycles, because after a core reset
  // the clk side can still answer the old level once before it sees the level fall.
  assign request_start = request_input & ~request_level & ~acknowledge_out & ~acknowledge_sync & (&request_low_history);

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      request_level <= 1'b0;
      request_low_history <= 2'b00;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (!request_input) begin
        request_level <= 1'b0;
      end
      request_low_history <= {request_low_history[0], ~request_level};
    end
  end

  // Capture the request data, held for the clk side until the next request
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      request_write_held <= reg_we;
      request_address_held <= reg_addr;
      request_data_held <= reg_wdata;
    end
  end

  // Acknowledge only outside the core reset, then follow the acknowledge level down
  assign acknowledge_accept = request_input & request_level & acknowledge_sync & ~core_reset_sync;

  always_ff @(posedge reg_clk) begin
    if (rst || core_reset_sync) begin
      acknowledge_out <= 1'b0;
    end else if (!acknowledge_out) begin
      acknowledge_out <= acknowledge_accept;
    end else begin
      acknowledge_out <= acknowledge_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge_accept && !acknowledge_out) begin
      reg_rdata <= read_data_held;
    end
  end

  assign reg_ack = acknowledge_out & ~rst & ~core_reset_sync;

endmodule
