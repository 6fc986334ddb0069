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

  // Output ring: the head register is at the port, arrivals go to the tail
  logic [1:0]        stage_count;
  logic              output_valid;
  logic [STAGES-1:0] head;
  logic [STAGES-1:0] tail;
  logic [127:0]      stage_data [STAGES];
  logic              pop;

  // Count stage entries and the read in flight
  assign stage_space = 3'(STAGES) - {2'b00, read_pending} - {1'b0, stage_count};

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

  // Write the read data at the tail
  //
  // Space was reserved when the read was issued, so the tail is free. The
  // stage registers never shift, which keeps m_desc_tready off their enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (read_pending && tail[i]) begin
        stage_data[i] <= read_data;
      end
    end
  end

  // Advance the head on a handshake
  assign pop = output_valid & m_desc_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= STAGES'(1);
      tail <= STAGES'(1);
      stage_count <= 2'd0;
      output_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[STAGES-2:0], head[STAGES-1]};
      end
      if (read_pending) begin
        tail <= {tail[STAGES-2:0], tail[STAGES-1]};
      end
      stage_count <= stage_count + 2'(read_pending) - 2'(pop);
      output_valid <= read_pending | (pop ? stage_count[1] : output_valid);
    end
  end

  // Drive the output from the head register
  always_comb begin
    m_desc_tdata = '0;
    for (int i = 0; i < STAGES; i++) begin
      m_desc_tdata = m_desc_tdata | (head[i] ? stage_data[i] : 128'd0);
    end
  end

  assign m_desc_tvalid = output_valid & ~rst;

  // Register level, credit and the handshake count
  // Credit counts memory space alone, because every write goes to the memory and the
  // stage registers fill only in cycles without a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      credit_ok <= 1'b0;
      count_descriptor <= 1'b0;
    end else begin
      level <= memory_count + 9'(read_pending) + 9'(stage_count);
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
