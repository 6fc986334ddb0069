// Match resolver
module match_resolver #(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       issue_valid,
  input  logic [4:0] issue_count,
  input  logic [4:0] issue_start,
  input  logic [2:0] issue_entry,
  input  logic       issue_replay,
  input  logic       issue_message,
  input  logic       issue_abort,
  input  logic       issue_last,
  input  logic [1:0] issue_pending,
  input  logic       issue_pending_close,

  input  logic       win_valid_a,
  input  logic [3:0] win_lane_a,
  input  logic       win_close_a,
  input  logic       win_valid_b,
  input  logic [3:0] win_lane_b,
  input  logic       win_close_b,

  input  logic       hdr_valid,
  input  logic [3:0] hdr_lane,
  input  logic       summary_multipart,
  input  logic       summary_valid,
  input  logic [6:0] summary_length,
  input  logic [1:0] summary_encoding,

  input  logic [2:0] depth,
  input  logic       idle,
  input  logic       dropped,
  input  logic [2:0] max_depth,
  input  logic       credit_ok,

  output logic       act_valid,
  output logic [2:0] act_entry,
  output logic [4:0] act_start,
  output logic [4:0] act_count,
  output logic [3:0] act_flags,
  output logic       act_wait,
  output logic       act_event,
  output logic [3:0] act_kind,
  output logic [4:0] act_lane,
  output logic       act_lanes_done,
  output logic       act_commit,
  output logic       act_push,
  output logic       act_pop,
  output logic       act_drop,
  output logic       header_multipart,
  output logic       header_valid,
  output logic [6:0] header_length,
  output logic [1:0] header_encoding,

  output logic       flush,
  output logic       replay_valid,
  output logic [2:0] replay_entry,
  output logic [4:0] replay_start,
  output logic [1:0] replay_pending,
  output logic       replay_close,

  output logic       quiet,
  output logic       count_replay
);

  localparam logic [1:0] PENDING_NONE   = 2'd0;
  localparam logic [1:0] PENDING_PARENT = 2'd1;
  localparam logic [1:0] PENDING_ABORT  = 2'd2;

  localparam logic [3:0] KIND_CURRENT_OPEN  = 4'd0;
  localparam logic [3:0] KIND_CURRENT_CLOSE = 4'd1;
  localparam logic [3:0] KIND_PARENT_OPEN   = 4'd2;
  localparam logic [3:0] KIND_PARENT_CLOSE  = 4'd3;
  localparam logic [3:0] KIND_HEADER_END    = 4'd4;
  localparam logic [3:0] KIND_PENDING_OPEN  = 4'd5;
  localparam logic [3:0] KIND_PENDING_CLOSE = 4'd6;
  localparam logic [3:0] KIND_ABORT_POP     = 4'd7;
  localparam logic [3:0] KIND_ABORT_END     = 4'd8;

  localparam logic [4:0] START_DONE = 5'(LANES);

  localparam int FLAG_MESSAGE = 3;
  localparam int FLAG_FIRST   = 0;

  // Hold the pass fields by stage
  logic       c_valid;
  logic [2:0] c_entry;
  logic [4:0] c_start;
  logic [4:0] c_count;
  logic       c_message;
  logic       c_abort;
  logic       c_last;
  logic [1:0] c_pending;
  logic       c_pending_close;
  logic       c_first;
  logic [3:0] c_last_lane;
  logic       c_lanes_remain;

  logic       m_valid;
  logic [2:0] m_entry;
  logic [4:0] m_start;
  logic [4:0] m_count;
  logic       m_message;
  logic       m_abort;
  logic       m_last;
  logic [1:0] m_pending;
  logic       m_pending_close;
  logic       m_first;
  logic [3:0] m_last_lane;
  logic       m_lanes_remain;

  // Track the stage valid bits
  //
  // The C stage here lines up with the slices' I1 registers, and the M stage
  // with their C registers, so that the winners meet their own pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid  <= 1'b0;
      m_valid  <= 1'b0;
    end else begin
      c_valid  <= issue_valid;
      m_valid  <= c_valid & ~flush;
    end
  end

  // Capture the pass with its lane bounds
  always_ff @(posedge clk) begin
    c_entry         <= issue_entry;
    c_start         <= issue_start;
    c_count         <= issue_count;
    c_message       <= issue_message;
    c_abort         <= issue_abort;
    c_last          <= issue_last;
    c_pending       <= issue_pending;
    c_pending_close <= issue_pending_close;
    c_first         <= issue_start == 5'd0 && issue_pending == PENDING_NONE;
    c_last_lane     <= 4'(issue_count - 5'd1);
    c_lanes_remain  <= issue_start < issue_count;
  end

  // Take the flow state that the pass will see in M
  //
  // The view is taken one stage early, so it must see past the two passes
  // ahead. Either one flushes this pass if it has an event, and a message
  // start resets the flow only when its pass reaches A, so a message start
  // in M or A without a flush, or this pass's own, gives the reset state.
  logic       reset_before;
  logic [2:0] view_depth;
  logic       view_active;
  logic       view_search;

  assign reset_before = (c_message & c_first)
                      | (m_valid & m_message & m_first)
                      | (act_valid & ~flush & act_flags[FLAG_MESSAGE] & act_flags[FLAG_FIRST]);
  assign view_depth   = reset_before ? 3'd0 : depth;
  assign view_active  = reset_before | (~idle & ~dropped);
  assign view_search  = view_active & (c_pending == PENDING_NONE);

  // Move the pass to M with its bank enables
  logic m_active;
  logic m_deep;
  logic m_current_is_b;
  logic m_enable_a;
  logic m_enable_b;
  logic m_enable_header;
  logic m_push_allowed;
  logic m_drop_forced;

  always_ff @(posedge clk) begin
    m_entry         <= c_entry;
    m_start         <= c_start;
    m_count         <= c_count;
    m_message       <= c_message;
    m_abort         <= c_abort;
    m_last          <= c_last;
    m_pending       <= c_pending;
    m_pending_close <= c_pending_close;
    m_first         <= c_first;
    m_last_lane     <= c_last_lane;
    m_lanes_remain  <= c_lanes_remain;
    m_active        <= view_active;
    m_deep          <= view_depth != 3'd0;
    m_current_is_b  <= view_depth[0];
    m_enable_a      <= view_search & (view_depth[0] ? view_depth >= 3'd2 : view_depth != 3'd0);
    m_enable_b      <= view_search & (view_depth[0] ? 1'b1 : view_depth >= 3'd2);
    m_enable_header <= view_search;
    m_push_allowed  <= view_depth < 3'd4 && view_depth < max_depth;
    m_drop_forced   <= view_depth == 3'd4 || view_depth >= max_depth;
  end

  // Drop the pass in M when the pass ahead flushes
  logic live;

  assign live = m_valid & ~flush;

  // Collect the action fields that depend on the first event
  typedef struct packed {
    logic       wait_credit;
    logic       apply;
    logic       flush;
    logic [3:0] kind;
    logic [4:0] lane;
    logic       lanes_done;
    logic       commit;
    logic       push;
    logic       pop;
    logic       drop;
    logic       replay;
    logic [4:0] replay_start;
    logic [1:0] replay_pending;
    logic       replay_close;
  } action_t;

  // Work out the pass without a lane event
  logic    abort_here;
  action_t quiet_action;

  assign abort_here = m_abort & m_active;

  always_comb begin
    logic       found;
    logic       resume;
    logic [4:0] resume_start;
    logic [1:0] resume_pending;
    logic       pop;

    found          = 1'b0;
    resume         = 1'b0;
    resume_start   = START_DONE;
    resume_pending = PENDING_ABORT;
    pop            = 1'b0;
    quiet_action   = '0;
    quiet_action.kind = m_deep ? KIND_ABORT_POP : KIND_ABORT_END;
    quiet_action.lane = START_DONE - 5'd1;

    case (m_pending)
      PENDING_PARENT: begin
        found  = 1'b1;
        pop    = m_pending_close;
        resume = m_lanes_remain | abort_here;
        if (m_lanes_remain) begin
          resume_start   = m_start;
          resume_pending = PENDING_NONE;
        end
        quiet_action.kind = m_pending_close ? KIND_PENDING_CLOSE : KIND_PENDING_OPEN;
        quiet_action.lane = m_start - 5'd1;
      end
      PENDING_ABORT: begin
        found  = m_active;
        pop    = m_active & m_deep;
        resume = m_active & m_deep;
      end
      default: begin
        found  = abort_here;
        pop    = abort_here & m_deep;
        resume = abort_here & m_deep;
      end
    endcase

    found = found & live;

    quiet_action.wait_credit    = found & ~credit_ok;
    quiet_action.apply          = found & credit_ok;
    quiet_action.flush          = found;
    quiet_action.lanes_done     = live & (m_pending == PENDING_NONE) & ~(found & ~credit_ok);
    quiet_action.replay         = found & (~credit_ok | resume);
    quiet_action.commit         = live & ~quiet_action.replay;
    quiet_action.pop            = found & credit_ok & pop;
    quiet_action.replay_start   = credit_ok ? resume_start : m_start;
    quiet_action.replay_pending = credit_ok ? resume_pending : m_pending;
    quiet_action.replay_close   = ~credit_ok & m_pending_close;
  end

  // Work out the pass for each possible first event
  //
  // Each source gets its whole action ahead of the lane comparison, so the
  // late winners only pass the comparators and a final AND-OR.
  function automatic action_t lane_action(
    input logic [3:0] lane,
    input logic       close,
    input logic       is_current,
    input logic       is_parent,
    input logic       is_last,
    input logic       push,
    input logic       drop
  );
    action_t    action;
    logic       more;

    more = is_parent | ~is_last;

    action.wait_credit = ~credit_ok;
    action.apply       = credit_ok;
    action.flush       = 1'b1;
    action.kind        = KIND_HEADER_END;
    if (is_current) begin
      action.kind = close ? KIND_CURRENT_CLOSE : KIND_CURRENT_OPEN;
    end
    if (is_parent) begin
      action.kind = close ? KIND_PARENT_CLOSE : KIND_PARENT_OPEN;
    end
    action.lane           = {1'b0, lane};
    action.lanes_done     = credit_ok & is_last;
    action.replay         = ~credit_ok | more | m_abort;
    action.commit         = ~action.replay;
    action.push           = credit_ok & push;
    action.pop            = credit_ok & ((is_current & close) | is_parent);
    action.drop           = credit_ok & drop;
    action.replay_start   = ~credit_ok ? m_start : (more ? 5'(lane) + 5'd1 : START_DONE);
    action.replay_pending = ~credit_ok ? m_pending
                          : (is_parent ? PENDING_PARENT : (more ? PENDING_NONE : PENDING_ABORT));
    action.replay_close   = ~credit_ok ? m_pending_close : (is_parent & close);
    return action;
  endfunction

  logic    push_header;
  logic    drop_header;
  action_t action_a;
  action_t action_b;
  action_t action_h;

  assign push_header = summary_multipart & summary_valid & m_push_allowed;
  assign drop_header = summary_multipart & m_drop_forced;

  always_comb begin
    action_a = lane_action(win_lane_a, win_close_a, ~m_current_is_b, m_current_is_b,
                           win_lane_a == m_last_lane, 1'b0, 1'b0);
    action_b = lane_action(win_lane_b, win_close_b, m_current_is_b, ~m_current_is_b,
                           win_lane_b == m_last_lane, 1'b0, 1'b0);
    action_h = lane_action(hdr_lane, 1'b0, 1'b0, 1'b0,
                           hdr_lane == m_last_lane, push_header, drop_header);
  end

  // Qualify the winners with the enables registered at C
  logic enable_a;
  logic enable_b;
  logic enable_h;
  logic valid_a;
  logic valid_b;
  logic valid_h;

  assign enable_a = m_enable_a & live;
  assign enable_b = m_enable_b & live;
  assign enable_h = m_enable_header & live;
  assign valid_a  = win_valid_a & enable_a;
  assign valid_b  = win_valid_b & enable_b;
  assign valid_h  = hdr_valid & enable_h;

  // Order the lanes straight from the winners
  // The tie between the banks is folded into the compare as a low bit, set for the current bank,
  // so that no select follows it. The header end loses a tie with either bank.
  logic a_first;
  logic h_before_a;
  logic h_before_b;

  assign a_first    = {win_lane_a, 1'b0} < {win_lane_b, ~m_current_is_b};
  assign h_before_a = hdr_lane < win_lane_a;
  assign h_before_b = hdr_lane < win_lane_b;

  // Select the action of the first event in one AND-OR
  logic    pick_a;
  logic    pick_b;
  logic    pick_h;
  logic    pick_none;
  action_t next_action;

  assign pick_a    = valid_a & (~valid_b | a_first) & (~valid_h | ~h_before_a);
  assign pick_b    = valid_b & (~valid_a | ~a_first) & (~valid_h | ~h_before_b);
  assign pick_h    = valid_h & (~valid_a | h_before_a) & (~valid_b | h_before_b);
  assign pick_none = ~valid_a & ~valid_b & ~valid_h;

  assign next_action = ({$bits(action_t){pick_a}} & action_a)
                     | ({$bits(action_t){pick_b}} & action_b)
                     | ({$bits(action_t){pick_h}} & action_h)
                     | ({$bits(action_t){pick_none}} & quiet_action);

  // Register the action
  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid      <= 1'b0;
      act_wait       <= 1'b0;
      act_event      <= 1'b0;
      act_lanes_done <= 1'b0;
      act_commit     <= 1'b0;
      act_push       <= 1'b0;
      act_pop        <= 1'b0;
      act_drop       <= 1'b0;
      flush          <= 1'b0;
      replay_valid   <= 1'b0;
    end else begin
      act_valid      <= live;
      act_wait       <= next_action.wait_credit;
      act_event      <= next_action.apply;
      act_lanes_done <= next_action.lanes_done;
      act_commit     <= next_action.commit;
      act_push       <= next_action.push;
      act_pop        <= next_action.pop;
      act_drop       <= next_action.drop;
      flush          <= next_action.flush;
      replay_valid   <= next_action.replay;
    end
  end

  always_ff @(posedge clk) begin
    act_entry        <= m_entry;
    act_start        <= m_start;
    act_count        <= m_count;
    act_flags        <= {m_message, m_abort, m_last, m_first};
    act_kind         <= next_action.kind;
    act_lane         <= next_action.lane;
    header_multipart <= summary_multipart;
    header_valid     <= summary_valid;
    header_length    <= summary_length;
    header_encoding  <= summary_encoding;
    replay_entry     <= m_entry;
    replay_start     <= next_action.replay_start;
    replay_pending   <= next_action.replay_pending;
    replay_close     <= next_action.replay_close;
  end

  assign quiet        = ~c_valid & ~m_valid & ~flush;
  assign count_replay = flush & replay_valid;

  // Check the replay timing and the stack actions
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (flush && replay_valid) begin
        assert (issue_valid && issue_replay && issue_entry == replay_entry
                && issue_start == replay_start && issue_pending == replay_pending)
          else $error("replay did not enter I1 in the flush cycle");
      end
      assert (!act_valid || 2'(act_push) + 2'(act_pop) + 2'(act_drop) <= 2'd1)
        else $error("more than one of push, pop and drop");
      assert (!flush || (act_valid && (act_wait || act_event)))
        else $error("flush without an event or a wait");
    end
  end

endmodule
