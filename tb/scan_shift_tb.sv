// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  // Bits compared beyond the search window: at the longest delay searched, this many output bits are
  // still matched against the input stream
  localparam int COMPARED = 256;
  localparam int MAX_CYCLES = 8192;

  // Ports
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
  logic         m_axis_tready = 1'b0;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  logic         m_desc_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  wire  [15:0]  scan_in;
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

  // Chain table from the report
  int expected_length [CHAINS];
  bit on_reg_clk [CHAINS];
  bit listed [CHAINS];
  int longest;
  int cycles;

  // Streams, one bit a shift cycle
  logic [MAX_CYCLES-1:0] stream_in [CHAINS];
  logic [MAX_CYCLES-1:0] stream_out [CHAINS];
  int recorded [CHAINS];
  logic [31:0] pattern [CHAINS];
  logic [15:0] drive_core = '0;
  logic [15:0] drive_reg = '0;
  int shifts_core = 0;
  int shifts_reg = 0;
  bit shifting = 1'b0;

  generate
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan_in
      assign scan_in[chain] = on_reg_clk[chain] ? drive_reg[chain] : drive_core[chain];
    end
  endgenerate

  // Clocks at the 100 MHz shift rate, reg_clk offset by 3 ns
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 reg_clk = ~reg_clk;
  end

  // Step a 32-bit Galois register, taps 32 22 2 1
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Sample the last stage, then present the next bit
  task automatic shift_domain(input bit register_domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && on_reg_clk[chain] == register_domain) begin
        stream_out[chain][recorded[chain]] = scan_out[chain];
        pattern[chain] = next_pattern(pattern[chain]);
        stream_in[chain][recorded[chain]] = pattern[chain][0];
        recorded[chain]++;
        if (register_domain) begin
          drive_reg[chain] = pattern[chain][0];
        end else begin
          drive_core[chain] = pattern[chain][0];
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (shifting && shifts_core < cycles) begin
      shift_domain(1'b0);
      shifts_core++;
      if (shifts_core % 256 == 0) $display("%0d of %0d shift cycles", shifts_core, cycles);

      // Toggle the functional inputs, which scan_en must block
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tkeep = $urandom;
      s_axis_tvalid = $urandom;
      s_axis_tuser = $urandom;
      m_axis_tready = $urandom;
      m_desc_tready = $urandom;
    end
  end

  always @(negedge reg_clk) begin
    if (shifting && shifts_reg < cycles) begin
      shift_domain(1'b1);
      shifts_reg++;
      reg_req = $urandom;
      reg_addr = $urandom;
    end
  end

  // Return whether the output stream is the input delayed and inverted as given
  function automatic bit stream_matches(int chain, int delay, bit inverted);
    for (int index = delay; index < recorded[chain]; index++) begin
      if (stream_out[chain][index] !== (stream_in[chain][index - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Count the bits that differ from the input delayed by the report's length
  function automatic int mismatches_at(int chain, int delay, bit inverted);
    int count = 0;
    for (int index = delay; index < recorded[chain]; index++) begin
      if (stream_out[chain][index] !== (stream_in[chain][index - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  string table_file;
  int file;
  int chain;
  int length;
  int register_domain;
  int passed;
  int failed;
  int measured;
  bit measured_inverted;
  bit expected_inverted;
  int differ;

  initial begin
    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", table_file);
      $fatal(1);
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", chain, length, register_domain) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $display("FAIL: bad chain table line %0d %0d %0d", chain, length, register_domain);
        $fatal(1);
      end
      expected_length[chain] = length;
      on_reg_clk[chain] = register_domain != 0;
      listed[chain] = 1'b1;
      if (length > longest) longest = length;
    end
    $fclose(file);

    // Seed each chain with its own pattern
    for (int index = 0; index < CHAINS; index++) begin
      pattern[index] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (index + 1));
      recorded[index] = 0;
      if (pattern[index] == 0) pattern[index] = 32'h1;
    end

    // Shift long enough to fill the longest chain, pass the search window, and compare COMPARED bits
    // more at its far end
    cycles = longest + MARGIN + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: a chain of %0d stages needs more than the %0d recorded cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
    $display("Shifting %0d cycles in each clock domain, scan_en = 1", cycles);
    repeat (2) @(posedge clk);
    shifting = 1'b1;
    wait (shifts_core >= cycles && shifts_reg >= cycles);
    shifting = 1'b0;

    // Measure each chain's delay and polarity
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $display("chain %2d  missing from the chain report                       FAIL", index);
        failed++;
        continue;
      end
      measured = -1;
      for (int delay = 1; delay <= longest + MARGIN && measured < 0; delay++) begin
        if (stream_matches(index, delay, delay % 2)) begin
          measured = delay;
          measured_inverted = delay % 2;
        end else if (stream_matches(index, delay, !(delay % 2))) begin
          measured = delay;
          measured_inverted = !(delay % 2);
        end
      end
      expected_inverted = expected_length[index] % 2;
      differ = mismatches_at(index, expected_length[index], expected_inverted);
      if (measured == expected_length[index] && measured_inverted == expected_inverted && differ == 0) begin
        $display("chain %2d  %-7s  length %4d (report %4d)  %-8s  PASS", index,
                 on_reg_clk[index] ? "reg_clk" : "clk", measured, expected_length[index],
                 measured_inverted ? "inverted" : "true");
        passed++;
      end else if (measured < 0) begin
        $display("chain %2d  %-7s  no delay up to %0d matches (report %4d, %0d of %0d bits differ)  FAIL",
                 index, on_reg_clk[index] ? "reg_clk" : "clk", longest + MARGIN, expected_length[index],
                 differ, recorded[index] - expected_length[index]);
        failed++;
      end else begin
        $display("chain %2d  %-7s  length %4d (report %4d)  %-8s  FAIL", index,
                 on_reg_clk[index] ? "reg_clk" : "clk", measured, expected_length[index],
                 measured_inverted ? "inverted" : "true");
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS: all %0d chains shift with the reported lengths", passed);
      $finish;
    end
    $display("FAIL: %0d of %0d chains do not shift as reported", failed, CHAINS);
    $fatal(1);
  end

endmodule
