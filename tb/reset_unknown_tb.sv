// Reset unknown-state testbench

`timescale 1ns/1ps

module reset_unknown_tb;

  localparam int CONTROLS = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_EDGES = 3;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam logic [31:0] ID_VALUE = 32'h4D42_5301;

  // Ports, every input at a known value
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [6:0]   s_axis_tid = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [6:0]   m_axis_tid;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  logic         m_desc_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ispica_mbs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_desc_tdata  (m_desc_tdata),
    .m_desc_tvalid (m_desc_tvalid),
    .m_desc_tready (m_desc_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at the interface periods
  always #0.4715 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  // Control outputs, the last one on reg_clk
  function automatic logic control(int index);
    case (index)
      0: return s_axis_tready;
      1: return m_axis_tvalid;
      2: return m_desc_tvalid;
      default: return reg_ack;
    endcase
  endfunction

  function automatic string control_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_desc_tvalid";
      default: return "reg_ack";
    endcase
  endfunction

  // Per-output tallies
  int in_reset_samples [CONTROLS];
  int in_reset_errors [CONTROLS];
  int after_samples [CONTROLS];
  int after_unknown [CONTROLS];
  int after_ones [CONTROLS];
  realtime first_error_time [CONTROLS];
  logic first_error_value [CONTROLS];
  string first_error_phase [CONTROLS];
  int errors_shown = 0;

  int core_edges = 0;
  int register_edges = 0;
  bit released = 1'b0;
  bit request_pending = 1'b0;
  int window;
  bit no_reset;

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) register_edges++;

  // Record one failing sample
  task automatic note_error(int index, string phase);
    if (first_error_phase[index] == "") begin
      first_error_time[index] = $realtime;
      first_error_value[index] = control(index);
      first_error_phase[index] = phase;
    end
    if (errors_shown < 12) begin
      $display("%t  %s = %b %s", $realtime, control_name(index), control(index), phase);
      errors_shown++;
    end
  endtask

  // Check one sample of an output in its own domain
  task automatic sample(int index, bit domain_in_reset, int edges);
    logic value;
    value = control(index);
    if (domain_in_reset) begin
      // Registers are cleared from the third edge of the reset
      if (edges >= CLEAR_EDGES) begin
        in_reset_samples[index]++;
        if (value !== 1'b0) begin
          in_reset_errors[index]++;
          note_error(index, "in reset, must be 0");
        end
      end
    end else if (released) begin
      after_samples[index]++;
      if (value === 1'b1) after_ones[index]++;
      if (value !== 1'b0 && value !== 1'b1) begin
        after_unknown[index]++;
        note_error(index, "after reset, unknown");
      end else if (index == 3 && value === 1'b1 && !request_pending) begin
        after_unknown[index]++;
        note_error(index, "after reset, without a request");
      end
    end
  endtask

  always @(negedge clk) begin
    for (int index = 0; index < 3; index++) begin
      sample(index, !rst_n, core_edges);
    end
  end

  always @(negedge reg_clk) begin
    sample(3, !reg_rst_n, register_edges);
  end

  int waited;
  int passed;
  int failed;
  bit read_ok;
  logic [31:0] read_value;
  int unknown_bits;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("cycles=%d", window)) window = 50;
    no_reset = $test$plusargs("no_reset");

    // Apply both resets for their minimum lengths
    if (no_reset) begin
      $display("Resets held released from time 0 (negative run)");
    end else begin
      $display("Applying rst_n for %0d clk cycles and reg_rst_n for %0d reg_clk cycles",
               CORE_RESET_CYCLES, REG_RESET_CYCLES);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #0.5 reg_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("%t  both resets released, checking %0d reg_clk cycles", $realtime, window);

    // Let the outputs idle
    repeat (window) @(negedge reg_clk);

    // Read ID once through the register port
    $display("%t  reading ID", $realtime);
    reg_addr = 8'h00;
    reg_we = 1'b0;
    request_pending = 1'b1;
    reg_req = 1'b1;
    read_ok = 1'b0;
    for (waited = 0; waited < HANDSHAKE_LIMIT && reg_ack !== 1'b1; waited++) @(negedge reg_clk);
    read_value = reg_rdata;
    if (reg_ack === 1'b1 && read_value === ID_VALUE) read_ok = 1'b1;
    $display("%t  reg_ack after %0d reg_clk cycles, reg_rdata = %h", $realtime, waited, read_value);
    reg_req = 1'b0;
    for (waited = 0; waited < HANDSHAKE_LIMIT && reg_ack !== 1'b0; waited++) @(negedge reg_clk);
    if (reg_ack !== 1'b0) read_ok = 1'b0;
    request_pending = 1'b0;
    repeat (8) @(negedge reg_clk);

    // Report each control output
    passed = 0;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (in_reset_errors[index] == 0 && after_unknown[index] == 0 && after_samples[index] > 0) begin
        $display("%-14s  in reset 0 in %3d samples   after release known in %4d samples (%0d high)  PASS",
                 control_name(index), in_reset_samples[index], after_samples[index], after_ones[index]);
        passed++;
      end else begin
        $display("%-14s  %0d bad in reset, %0d bad of %0d after release, first %b at %0.3f ns (%s)  FAIL",
                 control_name(index), in_reset_errors[index], after_unknown[index], after_samples[index],
                 first_error_value[index], first_error_time[index], first_error_phase[index]);
        failed++;
      end
    end
    if (read_ok) begin
      $display("%-14s  ID read back as %h  PASS", "reg_rdata", read_value);
      passed++;
    end else begin
      $display("%-14s  ID read back as %h, expected %h  FAIL", "reg_rdata", read_value, ID_VALUE);
      failed++;
    end

    // Show unknown data bits, which the reset need not clear
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (m_axis_tdata[bit_index] !== 1'b0 && m_axis_tdata[bit_index] !== 1'b1) unknown_bits++;
      if (m_desc_tdata[bit_index] !== 1'b0 && m_desc_tdata[bit_index] !== 1'b1) unknown_bits++;
    end
    $display("note: m_axis_tdata and m_desc_tdata hold %0d unknown bits at the end", unknown_bits);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS: no control output is unknown after reset");
      $finish;
    end
    $display("FAIL: %0d of %0d checks failed after reset", failed, CONTROLS + 1);
    $fatal(1);
  end

endmodule
