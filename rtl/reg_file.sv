// Limits and counters
module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        request_level,
  input  logic        request_write_held,
  input  logic [7:0]  request_address_held,
  input  logic [31:0] request_data_held,
  output logic        acknowledge_level,
  output logic [31:0] read_data_held,
  input  logic [8:0]  level,
  input  logic        count_beat,
  input  logic        count_message,
  input  logic        count_descriptor,
  input  logic        count_drop,
  input  logic        count_oversize,
  input  logic        count_replay,
  output logic [2:0]  max_depth,
  output logic [6:0]  max_boundary
);

  localparam logic [31:0] IDENTITY = 32'h4D42_5301;
  localparam int COUNTERS = 6;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MAX_DEPTH = 8'h04;
  localparam logic [7:0] ADDRESS_MAX_BOUNDARY = 8'h08;
  localparam logic [7:0] ADDRESS_DESC_LEVEL = 8'h0C;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;

  logic                request_sync;
  logic                access;
  logic                access_write;
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         read_value;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // Serve each request once, then follow the request level
  assign access = request_sync & ~acknowledge_level;
  assign access_write = access & request_write_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_sync;
    end
  end

  // Register event pulses from across the block
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {count_replay, count_oversize, count_drop, count_descriptor, count_message, count_beat};
    end
  end

  // Count events, a clear loses to an increment
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = access_write && request_address_held == ADDRESS_COUNTER_FIRST + 8'(4 * i);
    end
  end

  // Gate each counter on its event, its clear and the reset
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | counter_clear[index] | event_pulse[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else if (counter_clear[index]) begin
        count <= 32'(event_pulse[index]);
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // Write limits inside their range
  always_ff @(posedge clk) begin
    if (rst) begin
      max_depth <= 3'd4;
      max_boundary <= 7'd70;
    end else begin
      if (access_write && request_address_held == ADDRESS_MAX_DEPTH) begin
        if (request_data_held >= 32'd1 && request_data_held <= 32'd4) begin
          max_depth <= request_data_held[2:0];
        end
      end
      if (access_write && request_address_held == ADDRESS_MAX_BOUNDARY) begin
        if (request_data_held >= 32'd1 && request_data_held <= 32'd70) begin
          max_boundary <= request_data_held[6:0];
        end
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (request_address_held)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_MAX_DEPTH: read_value = {29'd0, max_depth};
      ADDRESS_MAX_BOUNDARY: read_value = {25'd0, max_boundary};
      ADDRESS_DESC_LEVEL: read_value = {23'd0, level};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (request_address_held == ADDRESS_COUNTER_FIRST + 8'(4 * i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  // Hold read data for the register clock, a write returns 0. It loads at an access only, never in
  // reset, since reg_port can still take an acknowledge raised before the reset.
  logic                read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access & ~rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_held <= request_write_held ? 32'd0 : read_value;
  end

endmodule
