// Boundary bank slice
module bank_slice #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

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
  localparam int MATCHED = BYTES + 2;
  localparam logic [7:0] CR = 8'h0d;
  localparam logic [7:0] LF = 8'h0a;
  localparam logic [7:0] DASH = 8'h2d;

  logic [BYTES-1:0][7:0]   bank;
  logic [BYTES-1:0][7:0]   staging;
  logic [6:0]              staging_length;
  logic [BYTES-1:0][7:0]   staging_merged;
  logic [6:0]              staging_length_merged;
  logic [6:0]              length_next;
  logic [BYTES-1:0]        row_unused;
  logic                    bank_present;
  logic [6:0]              start_shift;

  // The carry counts the bytes of boundary and tail matched by the open delimiter, 0 when none is open
  logic [6:0]              carry_bank;
  logic [16:0]             carry_bank_hot;
  logic [2:0]              carry_prefix;
  logic [4:0]              carry_prefix_hot;
  logic [6:0]              snapshot_bank;
  logic [16:0]             snapshot_bank_hot;
  logic [2:0]              snapshot_prefix;
  logic [4:0]              snapshot_prefix_hot;

  // Split a count into one-hot eighths and one-hot remainders, so that M selects in two gate levels
  function automatic logic [16:0] bank_decode(logic [6:0] value);
    logic [16:0] hot;
    hot = '0;
    for (int h = 0; h < 9; h++) begin
      hot[8+h] = value[6:3] == 4'(h);
    end
    for (int l = 0; l < 8; l++) begin
      hot[l] = value[2:0] == 3'(l);
    end
    return hot;
  endfunction

  // Keep the prefix states one-hot as well, for the winner in M
  function automatic logic [4:0] prefix_decode(logic [2:0] value);
    logic [4:0] hot;
    for (int p = 0; p <= 4; p++) begin
      hot[p] = value == 3'(p);
    end
    return hot;
  endfunction

  function automatic logic bank_select(logic [16:0] hot, logic [MATCHED-1:0] flags);
    logic found;
    found = 1'b0;
    for (int h = 0; h < 9; h++) begin
      found = found | (hot[8+h] & |(hot[7:0] & flags[8*h +: 8]));
    end
    return found;
  endfunction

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
  logic [3:0]              pass_last;
  logic [LANES-1:0]        pass_last_hot;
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
    pass_last <= 4'(issue_count - 5'd1);
    for (int t = 0; t < LANES; t++) begin
      pass_lanes[t] <= t < int'(issue_count);
      pass_last_hot[t] <= t == int'(issue_count) - 1;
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
  logic                    pass_search;
  logic [LANES-1:0]        is_cr;
  logic [LANES-1:0]        is_lf;
  logic [LANES-1:0]        is_dash;
  logic [LANES-1:0]        in_range;
  logic [LANES-1:0]        start_allowed;
  logic [LANES-1:0]        end_allowed;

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
  logic [DIAGONALS-1:0]    run;

  // Diagonal n compares bank byte n-LANES+1+t with lane t. Bytes past the length and lanes past the
  // count always hit, so that a run ends with the boundary or the beat.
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

  // Find the ends of carried delimiters, indexed by the bytes matched before the beat
  logic [MATCHED-1:0]      run_matched;
  logic [2*MATCHED+LANES-1:0] end_allowed_spread;
  logic [MATCHED-1:0]      end_allowed_matched;
  logic [MATCHED-1:0]      carry_event;
  logic                    lane0_close;
  logic                    lane0_open;

  // Move the early condition of lane L+1-k to position k, so that no shift follows the compares
  always_comb begin
    end_allowed_spread = '0;
    for (int i = 0; i < LANES; i++) begin
      end_allowed_spread[MATCHED+LANES-1-i] = end_allowed[i];
    end
  end

  assign end_allowed_matched = MATCHED'((end_allowed_spread << bank_length) >> (MATCHED + LANES - 2));

  always_comb begin
    for (int k = 0; k < MATCHED; k++) begin
      run_matched[k] = (k + LANES - 1 < DIAGONALS) ? run[k+LANES-1] : 1'b1;
    end
    carry_event = run_matched & end_allowed_matched;
    carry_event[0] = 1'b0;
  end

  assign lane0_close = in_range[0] & is_dash[0] & pass_search;
  assign lane0_open = in_range[0] & is_lf[0] & pass_search;

  // Find delimiters that start in this beat, indexed by the lane of the first boundary byte
  logic [LANES-1:0]        start_end_allowed;
  logic [LANES-1:0]        start_close;
  logic [LANES-1:0]        start_event;

  assign start_end_allowed = end_allowed >> start_shift;
  assign start_close = is_dash >> start_shift;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      start_event[j] = run[LANES-1-j] & start_end_allowed[j]
                     & (j < 4 ? start_carried[j % 4] : start_inside[j]);
    end
  end

  // Find delimiters still open at the last lane
  logic                    last_tail;
  logic [MATCHED+LANES-1:0] row_inside;
  logic [MATCHED+LANES-1:0] row_tail;
  logic [MATCHED-1:0]      carry_inside;
  logic [MATCHED-1:0]      carry_tail;
  logic [LANES-1:0]        start_inside_last;
  logic [LANES-1:0]        start_tail_last;
  logic [MATCHED-1:0]      carry_alive;
  logic [LANES-1:0]        start_alive;
  logic [LANES-1:4]        free_alive;
  logic [3:0]              prefix_alive;

  assign last_tail = |(pass_last_hot & (is_dash | is_cr));

  // Mark the rows of the boundary and the row of the first tail byte
  always_comb begin
    row_inside = '0;
    row_tail = '0;
    for (int b = 0; b < BYTES; b++) begin
      row_inside[b] = ~row_unused[b];
      row_tail[b] = row_unused[b] & (b == 0 || ~row_unused[(b + BYTES - 1) % BYTES]);
    end
    row_tail[BYTES] = ~row_unused[BYTES-1];
  end

  // Look up the row in the last lane, which is k+last for a carried delimiter
  // and last-j for a start in lane j
  assign carry_inside = MATCHED'(row_inside >> pass_last);
  assign carry_tail = MATCHED'(row_tail >> pass_last);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      start_inside_last[j] = row_inside[LANES-1-j];
      start_tail_last[j] = row_tail[LANES-1-j];
    end
  end

  // A delimiter stays open when its last lane holds a boundary byte, or the first tail byte
  always_comb begin
    logic [LANES-1:0] inside_shifted;
    logic [LANES-1:0] tail_shifted;
    inside_shifted = start_inside_last >> (4'(LANES - 1) - pass_last);
    tail_shifted = start_tail_last >> (4'(LANES - 1) - pass_last);
    for (int k = 0; k < MATCHED; k++) begin
      carry_alive[k] = pass_pending | (run_matched[k] & (carry_inside[k] | (carry_tail[k] & last_tail)));
    end
    carry_alive[0] = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      start_alive[j] = run[LANES-1-j] & (inside_shifted[j] | (tail_shifted[j] & last_tail));
    end
  end

  assign free_alive = start_alive[LANES-1:4] & start_inside[LANES-1:4];
  assign prefix_alive = start_alive[3:0] & start_carried;

  // Prefix state at the last lane for each carried prefix state, from the pass's bytes in every
  // pass: a pending pass whose action lies in the last valid lane is the beat's last pass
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
      if (full) begin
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

  // Find the first free start, which comes after any carried one
  logic [LANES-1:4]        free_first;
  logic [LANES-1:0][3:0]   start_lane;
  logic [LANES-1:0]        dash_by_bank;

  always_comb begin
    for (int j = 4; j < LANES; j++) begin
      free_first[j] = start_event[j] & ~|(start_event[LANES-1:4] & (LANES-4)'((1 << (j - 4)) - 1));
    end
  end

  // Give each start lane its event lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      start_lane[j] = 4'(bank_length + 7'(j) + 7'd1);
    end
  end

  // Index the dashes by carry count modulo 16, because count k ends in lane L+1-k
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      dash_by_bank[m] = is_dash[4'(bank_length + 7'd1 - 7'(m))];
    end
  end

  // C registers
  logic                    match_valid;
  logic [4:0]              match_count;
  logic [4:0]              match_shift;
  logic [MATCHED-1:0]      match_carry_event;
  logic                    match_lane0_close;
  logic                    match_lane0_open;
  logic [3:0]              match_start_event;
  logic [LANES-1:4]        match_free_first;
  logic                    match_free_fire;
  logic [LANES-1:0][3:0]   match_start_lane;
  logic [3:0]              match_lane_base;
  logic [16:0]             match_lane0_hot;
  logic [LANES-1:0]        match_dash_by_bank;
  logic [LANES-1:0]        match_start_close;
  logic [MATCHED-1:0]      match_carry_alive;
  logic [LANES-1:4]        match_free_alive;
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
    match_count <= pass_count;
    match_shift <= pass_pending ? 5'd0 : pass_count;
    match_carry_event <= carry_event;
    match_lane0_close <= lane0_close;
    match_lane0_open <= lane0_open;
    match_dash_by_bank <= dash_by_bank;
    match_start_event <= start_event[3:0];
    match_free_first <= free_first;
    match_free_fire <= |start_event[LANES-1:4];
    match_start_lane <= start_lane;
    match_lane_base <= 4'(bank_length + 7'd1);
    match_lane0_hot <= bank_decode(bank_length + 7'd1);
    match_start_close <= start_close;
    match_carry_alive <= carry_alive;
    match_free_alive <= free_alive;
    match_prefix_alive <= prefix_alive;
    match_prefix_next <= prefix_next;
    match_data <= pass_data;
  end

  // The carry register already holds the carry of the pass in M
  logic                    match_live;
  logic [4:0]              prefix_hot;

  assign match_live = match_valid & ~flush;
  assign m_valid = match_live;
  assign prefix_hot = carry_prefix_hot;

  // A carried delimiter ends before any that starts in the beat, and a carried prefix before a free start
  logic                    carry_fire;
  logic [3:0]              carry_lane;
  logic                    carry_close;
  logic                    prefix_fire;
  logic [3:0]              prefix_lane;
  logic                    prefix_close;
  logic                    free_fire;
  logic [3:0]              free_lane;
  logic                    free_close;

  always_comb begin
    carry_fire = bank_select(carry_bank_hot, match_carry_event)
               | (|(carry_bank_hot[16:8] & match_lane0_hot[16:8])
                  & |(carry_bank_hot[7:0] & match_lane0_hot[7:0])
                  & (prefix_hot[1] ? match_lane0_open : match_lane0_close));
    carry_lane = match_lane_base - carry_bank[3:0];
    carry_close = match_dash_by_bank[carry_bank[3:0]];

    prefix_fire = 1'b0;
    prefix_lane = 4'd0;
    prefix_close = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (prefix_hot[4-j]) begin
        prefix_fire = match_start_event[j];
        prefix_lane = match_start_lane[j];
        prefix_close = match_start_close[j];
      end
    end

    free_lane = 4'd0;
    free_close = 1'b0;
    for (int j = 4; j < LANES; j++) begin
      free_lane = free_lane | (match_free_first[j] ? match_start_lane[j] : 4'd0);
      free_close = free_close | (match_free_first[j] & match_start_close[j]);
    end
    free_fire = match_free_fire;
  end

  // Report the first delimiter
  always_comb begin
    win_valid = match_live & (carry_fire | prefix_fire | free_fire);
    if (carry_fire) begin
      win_lane = carry_lane;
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
  logic                    carry_continues;
  logic                    prefix_continues;
  logic [4:0]              prefix_bank;
  logic [4:0]              free_bank;
  logic [6:0]              bank_out;
  logic [2:0]              prefix_out;

  assign carry_continues = bank_select(carry_bank_hot, match_carry_alive);

  always_comb begin
    prefix_continues = 1'b0;
    prefix_bank = 5'd0;
    for (int j = 0; j < 4; j++) begin
      if (prefix_hot[4-j]) begin
        prefix_continues = match_prefix_alive[j];
        prefix_bank = match_count - 5'(j);
      end
    end
    prefix_out = 3'd0;
    for (int p = 0; p <= 4; p++) begin
      prefix_out = prefix_out | (prefix_hot[p] ? match_prefix_next[p] : 3'd0);
    end
  end

  // At most one boundary started in the beat is still open at its last lane
  always_comb begin
    free_bank = 5'd0;
    for (int j = 4; j < LANES; j++) begin
      free_bank = free_bank | (match_free_alive[j] ? match_count - 5'(j) : 5'd0);
    end
  end

  always_comb begin
    if (carry_continues) begin
      bank_out = carry_bank + 7'(match_shift);
    end else if (prefix_continues) begin
      bank_out = 7'(prefix_bank);
    end else begin
      bank_out = 7'(free_bank);
    end
  end

  // Carry and snapshot registers
  logic                    pass_live;
  logic [6:0]              snapshot_bank_next;
  logic [16:0]             snapshot_bank_hot_next;
  logic [2:0]              snapshot_prefix_next;
  logic [4:0]              snapshot_prefix_hot_next;

  assign pass_live = pass_valid & ~flush;

  always_comb begin
    if (match_live) begin
      snapshot_bank_next = carry_bank;
      snapshot_bank_hot_next = carry_bank_hot;
      snapshot_prefix_next = carry_prefix;
      snapshot_prefix_hot_next = carry_prefix_hot;
    end else begin
      snapshot_bank_next = snapshot_bank;
      snapshot_bank_hot_next = snapshot_bank_hot;
      snapshot_prefix_next = snapshot_prefix;
      snapshot_prefix_hot_next = snapshot_prefix_hot;
    end
  end

  // Load the carry of the pass that enters M, from the snapshot for a replay and empty for a message start
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_bank <= 7'd0;
      carry_bank_hot <= bank_decode(7'd0);
      carry_prefix <= 3'd0;
      carry_prefix_hot <= prefix_decode(3'd0);
      snapshot_bank <= 7'd0;
      snapshot_bank_hot <= bank_decode(7'd0);
      snapshot_prefix <= 3'd0;
      snapshot_prefix_hot <= prefix_decode(3'd0);
    end else if (context_load) begin
      carry_bank <= context_in[9:3];
      carry_bank_hot <= bank_decode(context_in[9:3]);
      carry_prefix <= context_in[2:0];
      carry_prefix_hot <= prefix_decode(context_in[2:0]);
      snapshot_bank <= context_in[9:3];
      snapshot_bank_hot <= bank_decode(context_in[9:3]);
      snapshot_prefix <= context_in[2:0];
      snapshot_prefix_hot <= prefix_decode(context_in[2:0]);
    end else begin
      snapshot_bank <= snapshot_bank_next;
      snapshot_bank_hot <= snapshot_bank_hot_next;
      snapshot_prefix <= snapshot_prefix_next;
      snapshot_prefix_hot <= snapshot_prefix_hot_next;
      if (pass_live & pass_clear) begin
        carry_bank <= 7'd0;
        carry_bank_hot <= bank_decode(7'd0);
        carry_prefix <= 3'd0;
        carry_prefix_hot <= prefix_decode(3'd0);
      end else if (pass_live & pass_restore) begin
        carry_bank <= snapshot_bank_next;
        carry_bank_hot <= snapshot_bank_hot_next;
        carry_prefix <= snapshot_prefix_next;
        carry_prefix_hot <= snapshot_prefix_hot_next;
      end else if (match_live) begin
        carry_bank <= bank_out;
        carry_bank_hot <= bank_decode(bank_out);
        carry_prefix <= prefix_out;
        carry_prefix_hot <= prefix_decode(prefix_out);
      end
      if (fresh) begin
        carry_bank <= 7'd0;
        carry_bank_hot <= bank_decode(7'd0);
        snapshot_bank <= 7'd0;
        snapshot_bank_hot <= bank_decode(7'd0);
      end
    end
  end

  assign context_out = {2'b00, carry_bank, carry_prefix};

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
  logic                    swapped;
  logic                    read_any;
  logic                    write_any;
  logic [BYTES-1:0][7:0]   read_bytes;
  logic [6:0]              read_length;

  // Write the bank in the cycle after a push's swap, where the collected boundary now sits
  always_ff @(posedge clk) begin
    if (rst) begin
      swapped <= 1'b0;
    end else begin
      swapped <= bank_swap;
    end
  end

  assign read_any = stack_read | stack_read_state;
  assign write_any = stack_write | stack_write_state;

  // Write the part state alone with the bank's own last bytes, because the macros have no write mask
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stack_write_data[i] = swapped ? bank[16*i +: 16] : staging[16*i +: 16];
    end
    if (stack_write && !swapped) begin
      stack_write_data[4] = {6'd0, part_state_write, staging_length, staging[69:64]};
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

  // Register the part state beside the group, because the tracker lies far from it
  always_ff @(posedge clk) begin
    part_state_read <= stack_read_data[4][121:55];
  end

  // Gate the bank and staging clocks, open in reset for the length and decode flops
  logic                    bank_load;
  logic                    staging_load;
  logic                    bank_clk;
  logic                    staging_clk;

  assign bank_load = bank_swap | bank_from_staging | bank_from_read;
  assign staging_load = bank_swap | staging_from_read | collect_valid;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (rst | bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (rst | staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // Bank and staging registers
  always_ff @(posedge bank_clk) begin
    if (bank_swap | bank_from_staging) begin
      bank <= staging_merged;
    end else begin
      bank <= read_bytes;
    end
  end

  always_ff @(posedge staging_clk) begin
    if (bank_swap) begin
      staging <= bank;
    end else if (staging_from_read) begin
      staging <= read_bytes;
    end else begin
      staging <= staging_merged;
    end
  end

  assign length_next = (bank_swap | bank_from_staging) ? staging_length_merged : read_length;

  // An empty length finds nothing, so the slice is quiet before its first load
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      bank_length <= 7'd0;
    end else begin
      bank_length <= length_next;
    end
  end

  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging_length <= 7'd0;
    end else if (bank_swap) begin
      staging_length <= bank_length;
    end else if (staging_from_read) begin
      staging_length <= read_length;
    end else begin
      staging_length <= staging_length_merged;
    end
  end

  // Decode the length at load, which keeps it out of the compare path
  logic [9:0]              group_above;
  logic [9:0]              group_at;
  logic [7:0]              byte_reached;

  always_comb begin
    for (int g = 0; g < 10; g++) begin
      group_above[g] = g > int'(length_next[6:3]);
      group_at[g] = g == int'(length_next[6:3]);
    end
    for (int r = 0; r < 8; r++) begin
      byte_reached[r] = r >= int'(length_next[2:0]);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      row_unused <= '1;
      bank_present <= 1'b0;
      start_shift <= 7'd1;
    end else begin
      for (int b = 0; b < BYTES; b++) begin
        row_unused[b] <= group_above[b / 8] | (group_at[b / 8] & byte_reached[b % 8]);
      end
      bank_present <= length_next != 7'd0;
      start_shift <= length_next + 7'd1;
    end
  end

  // Check command exclusions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_any && write_any))
        else $error("stack read and write in one cycle");
      assert (!(context_load && match_live))
        else $error("context load with a live pass in M");
      assert (!(stack_write && (collect_valid || bank_swap)))
        else $error("stack write beside a collection or a swap");
    end
  end

endmodule
