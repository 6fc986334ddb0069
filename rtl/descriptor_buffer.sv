// Descriptor buffer
module descriptor_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         descriptor_valid,
  input  logic [127:0] descriptor_data,
  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,
  output logic [8:0]   level,
  output logic         credit_ok,
  output logic         count_descriptor
);

  localparam int DEPTH = 256;
  localparam int STAGES = 3;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   memory_count;
  logic [8:0]   memory_count_next;
  logic         read_issue;
  logic         read_pending;
  logic [127:0] read_data;
  logic [2:0]   stage_space;

  logic [STAGES-1:0] stage_valid;
  logic [127:0]      stage_data [STAGES];
  logic [STAGES:0]   padded_valid;
  logic [127:0]      padded_data [STAGES+1];
  logic [STAGES-1:0] shifted_valid;
  logic [127:0]      shifted_data [STAGES];
  logic [STAGES-1:0] arrive;
  logic              pop;

  // Count stage entries and the read in flight
  always_comb begin
    stage_space = 3'(STAGES) - {2'b00, read_pending};
    for (int i = 0; i < STAGES; i++) begin
      stage_space = stage_space - {2'b00, stage_valid[i]};
    end
  end

  // Read only in cycles without a write, and only into reserved stage space
  assign read_issue = !descriptor_valid && memory_count != 9'd0 && stage_space != 3'd0;

  sram_256x64 u_lo (
    .clk        (clk),
    .enable     (descriptor_valid | read_issue),
    .write      (descriptor_valid),
    .address    (descriptor_valid ? write_pointer : read_pointer),
    .write_data (descriptor_data[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_256x64 u_hi (
    .clk        (clk),
    .enable     (descriptor_valid | read_issue),
    .write      (descriptor_valid),
    .address    (descriptor_valid ? write_pointer : read_pointer),
    .write_data (descriptor_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // Update memory pointers
  always_comb begin
    memory_count_next = memory_count;
    if (descriptor_valid) begin
      memory_count_next = memory_count + 9'd1;
    end else if (read_issue) begin
      memory_count_next = memory_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      memory_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (descriptor_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      memory_count <= memory_count_next;
      read_pending <= read_issue;
    end
  end

  // Shift the stage queue on a handshake and append the read data
  assign pop = stage_valid[0] & m_desc_tready;

  always_comb begin
    padded_valid = {1'b0, stage_valid};
    for (int i = 0; i < STAGES; i++) begin
      padded_data[i] = stage_data[i];
    end
    padded_data[STAGES] = read_data;
    for (int i = 0; i < STAGES; i++) begin
      shifted_valid[i] = pop ? padded_valid[i + 1] : padded_valid[i];
      shifted_data[i] = pop ? padded_data[i + 1] : padded_data[i];
    end
    arrive[0] = read_pending & ~shifted_valid[0];
    for (int i = 1; i < STAGES; i++) begin
      arrive[i] = read_pending & ~shifted_valid[i] & shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        stage_valid[i] <= shifted_valid[i] | arrive[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      stage_data[i] <= arrive[i] ? read_data : shifted_data[i];
    end
  end

  // Drive the output register
  assign m_desc_tdata = stage_data[0];
  assign m_desc_tvalid = stage_valid[0] & ~rst;

  // Register level, credit and the handshake count
  // Credit counts memory space alone, because every write goes to the memory and the
  // stage registers fill only in cycles without a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      credit_ok <= 1'b0;
      count_descriptor <= 1'b0;
    end else begin
      level <= memory_count + 9'(read_pending) + 9'(stage_valid[0]) + 9'(stage_valid[1]) + 9'(stage_valid[2]);
      credit_ok <= memory_count_next <= 9'(DEPTH - 2);
      count_descriptor <= pop;
    end
  end

  // Check that a write never finds the memory full
  always_ff @(posedge clk) begin
    if (!rst && descriptor_valid) begin
      assert (memory_count < 9'(DEPTH))
        else $error("descriptor buffer overflow");
    end
  end

endmodule
