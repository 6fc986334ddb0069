// Boundary bank slice
module bank_slice #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       issue_valid,
  input  logic [8*LANES-1:0]         issue_data,
  input  logic [4:0]                 issue_count,
  input  logic [4:0]                 issue_start,
  input  logic [2:0]                 issue_entry,
  input  logic                       issue_replay,
  input  logic                       issue_message,
  input  logic [1:0]                 issue_pending,
  input  logic                       flush,

  output logic                       win_valid,
  output logic [3:0]                 win_lane,
  output logic                       win_close,
  output logic                       m_valid,

  input  logic                       bank_swap,
  input  logic                       bank_from_staging,
  input  logic                       bank_from_read,
  input  logic                       staging_from_read,
  input  logic                       fresh,
  input  logic                       stack_read,
  input  logic                       stack_read_state,
  input  logic                       stack_write,
  input  logic                       stack_write_state,
  input  logic [7:0]                 stack_address,
  input  logic [66:0]                part_state_write,
  output logic [66:0]                part_state_read,
  output logic [6:0]                 bank_length,

  input  logic                       collect_valid,
  input  logic [3:0]                 collect_rotate,
  input  logic [2:0]                 collect_chunk,
  input  logic [2*LANES-1:0]         collect_enable,
  input  logic [6:0]                 collect_length,

  input  logic [11:0]                context_in,
  output logic [11:0]                context_out,
  input  logic                       context_load
);

  localparam int BYTES = 70;
  localparam int DIAGONALS = BYTES + LANES;
  localparam int END_LANES = BYTES + 2;
  localparam logic [7:0] CR = 8'h0d;
  localparam logic [7:0] LF = 8'h0a;
  localparam logic [7:0] DASH = 8'h2d;

  logic [BYTES-1:0][7:0]   bank;
  logic [BYTES-1:0][7:0]   staging;
  logic [6:0]              staging_length;
  logic [BYTES-1:0][7:0]   staging_merged;
  logic [6:0]              staging_length_merged;

  // An open delimiter is kept as the lane of its last byte, counted from the next beat
  logic                    carry_open;
  logic [6:0]              carry_end;
  logic [2:0]              carry_prefix;
  logic                    snapshot_open;
  logic [6:0]              snapshot_end;
  logic [2:0]              snapshot_prefix;

  // Start mask of a freshly loaded bank
  logic                    mask_active;
  logic [2:0]              mask_entry;
  logic [4:0]              mask_start;
  logic                    mask_load;
  logic                    mask_hit;

  assign mask_load = fresh & issue_valid & issue_replay;
  assign mask_hit = mask_active & issue_replay & (issue_entry == mask_entry);

  // The mask follows the queue entry, because a next beat can be issued between two replays
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_active <= 1'b0;
    end else if (mask_load) begin
      mask_active <= 1'b1;
    end else if (issue_valid & ~issue_replay & (issue_entry == mask_entry)) begin
      mask_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load) begin
      mask_entry <= issue_entry;
      mask_start <= issue_start;
    end
  end

  // I1 registers
  logic                    pass_valid;
  logic [LANES-1:0][7:0]   pass_data;
  logic [4:0]              pass_count;
  logic [LANES-1:0]        pass_lanes;
  logic [4:0]              pass_start;
  logic [4:0]              pass_mask;
  logic                    pass_clear;
  logic                    pass_restore;
  logic                    pass_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_data <= issue_data;
    pass_count <= issue_count;
    for (int t = 0; t < LANES; t++) begin
      pass_lanes[t] <= t < int'(issue_count);
    end
    pass_start <= issue_start;
    pass_clear <= issue_message & (issue_start == 5'd0) & (issue_pending == 2'd0);
    pass_restore <= issue_replay | (issue_pending != 2'd0);
    pass_pending <= issue_pending != 2'd0;
    if (mask_load) begin
      pass_mask <= issue_start;
    end else if (mask_hit) begin
      pass_mask <= mask_start;
    end else begin
      pass_mask <= 5'd0;
    end
  end

  // Classify lanes
  logic                    bank_present;
  logic                    pass_search;
  logic [LANES-1:0]        is_cr;
  logic [LANES-1:0]        is_lf;
  logic [LANES-1:0]        is_dash;
  logic [LANES-1:0]        in_range;
  logic [LANES-1:0]        start_allowed;
  logic [LANES-1:0]        end_allowed;

  assign bank_present = bank_length != 7'd0;
  assign pass_search = bank_present & ~pass_pending;

  always_comb begin
    for (int t = 0; t < LANES; t++) begin
      is_cr[t] = pass_data[t] == CR;
      is_lf[t] = pass_data[t] == LF;
      is_dash[t] = pass_data[t] == DASH;
      in_range[t] = t >= int'(pass_start) && pass_lanes[t];
      start_allowed[t] = t >= int'(pass_mask) && pass_lanes[t] && pass_search;
    end
    end_allowed[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      end_allowed[i] = ((is_dash[i-1] & is_dash[i]) | (is_cr[i-1] & is_lf[i])) & in_range[i] & pass_search;
    end
  end

  // Find boundary starts behind CR LF "--"
  logic [LANES-1:0]        start_inside;
  logic [3:0]              start_carried;

  always_comb begin
    start_inside = '0;
    for (int j = 4; j < LANES; j++) begin
      start_inside[j] = is_cr[j-4] & is_lf[j-3] & is_dash[j-2] & is_dash[j-1] & start_allowed[j];
    end
    start_carried[0] = start_allowed[0];
    start_carried[1] = is_dash[0] & start_allowed[1];
    start_carried[2] = is_dash[0] & is_dash[1] & start_allowed[2];
    start_carried[3] = is_lf[0] & is_dash[1] & is_dash[2] & start_allowed[3];
  end

  // Compare the bank with every lane
  logic [BYTES-1:0]        row_unused;
  logic [DIAGONALS-1:0]    run;

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      row_unused[b] = b >= int'(bank_length);
    end
  end

  // Diagonal n holds bank byte n-LANES+1+t in lane t; bytes past the length and lanes past the count always hit
  for (genvar n = 0; n < DIAGONALS; n++) begin : g_diagonal
    logic [LANES-1:0] hit;
    for (genvar t = 0; t < LANES; t++) begin : g_lane
      localparam int ROW = n - LANES + 1 + t;
      if (ROW >= 0 && ROW < BYTES) begin : g_cell
        assign hit[t] = (bank[ROW] == pass_data[t]) | row_unused[ROW] | ~pass_lanes[t];
      end else begin : g_outside
        assign hit[t] = 1'b1;
      end
    end
    assign run[n] = &hit;
  end

  // Reorder the runs by end lane, where end lane e holds the diagonal that starts bank byte L+1-e in lane 0
  logic [2*DIAGONALS-1:0]  run_reversed;
  logic [END_LANES-1:0]    run_by_end;
  logic [6:0]              length_complement;

  always_comb begin
    run_reversed = '1;
    for (int n = 0; n < DIAGONALS; n++) begin
      run_reversed[DIAGONALS-n] = run[n];
    end
  end

  assign length_complement = 7'(BYTES) - bank_length;
  assign run_by_end = END_LANES'(run_reversed >> length_complement);

  // Find ends of open delimiters
  logic [LANES-1:0]        carry_event;
  logic                    lane0_close;
  logic                    lane0_open;

  always_comb begin
    carry_event = run_by_end[LANES-1:0] & end_allowed;
  end

  assign lane0_close = in_range[0] & is_dash[0] & pass_search;
  assign lane0_open = in_range[0] & is_lf[0] & pass_search;

  // Find delimiters that start in this beat, indexed by the lane of the first boundary byte
  logic [LANES-1:0]        start_end_allowed;
  logic [LANES-1:0]        start_close;
  logic [LANES-1:0]        start_event;

  assign start_end_allowed = (end_allowed >> bank_length) >> 1;
  assign start_close = (is_dash >> bank_length) >> 1;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      start_event[j] = run[LANES-1-j] & start_end_allowed[j]
                     & (j < 4 ? start_carried[j % 4] : start_inside[j]);
    end
  end

  // Find delimiters still open at the last lane
  logic                    last_tail;
  logic [END_LANES-1:0]    carry_alive;
  logic [LANES-1:0]        start_alive;
  logic                    free_alive;
  logic [6:0]              free_end;
  logic [3:0]              prefix_alive;
  logic [6:0]              end_base;

  always_comb begin
    last_tail = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      if (t == int'(pass_count) - 1) begin
        last_tail = is_dash[t] | is_cr[t];
      end
    end
  end

  // Keep every open delimiter in an event-only pass, so that the pass leaves its carry unchanged
  always_comb begin
    for (int e = 0; e < END_LANES; e++) begin
      carry_alive[e] = pass_pending
                     | (run_by_end[e] & (e > int'(pass_count) || (e == int'(pass_count) && last_tail)));
    end
  end

  assign end_base = bank_length + 7'd1 - 7'(pass_count);

  always_comb begin
    free_alive = 1'b0;
    free_end = 7'd0;
    for (int j = 0; j < LANES; j++) begin
      start_alive[j] = run[LANES-1-j]
                     & (j + int'(bank_length) + 1 > int'(pass_count)
                        || (j + int'(bank_length) + 1 == int'(pass_count) && last_tail));
      if (j >= 4 && start_alive[j] && start_inside[j]) begin
        free_alive = 1'b1;
        free_end = free_end | (end_base + 7'(j));
      end
    end
  end

  assign prefix_alive = start_alive[3:0] & start_carried;

  // Prefix state at the last lane for each carried prefix state
  logic [3:0]              last_cr;
  logic [2:0]              last_lf;
  logic [1:0]              last_dash;
  logic [3:1]              last_inside;
  logic [4:0][2:0]         prefix_next;

  always_comb begin
    last_cr = '0;
    last_lf = '0;
    last_dash = '0;
    for (int u = 1; u < 4; u++) begin
      last_inside[u] = int'(pass_count) > u;
    end
    for (int t = 0; t < LANES; t++) begin
      for (int u = 0; u < 4; u++) begin
        if (t == int'(pass_count) - 1 - u) begin
          last_cr[u] = is_cr[t];
        end
      end
      for (int u = 0; u < 3; u++) begin
        if (t == int'(pass_count) - 1 - u) begin
          last_lf[u] = is_lf[t];
        end
      end
      for (int u = 0; u < 2; u++) begin
        if (t == int'(pass_count) - 1 - u) begin
          last_dash[u] = is_dash[t];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p <= 4; p++) begin
      logic full;
      logic three;
      logic two;
      full = last_dash[0] & (last_inside[1]
             ? last_dash[1] & (last_inside[2]
               ? last_lf[2] & (last_inside[3] ? last_cr[3] : p == 1)
               : p == 2)
             : p == 3);
      three = last_dash[0] & (last_inside[1]
              ? last_lf[1] & (last_inside[2] ? last_cr[2] : p == 1)
              : p == 2);
      two = last_lf[0] & (last_inside[1] ? last_cr[1] : p == 1);
      if (pass_pending) begin
        prefix_next[p] = 3'(p);
      end else if (full) begin
        prefix_next[p] = 3'd4;
      end else if (three) begin
        prefix_next[p] = 3'd3;
      end else if (two) begin
        prefix_next[p] = 3'd2;
      end else if (last_cr[0]) begin
        prefix_next[p] = 3'd1;
      end else begin
        prefix_next[p] = 3'd0;
      end
    end
  end

  // C registers
  logic                    match_valid;
  logic                    match_clear;
  logic                    match_restore;
  logic [4:0]              match_shift;
  logic [6:0]              match_length;
  logic [6:0]              match_end_base;
  logic [LANES-1:0]        match_carry_event;
  logic                    match_lane0_close;
  logic                    match_lane0_open;
  logic [LANES-1:0]        match_dash;
  logic [LANES-1:0]        match_start_event;
  logic [LANES-1:0]        match_start_close;
  logic [END_LANES-1:0]    match_carry_alive;
  logic                    match_free_alive;
  logic [6:0]              match_free_end;
  logic [3:0]              match_prefix_alive;
  logic [4:0][2:0]         match_prefix_next;
  logic [LANES-1:0][7:0]   match_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= pass_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    match_clear <= pass_clear;
    match_restore <= pass_restore;
    match_shift <= pass_pending ? 5'd0 : pass_count;
    match_length <= bank_length;
    match_end_base <= end_base;
    match_carry_event <= carry_event;
    match_lane0_close <= lane0_close;
    match_lane0_open <= lane0_open;
    match_dash <= is_dash;
    match_start_event <= start_event;
    match_start_close <= start_close;
    match_carry_alive <= carry_alive;
    match_free_alive <= free_alive;
    match_free_end <= free_end;
    match_prefix_alive <= prefix_alive;
    match_prefix_next <= prefix_next;
    match_data <= pass_data;
  end

  // Select the carry of the pass in M
  logic                    match_live;
  logic                    open_in;
  logic [6:0]              end_in;
  logic [2:0]              prefix_in;
  logic [4:0]              prefix_hot;

  assign match_live = match_valid & ~flush;
  assign m_valid = match_live;

  always_comb begin
    if (match_clear) begin
      open_in = 1'b0;
      end_in = 7'd0;
      prefix_in = 3'd0;
    end else if (match_restore) begin
      open_in = snapshot_open;
      end_in = snapshot_end;
      prefix_in = snapshot_prefix;
    end else begin
      open_in = carry_open;
      end_in = carry_end;
      prefix_in = carry_prefix;
    end
    for (int p = 0; p <= 4; p++) begin
      prefix_hot[p] = prefix_in == 3'(p);
    end
  end

  // An open delimiter ends before any delimiter that starts in the beat, and a carried prefix before a free start
  logic [LANES-1:0]        carry_event_lane;
  logic                    carry_fire;
  logic                    carry_close;
  logic                    prefix_fire;
  logic [3:0]              prefix_lane;
  logic                    prefix_close;
  logic [LANES-1:4]        free_first;
  logic                    free_fire;
  logic [3:0]              free_lane;
  logic                    free_close;

  always_comb begin
    carry_event_lane = match_carry_event;
    carry_event_lane[0] = prefix_hot[1] ? match_lane0_open : match_lane0_close;
    carry_fire = open_in & (end_in[6:4] == 3'd0) & carry_event_lane[end_in[3:0]];
    carry_close = match_dash[end_in[3:0]];

    prefix_fire = 1'b0;
    prefix_lane = 4'd0;
    prefix_close = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (prefix_hot[4-j]) begin
        prefix_fire = match_start_event[j];
        prefix_lane = 4'(match_length + 7'(j) + 7'd1);
        prefix_close = match_start_close[j];
      end
    end

    free_lane = 4'd0;
    free_close = 1'b0;
    for (int j = 4; j < LANES; j++) begin
      free_first[j] = match_start_event[j] & ~|(match_start_event[LANES-1:4] & (LANES-4)'((1 << (j - 4)) - 1));
      free_lane = free_lane | (free_first[j] ? 4'(match_length + 7'(j) + 7'd1) : 4'd0);
      free_close = free_close | (free_first[j] & match_start_close[j]);
    end
    free_fire = |match_start_event[LANES-1:4];
  end

  // Report the first delimiter
  always_comb begin
    win_valid = match_live & (carry_fire | prefix_fire | free_fire);
    if (carry_fire) begin
      win_lane = end_in[3:0];
      win_close = carry_close;
    end else if (prefix_fire) begin
      win_lane = prefix_lane;
      win_close = prefix_close;
    end else begin
      win_lane = free_lane;
      win_close = free_close;
    end
  end

  // Carry at the last lane
  logic [127:0]            alive_by_end;
  logic                    carry_continues;
  logic                    prefix_continues;
  logic [6:0]              prefix_end;
  logic                    open_out;
  logic [6:0]              end_out;
  logic [2:0]              prefix_out;

  assign alive_by_end = 128'(match_carry_alive);
  assign carry_continues = open_in & alive_by_end[end_in];

  always_comb begin
    prefix_continues = 1'b0;
    prefix_end = 7'd0;
    for (int j = 0; j < 4; j++) begin
      if (prefix_hot[4-j]) begin
        prefix_continues = match_prefix_alive[j];
        prefix_end = match_end_base + 7'(j);
      end
    end
    prefix_out = 3'd0;
    for (int p = 0; p <= 4; p++) begin
      prefix_out = prefix_out | (prefix_hot[p] ? match_prefix_next[p] : 3'd0);
    end
  end

  always_comb begin
    open_out = carry_continues | prefix_continues | match_free_alive;
    if (carry_continues) begin
      end_out = end_in - 7'(match_shift);
    end else if (prefix_continues) begin
      end_out = prefix_end;
    end else begin
      end_out = match_free_end;
    end
  end

  // Carry and snapshot registers
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_open <= 1'b0;
      carry_end <= 7'd0;
      carry_prefix <= 3'd0;
      snapshot_open <= 1'b0;
      snapshot_end <= 7'd0;
      snapshot_prefix <= 3'd0;
    end else if (context_load) begin
      carry_open <= context_in[10];
      carry_end <= context_in[9:3];
      carry_prefix <= context_in[2:0];
      snapshot_open <= context_in[10];
      snapshot_end <= context_in[9:3];
      snapshot_prefix <= context_in[2:0];
    end else begin
      if (match_live) begin
        carry_open <= open_out;
        carry_end <= end_out;
        carry_prefix <= prefix_out;
        snapshot_open <= open_in;
        snapshot_end <= end_in;
        snapshot_prefix <= prefix_in;
      end
      if (fresh) begin
        carry_open <= 1'b0;
        snapshot_open <= 1'b0;
      end
    end
  end

  assign context_out = {1'b0, carry_open, carry_end, carry_prefix};

  // Window of the pass in A
  logic [LANES-1:0][7:0]   apply_data;
  logic [LANES-1:0][7:0]   rotated;

  always_ff @(posedge clk) begin
    apply_data <= match_data;
  end

  // Move window lane j to staging lane j + collect_rotate
  assign rotated = (8*LANES)'(({apply_data, apply_data} << {collect_rotate, 3'b000}) >> (8*LANES));

  // Collect boundary bytes into staging
  always_comb begin
    for (int n = 0; n < BYTES; n++) begin
      if (collect_valid
          && ((int'(collect_chunk) == n / LANES && collect_enable[n % LANES])
              || (int'(collect_chunk) + 1 == n / LANES && collect_enable[LANES + n % LANES]))) begin
        staging_merged[n] = rotated[n % LANES];
      end else begin
        staging_merged[n] = staging[n];
      end
    end
    staging_length_merged = collect_valid ? collect_length : staging_length;
  end

  // Stack group
  logic [4:0][127:0]       stack_read_data;
  logic [4:0][127:0]       stack_write_data;
  logic                    read_any;
  logic                    write_any;
  logic [BYTES-1:0][7:0]   read_bytes;
  logic [6:0]              read_length;

  assign read_any = stack_read | stack_read_state;
  assign write_any = stack_write | stack_write_state;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stack_write_data[i] = staging_merged[16*i +: 16];
    end
    if (stack_write) begin
      stack_write_data[4] = {6'd0, part_state_write, staging_length_merged, staging_merged[69:64]};
    end else begin
      stack_write_data[4] = {6'd0, part_state_write, bank_length, bank[69:64]};
    end
  end

  sram_256x128 u_stack_0 (
    .clk        (clk),
    .enable     (stack_read | stack_write),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data[0]),
    .read_data  (stack_read_data[0])
  );

  sram_256x128 u_stack_1 (
    .clk        (clk),
    .enable     (stack_read | stack_write),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data[1]),
    .read_data  (stack_read_data[1])
  );

  sram_256x128 u_stack_2 (
    .clk        (clk),
    .enable     (stack_read | stack_write),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data[2]),
    .read_data  (stack_read_data[2])
  );

  sram_256x128 u_stack_3 (
    .clk        (clk),
    .enable     (stack_read | stack_write),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data[3]),
    .read_data  (stack_read_data[3])
  );

  sram_256x128 u_stack_4 (
    .clk        (clk),
    .enable     (read_any | write_any),
    .write      (write_any),
    .address    (stack_address),
    .write_data (stack_write_data[4]),
    .read_data  (stack_read_data[4])
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_bytes[16*i +: 16] = stack_read_data[i];
    end
    read_bytes[69:64] = stack_read_data[4][47:0];
    read_length = stack_read_data[4][54:48];
  end

  assign part_state_read = stack_read_data[4][121:55];

  // Bank and staging registers
  always_ff @(posedge clk) begin
    if (bank_swap | bank_from_staging) begin
      bank <= staging_merged;
    end else if (bank_from_read) begin
      bank <= read_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_swap) begin
      staging <= bank;
    end else if (staging_from_read) begin
      staging <= read_bytes;
    end else begin
      staging <= staging_merged;
    end
  end

  // An empty length finds nothing, so the slice is quiet before its first load
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_length <= 7'd0;
      staging_length <= 7'd0;
    end else begin
      if (bank_swap | bank_from_staging) begin
        bank_length <= staging_length_merged;
      end else if (bank_from_read) begin
        bank_length <= read_length;
      end
      if (bank_swap) begin
        staging_length <= bank_length;
      end else if (staging_from_read) begin
        staging_length <= read_length;
      end else begin
        staging_length <= staging_length_merged;
      end
    end
  end

  // Check command exclusions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_any && write_any))
        else $error("stack read and write in one cycle");
      assert (!(context_load && match_live))
        else $error("context load with a live pass in M");
    end
  end

endmodule
