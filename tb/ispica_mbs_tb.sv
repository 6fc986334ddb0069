// Ispica-MBS testbench

`timescale 1ns/1ps

module ispica_mbs_tb;
  import mbs_model_pkg::*;
  import mbs_bench_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MAX_DEPTH = 8'h04;
  localparam logic [7:0] ADDR_MAX_BOUNDARY = 8'h08;
  localparam logic [7:0] ADDR_DESC_LEVEL = 8'h0C;
  localparam logic [7:0] ADDR_BEATS = 8'h10;
  localparam logic [7:0] ADDR_MESSAGES = 8'h14;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h18;
  localparam logic [7:0] ADDR_DROPS = 8'h1C;
  localparam logic [7:0] ADDR_OVERSIZE = 8'h20;
  localparam logic [7:0] ADDR_REPLAYS = 8'h24;

  localparam int COUNTERS = 5;
  localparam int MAX_ERRORS = 12;
  localparam real REG_PERIOD_NS = 4.0;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [6:0]   s_axis_tid;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [6:0]   m_axis_tid;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  logic         m_desc_tready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  typedef struct {
    beat_t       beat;
    logic [31:0] tag;
    longint      number;
  } expected_beat_t;

  typedef struct {
    longint unsigned total[COUNTERS];
    longint unsigned produced;
    longint unsigned left;
    int              core_resets;
    bit              quiet;
  } snapshot_t;

  typedef enum int {
    PHASE_RUN,
    PHASE_FALLING,
    PHASE_RESET,
    PHASE_RELEASING
  } phase_t;

  // What the beat after a last-lane pop holds
  typedef enum int {
    FOLLOW_OPEN_ON_POP,
    FOLLOW_CLOSE_ON_POP,
    FOLLOW_PARENT_ON_POP,
    FOLLOW_STALE_LINE,
    FOLLOW_HEADER,
    FOLLOW_STALE_HEADER
  } pop_follow_t;

  // Run state
  bit          ready_to_run = 0;
  string       run_name;
  string       test_names[$];
  int          test_position;
  string       test_name;
  int          seed;
  real         period_ns;
  longint      cycle;
  longint      cycle_budget;
  int          errors;
  string       first_error;
  mbs_model    model;
  bench_random rng;
  bench_random port_rng;

  // Stimulus and scoreboard
  beat_t          send_queue[$];
  beat_t          presented;
  bit             presenting;
  int             gap_percent;
  int             data_ready_percent;
  int             descriptor_ready_percent;
  bit             garbage_lanes;
  bit             judging;
  bit             reg_judging;
  bit             quiet;
  expected_beat_t expected_beats[$];
  logic [127:0]   expected_descriptors[$];
  longint         accepted_beats;
  longint         accepted_bytes;
  longint         first_accept_cycle;
  longint         last_accept_cycle;
  longint         compared_beats;
  longint         compared_descriptors;
  longint unsigned left_descriptors;
  longint         beat_number;
  longint         progress_step;
  longint         last_transfer_cycle;
  int             trace_flow;
  int             error_lines;
  longint         tag_errors;
  longint         data_errors;
  longint         descriptor_errors;
  longint         test_first_beat;
  longint         test_first_descriptor;

  // Descriptors of watched flows as they left on m_desc
  bit             watched_flow[128];
  logic [127:0]   watched_descriptors[$];

  // Port cycles of the beats of a timing case
  bit           timing_watch;
  longint       accept_cycles[$];
  longint       output_cycles[$];

  // Output hold checks
  bit           data_held;
  logic [183:0] data_held_value;
  bit           descriptor_held;
  logic [127:0] descriptor_held_value;

  // Resets as the ports see them
  phase_t core_phase;
  int     core_edges;
  int     core_resets;
  realtime core_reset_time;
  phase_t reg_phase;
  int     reg_edges;
  bit     reg_busy;
  bit     reg_abandon;
  realtime ack_rise_time;

  // Register knowledge
  longint unsigned clear_low[COUNTERS];
  longint unsigned clear_high[COUNTERS];
  longint unsigned replays_floor;
  int     transfer_cycles;

  // Report a mismatch or a broken rule
  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= error_lines) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == error_lines) $display("ERROR further errors are counted only");
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.337;
    forever begin
      #2.0 reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
    end
  end

  // Cycle count, watchdog and core reset phases
  always @(posedge clk) begin
    cycle++;
    if (cycle_budget > 0 && cycle > cycle_budget) begin
      $display("ERROR watchdog: test %s ran past %0d cycles (%0d beats in, %0d beats and %0d descriptors compared, %0d beats and %0d descriptors outstanding)",
               test_name, cycle_budget, accepted_beats, compared_beats, compared_descriptors,
               expected_beats.size(), expected_descriptors.size());
      $display("BENCH FAIL watchdog timeout in %s after %0d cycles", test_name, cycle_budget);
      $finish;
    end
    case (core_phase)
      PHASE_RUN:
        if (rst_n !== 1'b1) begin
          core_phase = PHASE_FALLING;
          core_edges = 1;
        end
      PHASE_FALLING: begin
        core_edges++;
        if (core_edges >= 2) begin
          core_phase = PHASE_RESET;
          core_reset_time = $realtime;
          core_reset_actions();
        end
      end
      PHASE_RESET:
        if (rst_n === 1'b1) begin
          core_phase = PHASE_RELEASING;
          core_edges = 1;
        end
      default: begin
        core_edges++;
        if (core_edges >= 2) core_phase = PHASE_RUN;
      end
    endcase
  end

  always @(posedge reg_clk) begin
    case (reg_phase)
      PHASE_RUN:
        if (reg_rst_n !== 1'b1) begin
          reg_phase = PHASE_FALLING;
          reg_edges = 1;
        end
      PHASE_FALLING: begin
        reg_edges++;
        if (reg_edges >= 3) begin
          reg_phase = PHASE_RESET;
          reg_judging = 1;
        end
      end
      PHASE_RESET:
        if (reg_rst_n === 1'b1) begin
          reg_phase = PHASE_RELEASING;
          reg_edges = 1;
        end
      default: begin
        reg_edges++;
        if (reg_edges >= 2) reg_phase = PHASE_RUN;
      end
    endcase
  end

  // Forget what the core held: the model restarts with idle flows
  function automatic void core_reset_actions();
    model.reset();
    expected_beats.delete();
    expected_descriptors.delete();
    left_descriptors = 0;
    foreach (clear_low[i]) begin
      clear_low[i] = 0;
      clear_high[i] = 0;
    end
    replays_floor = 0;
    data_held = 0;
    descriptor_held = 0;
    core_resets++;
    judging = 1;
  endfunction

  // Beat to the model and the scoreboard
  function automatic void on_accept(beat_t beat);
    expected_beat_t entry;
    accepted_beats++;
    accepted_bytes += keep_count(beat.keep);
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (timing_watch) accept_cycles.push_back(cycle);
    model.accept(beat);
    if (beat.id == trace_flow) trace_beat(beat);
    if (model.out_pass) begin
      entry.beat = beat;
      entry.tag = model.out_tag;
      entry.number = beat_number;
      expected_beats.push_back(entry);
    end
    beat_number++;
    foreach (model.out_descriptors[i]) expected_descriptors.push_back(model.out_descriptors[i]);
    if (progress_step > 0 && accepted_beats % progress_step == 0)
      $display("progress: %0d beats in, %0d beats and %0d descriptors compared, cycle %0d",
               accepted_beats, compared_beats, compared_descriptors, cycle);
  endfunction

  // Print one flow's beats and expected descriptors
  function automatic void trace_beat(beat_t beat);
    string text = "";
    for (int i = 0; i < keep_count(beat.keep); i++) begin
      byte unsigned b = beat.data[8*i +: 8];
      if (b == CR) text = {text, "\\r"};
      else if (b == LF) text = {text, "\\n"};
      else if (b < 32 || b > 126) text = {text, $sformatf("\\x%02x", b)};
      else text = {text, string'(b)};
    end
    $display("trace: beat %0d user %b last %0d pass %0d tag %h (%s) \"%s\"", beat_number, beat.user, beat.last,
             model.out_pass, model.out_tag, describe_tag(model.out_tag), text);
    foreach (model.out_descriptors[i]) $display("trace:   %s", describe_descriptor(model.out_descriptors[i]));
  endfunction

  function automatic void compare_beat();
    expected_beat_t entry;
    beat_t wanted;
    if (expected_beats.size() == 0) begin
      fail($sformatf("beat on m_axis that no accepted beat explains: tid %0d tuser %h (%s) tlast %0d tkeep %h",
                     m_axis_tid, m_axis_tuser, describe_tag(m_axis_tuser), m_axis_tlast, m_axis_tkeep));
      return;
    end
    entry = expected_beats.pop_front();
    wanted = entry.beat;
    compared_beats++;
    if (timing_watch) output_cycles.push_back(cycle);
    if (m_axis_tdata !== wanted.data || m_axis_tkeep !== wanted.keep || m_axis_tlast !== wanted.last
        || m_axis_tid !== wanted.id) begin
      data_errors++;
      fail($sformatf("m_axis beat %0d (input beat %0d) differs from the accepted beat: tid %0d/%0d tkeep %h/%h tlast %0d/%0d tdata %h/%h",
                     compared_beats - 1, entry.number, m_axis_tid, wanted.id, m_axis_tkeep, wanted.keep,
                     m_axis_tlast, wanted.last, m_axis_tdata, wanted.data));
    end else if (m_axis_tuser !== entry.tag) begin
      tag_errors++;
      fail($sformatf("m_axis tuser mismatch on beat %0d (input beat %0d, tid %0d): got %h (%s), expected %h (%s)",
                     compared_beats - 1, entry.number, wanted.id, m_axis_tuser, describe_tag(m_axis_tuser),
                     entry.tag, describe_tag(entry.tag)));
    end
  endfunction

  function automatic void compare_descriptor();
    logic [127:0] wanted;
    left_descriptors++;
    if (watched_flow[m_desc_tdata[6:0]]) watched_descriptors.push_back(m_desc_tdata);
    if (expected_descriptors.size() == 0) begin
      fail($sformatf("descriptor on m_desc that no event explains: %s", describe_descriptor(m_desc_tdata)));
      return;
    end
    wanted = expected_descriptors.pop_front();
    compared_descriptors++;
    if (m_desc_tdata !== wanted) begin
      descriptor_errors++;
      fail($sformatf("m_desc mismatch on descriptor %0d:\n  got      %h %s\n  expected %h %s", compared_descriptors - 1,
                     m_desc_tdata, describe_descriptor(m_desc_tdata), wanted, describe_descriptor(wanted)));
    end
  endfunction

  // Stream ports: drive after the falling edge, sample what the rising edge will take
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tid = '0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    m_desc_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    presenting = 0;
    presented = '0;
    forever begin
      @(negedge clk);
      if (!presenting && send_queue.size() > 0 && !(gap_percent > 0 && port_rng.chance(gap_percent))) begin
        presented = send_queue.pop_front();
        if (garbage_lanes)
          for (int i = 0; i < 16; i++)
            if (!presented.keep[i]) presented.data[8*i +: 8] = port_rng.range(0, 255);
        presenting = 1;
      end
      s_axis_tvalid = presenting;
      s_axis_tdata = presented.data;
      s_axis_tkeep = presented.keep;
      s_axis_tlast = presented.last;
      s_axis_tid = presented.id;
      s_axis_tuser = presented.user;
      m_axis_tready = data_ready_percent >= 100 || (data_ready_percent > 0 && port_rng.chance(data_ready_percent));
      m_desc_tready = descriptor_ready_percent >= 100
                      || (descriptor_ready_percent > 0 && port_rng.chance(descriptor_ready_percent));
      #0.001;
      sample_stream_ports();
    end
  end

  function automatic void sample_stream_ports();
    bit in_reset = core_phase == PHASE_RESET || core_phase == PHASE_RELEASING;
    if (!judging) return;

    // no transfers while the core is in reset
    if (in_reset) begin
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b while the core is in reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b while the core is in reset", m_axis_tvalid));
      if (m_desc_tvalid !== 1'b0) fail($sformatf("m_desc_tvalid is %b while the core is in reset", m_desc_tvalid));
      data_held = 0;
      descriptor_held = 0;
      return;
    end
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_desc_tvalid}))
      fail($sformatf("unknown handshake: s_axis_tready %b m_axis_tvalid %b m_desc_tvalid %b",
                     s_axis_tready, m_axis_tvalid, m_desc_tvalid));

    // input
    if ((presenting && s_axis_tready === 1'b1) || (m_axis_tvalid === 1'b1 && m_axis_tready)
        || (m_desc_tvalid === 1'b1 && m_desc_tready))
      last_transfer_cycle = cycle;
    if (presenting && s_axis_tready === 1'b1) begin
      on_accept(presented);
      presenting = 0;
    end

    // tagged data, held until taken
    if (data_held && (m_axis_tvalid !== 1'b1
        || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser} !== data_held_value))
      fail("m_axis changed or dropped tvalid before its beat was taken");
    data_held = 0;
    if (m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) compare_beat();
      else begin
        data_held = 1;
        data_held_value = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser};
      end
    end

    // descriptors, held until taken
    if (descriptor_held && (m_desc_tvalid !== 1'b1 || m_desc_tdata !== descriptor_held_value))
      fail("m_desc changed or dropped tvalid before its descriptor was taken");
    descriptor_held = 0;
    if (m_desc_tvalid === 1'b1) begin
      if (m_desc_tready) compare_descriptor();
      else begin
        descriptor_held = 1;
        descriptor_held_value = m_desc_tdata;
      end
    end
  endfunction

  // Last rise of reg_ack
  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Register acknowledge rules
  initial begin
    bit previous_ack = 0;
    bit previous_req = 0;
    forever begin
      @(negedge reg_clk);
      #0.001;
      if (reg_judging && reg_phase != PHASE_FALLING && reg_phase != PHASE_RUN && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while the register port is in reset", reg_ack));
      if (reg_judging && judging && reg_ack === 1'b1 && !previous_ack) begin
        if (!previous_req) fail("reg_ack rose without a pending request");
        if (core_phase == PHASE_RESET && $realtime - core_reset_time > 12.0)
          fail("reg_ack rose while the core is in reset");
      end
      if (reg_judging && reg_phase == PHASE_RUN && $isunknown(reg_ack)) fail("reg_ack is unknown");
      previous_ack = reg_ack === 1'b1;
      previous_req = reg_req === 1'b1;
    end
  end

  // Reset and register request levels that the procedures ask for
  typedef struct packed {
    logic        rst_n;
    logic        reg_rst_n;
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
  } pins_t;

  pins_t pins;
  int    pin_updates_asked = 0;
  int    pin_updates_done = 0;

  // Copy the requested levels to the DUT. The procedures never write a DUT input themselves, because
  // the logic behind a signal that only class code writes is not re-evaluated by Verilator.
  initial forever begin
    wait (pin_updates_done != pin_updates_asked);
    pin_updates_done = pin_updates_asked;
    {rst_n, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata} = pins;
  end

  // Tests and their steps are static methods, which Verilator builds once each. Module tasks
  // would be inlined at every call, and a whole test then becomes one process too long to compile.
  class procedures;
    static function longint unsigned counter_total(int index);
      case (index)
        0: return model.beats;
        1: return model.messages;
        2: return left_descriptors;
        3: return model.drops;
        default: return model.oversize;
      endcase
    endfunction

    static function snapshot_t snapshot();
      snapshot_t s;
      foreach (s.total[i]) s.total[i] = counter_total(i);
      s.produced = model.produced;
      s.left = left_descriptors;
      s.core_resets = core_resets;
      s.quiet = quiet;
      return s;
    endfunction

    // One four-phase transfer; done is 0 when a register reset abandoned it
    static task reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit done,
                             output snapshot_t at_request, output snapshot_t at_ack);
      int waited = 0;
      int started;
      done = 0;
      read_data = '0;
      @(negedge reg_clk);
      reg_busy = 1;
      pins.reg_we = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1'b1;
      at_request = snapshot();
      at_ack = at_request;
      update_pins();
      forever begin
        @(negedge reg_clk);
        waited++;
        if (reg_abandon) begin
          wait (reg_phase == PHASE_RESET);
          @(negedge reg_clk);
          pins.reg_req = 1'b0;
          reg_abandon = 0;
          reg_busy = 0;
          update_pins();
          return;
        end
        if (reg_ack === 1'b1) break;
        if (waited > 400) begin
          fail($sformatf("no reg_ack within 400 reg_clk cycles for %s of address %h", write ? "a write" : "a read", address));
          pins.reg_req = 1'b0;
          reg_busy = 0;
          update_pins();
          return;
        end
      end
      read_data = reg_rdata;
      at_ack = snapshot();
      if ($isunknown(read_data)) fail($sformatf("reg_rdata is unknown (%h) for address %h", read_data, address));
      if (write && read_data !== '0) fail($sformatf("reg_rdata is %h during a write acknowledge, expected 0", read_data));
      @(negedge reg_clk);
      pins.reg_req = 1'b0;
      update_pins();
      started = waited;
      forever begin
        @(negedge reg_clk);
        waited++;
        if (reg_abandon) begin
          reg_abandon = 0;
          break;
        end
        if (reg_ack === 1'b0) break;
        if (reg_rdata !== read_data) fail($sformatf("reg_rdata changed while reg_ack was high (address %h)", address));
        if (waited - started > 400) begin
          fail("reg_ack stayed high after the request fell");
          break;
        end
      end
      reg_busy = 0;
      done = 1;
      if (waited > transfer_cycles) transfer_cycles = waited;
    endtask

    // Read and compare with what the model knows
    static task reg_read_check(input logic [7:0] address, output logic [31:0] value);
      bit done;
      snapshot_t at_request;
      snapshot_t at_ack;
      reg_transfer(0, address, '0, value, done, at_request, at_ack);
      if (!done) return;
      check_read(address, value, at_request, at_ack);
    endtask

    static function void check_read(logic [7:0] address, logic [31:0] value, snapshot_t at_request, snapshot_t at_ack);
      bit exact = at_request.quiet && at_ack.quiet;
      if (at_request.core_resets != at_ack.core_resets && address != ADDR_ID) return;
      case (address)
        ADDR_ID:
          check(value === ID_VALUE, $sformatf("ID reads %h, expected %h", value, ID_VALUE));
        ADDR_MAX_DEPTH:
          check(value === model.max_depth, $sformatf("MAX_DEPTH reads %h, expected %0d", value, model.max_depth));
        ADDR_MAX_BOUNDARY:
          check(value === model.max_boundary, $sformatf("MAX_BOUNDARY reads %h, expected %0d", value, model.max_boundary));
        ADDR_DESC_LEVEL: begin
          longint unsigned high = at_ack.produced - at_request.left;
          if (exact) check(value === at_ack.produced - at_ack.left,
                           $sformatf("DESC_LEVEL reads %0d, expected %0d", value, at_ack.produced - at_ack.left));
          else check(value <= high && value[31:9] == 0, $sformatf("DESC_LEVEL reads %0d, above the %0d descriptors waiting", value, high));
        end
        ADDR_BEATS, ADDR_MESSAGES, ADDR_DESCRIPTORS, ADDR_DROPS, ADDR_OVERSIZE: begin
          int index = (address - ADDR_BEATS) / 4;
          longint high = longint'(at_ack.total[index]) - longint'(clear_low[index]);
          longint low = longint'(at_request.total[index]) - longint'(clear_high[index]);
          if (!exact) low = index >= 3 ? 0 : low - 4;
          if (low < 0) low = 0;
          check(value >= low && value <= high,
                low == high ? $sformatf("%s reads %0d, expected %0d", counter_name(index), value, high)
                            : $sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, low, high));
        end
        ADDR_REPLAYS: begin
          check(value >= replays_floor, $sformatf("REPLAYS went back from %0d to %0d without a clear", replays_floor, value));
          replays_floor = value;
        end
        default:
          check(value === '0, $sformatf("unlisted address %h reads %h, expected 0", address, value));
      endcase
    endfunction

    static function string counter_name(int index);
      case (index)
        0: return "BEATS";
        1: return "MESSAGES";
        2: return "DESCRIPTORS";
        3: return "DROPS";
        default: return "OVERSIZE";
      endcase
    endfunction

    // Write and keep the model's limits and counter clears in step
    static task reg_write(input logic [7:0] address, input logic [31:0] data);
      bit done;
      logic [31:0] value;
      snapshot_t at_request;
      snapshot_t at_ack;
      reg_transfer(1, address, data, value, done, at_request, at_ack);
      if (!done) return;
      note_write(address, data, at_request, at_ack);
    endtask

    static function void note_write(logic [7:0] address, logic [31:0] data, snapshot_t at_request, snapshot_t at_ack);
      if (at_request.core_resets != at_ack.core_resets) return;
      case (address)
        ADDR_MAX_DEPTH: if (data >= 1 && data <= 4) model.max_depth = data;
        ADDR_MAX_BOUNDARY: if (data >= 1 && data <= 70) model.max_boundary = data;
        ADDR_BEATS, ADDR_MESSAGES, ADDR_DESCRIPTORS, ADDR_DROPS, ADDR_OVERSIZE: begin
          int index = (address - ADDR_BEATS) / 4;
          clear_low[index] = at_request.total[index];
          clear_high[index] = at_ack.total[index];
        end
        ADDR_REPLAYS: replays_floor = 0;
        default: ;
      endcase
    endfunction

    static task reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
      logic [31:0] value;
      bit done;
      snapshot_t at_request;
      snapshot_t at_ack;
      reg_transfer(0, address, '0, value, done, at_request, at_ack);
      if (done) check(value === wanted, $sformatf("%s: address %h reads %h, expected %h", what, address, value, wanted));
      else fail($sformatf("%s: read of %h abandoned", what, address));
    endtask

    static task read_all_counters();
      logic [31:0] value;
      for (int address = ADDR_ID; address <= ADDR_REPLAYS; address += 4) reg_read_check(address, value);
    endtask

    // Traffic control
    static task clocks(int count);
      repeat (count) @(negedge clk);
    endtask

    static task send(beat_t beats[$]);
      quiet = 0;
      foreach (beats[i]) send_queue.push_back(beats[i]);
    endtask

    static task send_streams(flow_stream streams[$]);
      beat_t beats[$];
      interleave(streams, rng, beats);
      send(beats);
    endtask

    static task wait_sent();
      last_transfer_cycle = cycle;
      while (send_queue.size() > 0 || presenting) begin
        @(negedge clk);
        stall_check("sending");
      end
    endtask

    // Stop a run whose ports stopped moving
    static task stall_check(string what);
      if (cycle - last_transfer_cycle > 4000) begin
        string text = $sformatf("no transfer on any port for 4000 cycles while %s: %0d beats waiting to be sent, %0d beats and %0d descriptors expected",
                                what, send_queue.size() + presenting, expected_beats.size(), expected_descriptors.size());
        fail(text);
        $display("ERROR stall: %s", text);
        report();
      end
    endtask

    // Let every accepted beat leave; descriptors too when their port is not held
    static task quiesce();
      int saved_data = data_ready_percent;
      wait_sent();
      if (data_ready_percent == 0) data_ready_percent = 100;
      last_transfer_cycle = cycle;
      while (expected_beats.size() > 0 || (descriptor_ready_percent > 0 && expected_descriptors.size() > 0)) begin
        @(negedge clk);
        stall_check("draining");
      end
      clocks(120);
      data_ready_percent = saved_data;
      quiet = 1;
    endtask

    static task drain();
      data_ready_percent = 100;
      descriptor_ready_percent = 100;
      gap_percent = 0;
      quiesce();
    endtask

    static task core_reset_pulse(int length);
      @(negedge clk);
      #0.2 set_core_reset(1'b0);
      repeat (length) @(negedge clk);
      #0.2 set_core_reset(1'b1);
    endtask

    static task reg_reset_pulse(int length);
      @(negedge reg_clk);
      #0.5;
      reg_abandon = reg_busy;
      set_port_reset(1'b0);
      repeat (length) @(negedge reg_clk);
      #0.5 set_port_reset(1'b1);
    endtask

    static task set_core_reset(logic level);
      pins.rst_n = level;
      update_pins();
    endtask

    static task set_port_reset(logic level);
      pins.reg_rst_n = level;
      update_pins();
    endtask

    // Hand the levels in pins to the module and wait until the DUT has them
    static task update_pins();
      int ticket;
      pin_updates_asked++;
      ticket = pin_updates_asked;
      wait (pin_updates_done >= ticket);
    endtask

    static task wait_core_run();
      while (core_phase != PHASE_RUN) @(negedge clk);
    endtask

    // Power-up: both resets from time 0. A later test of the run goes on from the state the
    // test before it left, with the ports back at their defaults.
    static task start(longint budget, int default_seed);
      cycle_budget = cycle + budget;
      if (!$value$plusargs("seed=%d", seed)) seed = default_seed;
      rng = new(seed);
      port_rng = new(seed + 7919);
      test_first_beat = compared_beats;
      test_first_descriptor = compared_descriptors;
      $display("test %s seed %0d period %0.3f ns budget %0d cycles", test_name, seed, period_ns, budget);
      if (test_position > 0) begin
        progress_step = 0;
        gap_percent = 0;
        data_ready_percent = 100;
        descriptor_ready_percent = 100;
        garbage_lanes = 0;
        quiet = 1;
      end else power_up();
    endtask

    static task power_up();
      repeat (24) @(negedge clk);
      #0.2 set_port_reset(1'b1);
      @(negedge clk);
      #0.2 set_core_reset(1'b1);
      repeat (8) @(negedge reg_clk);
      wait_core_run();
      check(judging, "the core reset never took effect");
      clocks(4);
      quiet = 1;
    endtask

    // End of run: drain, compare the counters and the totals
    static task finish(longint minimum_beats, longint minimum_descriptors);
      logic [31:0] value;
      drain();
      check(expected_beats.size() == 0, $sformatf("%0d accepted beats never left on m_axis", expected_beats.size()));
      check(expected_descriptors.size() == 0,
            $sformatf("%0d descriptors never left on m_desc, first %s", expected_descriptors.size(),
                      expected_descriptors.size() > 0 ? describe_descriptor(expected_descriptors[0]) : ""));
      read_all_counters();
      reg_read_check(ADDR_DESC_LEVEL, value);
      clocks(50);
      check(compared_beats - test_first_beat >= minimum_beats,
            $sformatf("only %0d beats compared, the test needs %0d", compared_beats - test_first_beat, minimum_beats));
      check(compared_descriptors - test_first_descriptor >= minimum_descriptors,
            $sformatf("only %0d descriptors compared, the test needs %0d", compared_descriptors - test_first_descriptor,
                      minimum_descriptors));
      if (test_position + 1 < test_names.size())
        $display("test %s done at cycle %0d, %0d errors so far", test_name, cycle, errors);
      else report();
    endtask

    static task report();
      $display("summary: %0d beats in, %0d beats and %0d descriptors compared, %0d cycles, %0d core resets",
               accepted_beats, compared_beats, compared_descriptors, cycle, core_resets);
      $display("summary: descriptors DELIM %0d CLOSE %0d PARENT %0d ABORT %0d DROP %0d since the last core reset",
               model.kind_count[KIND_DELIM], model.kind_count[KIND_CLOSE], model.kind_count[KIND_PARENT],
               model.kind_count[KIND_ABORT], model.kind_count[KIND_DROP]);
      if (errors > 0)
        $display("summary: %0d errors, %0d in tags, %0d in beat data, %0d in descriptors", errors, tag_errors,
                 data_errors, descriptor_errors);
      $display("FIGURE cycles %0d", cycle);
      if (errors > 0) $display("BENCH FAIL %s: %0d errors, first: %s", run_name, errors, first_error);
      else $display("BENCH PASS");
      $finish;
    endtask

    // Messages with at most one level and short boundaries, which no limit change affects
    static function mime_text simple_message();
      mime_text text = new();
      string boundary = random_boundary(rng, rng.range(1, 20));
      int parts = rng.range(1, 3);
      text.line({"Content-Type: multipart/mixed; boundary=\"", boundary, "\""});
      text.crlf();
      for (int part = 0; part < parts; part++) begin
        if (part == 0) text.line({"--", boundary});
        else text.open_delimiter(boundary);
        if (rng.chance(50)) text.line("Content-Transfer-Encoding: base64");
        text.crlf();
        text.fill(rng.range(0, 90), rng);
      end
      text.close_delimiter(boundary);
      return text;
    endfunction

    // Random traffic on a few flows; some messages are cut or aborted
    static function void random_traffic(random_generator generator, int flows, int messages, int max_beats,
                                         int partial_percent, ref beat_t beats[$]);
      flow_stream streams[$];
      int ids[$];
      for (int i = 0; i < flows; i++) begin
        int id;
        do id = rng.range(0, 127); while (id inside {ids});
        ids.push_back(id);
        begin
          flow_stream stream = new(id);
          streams.push_back(stream);
        end
      end
      for (int i = 0; i < messages; i++) begin
        flow_stream stream = streams[rng.range(0, flows - 1)];
        mime_text text = generator.message();
        bytes_t data = text.data;
        bit aborted = rng.chance(12);
        int length = data.size();
        if (aborted || rng.chance(10)) begin
          length = generator.cut_point(text, aborted);
          if (length < 0) begin
            aborted = 0;
            length = data.size();
          end
        end
        while (data.size() > length) void'(data.pop_back());
        if (rng.chance(4)) begin
          bytes_t junk;
          for (int j = 0; j < rng.range(1, 40); j++) junk.push_back(rng.range(32, 126));
          stream.add_random(junk, 0, rng.chance(30), max_beats, partial_percent, rng);
        end
        stream.add_random(data, 1, aborted, max_beats, partial_percent, rng);
      end
      interleave(streams, rng, beats);
    endfunction

    // Register reads in parallel with traffic, checked against bounds
    static task random_reads(int count);
      logic [7:0] choices[$] = '{ADDR_ID, ADDR_MAX_DEPTH, ADDR_MAX_BOUNDARY, ADDR_DESC_LEVEL, ADDR_BEATS, ADDR_MESSAGES,
                                 ADDR_DESCRIPTORS, ADDR_DROPS, ADDR_OVERSIZE, ADDR_REPLAYS, 8'h28, 8'h40, 8'hFC};
      logic [31:0] value;
      for (int i = 0; i < count; i++) begin
        reg_read_check(choices[rng.range(0, choices.size() - 1)], value);
        repeat (rng.range(0, 10)) @(negedge reg_clk);
      end
    endtask

    // Sustained workload
    static task test_workload();
      int target = 12000;
      workload_generator generator;
      flow_stream streams[32];
      beat_t beats[$];
      real figure;
      start(60000, 1);
      void'($value$plusargs("beats=%d", target));
      generator = new(rng);
      foreach (streams[i]) streams[i] = new(4 * i);
      while (beats.size() < target) begin
        flow_stream stream = streams[rng.range(0, 31)];
        if (stream.done()) begin
          mime_text text = generator.message();
          stream.add_packets(text.data, 1, 0, 64, 1460, rng);
        end
        stream.take_packet(beats);
      end
      $display("workload: %0d beats from 32 flows", beats.size());
      progress_step = 2000;
      data_ready_percent = 100;
      descriptor_ready_percent = 100;
      send(beats);
      wait_sent();
      figure = real'(accepted_bytes) / real'(last_accept_cycle - first_accept_cycle + 1);
      $display("workload: %0d bytes in %0d cycles", accepted_bytes, last_accept_cycle - first_accept_cycle + 1);
      $display("FIGURE bytes_per_cycle %0.3f", figure);
      finish(target, target / 200);
    endtask

    // Directed delimiter, header and nesting cases
    static task lane_sweep(int id, string boundary, bit quoted, int cut_mode);
      mime_text text = new();
      flow_stream stream = new(id);
      flow_stream other = new(id ^ 64);
      flow_stream streams[$];
      int breaks[$];
      int cuts[$];
      int starts[$];
      text.line({"Content-Type: multipart/mixed; boundary=", quoted ? {"\"", boundary, "\""} : boundary});
      text.crlf();
      text.add({"--", boundary});
      text.crlf();
      for (int part = 0; part < 18; part++) begin
        text.crlf();
        text.fill(part, rng);
        starts.push_back(text.size());
        text.open_delimiter(boundary);
      end
      text.crlf();
      text.add("last");
      starts.push_back(text.size());
      text.close_delimiter(boundary);
      foreach (starts[i]) begin
        int length = boundary.len() + 6;
        case (cut_mode)
          1: cuts.push_back(starts[i] + (i % length) + 1);
          2: breaks.push_back(starts[i] + (i % length) + 1);
          default: ;
        endcase
      end
      if (cut_mode == 0) stream.add_packets(text.data, 1, 0, 20, 90, rng);
      else stream.add_cut(text.data, 1, 0, breaks, cuts, 1);
      for (int i = 0; i < 6; i++) begin
        mime_text filler = simple_message();
        other.add_packets(filler.data, 1, 0, 16, 48, rng);
      end
      streams = '{stream, other};
      send_streams(streams);
    endtask

    static task send_text(int id, mime_text text, int breaks[$], int cuts[$], bit aborted);
      flow_stream stream = new(id);
      stream.add_cut(text.data, 1, aborted, breaks, cuts, 1);
      send(stream.beats);
    endtask

    static task send_plain(int id, mime_text text);
      int none[$];
      send_text(id, text, none, none, 0);
    endtask

    static function mime_text multipart_header(string boundary);
      mime_text text = new();
      text.line({"Content-Type: multipart/mixed; boundary=\"", boundary, "\""});
      text.crlf();
      return text;
    endfunction

    // Header that nests one level per boundary and ends in an empty part header
    static function mime_text nested_boundaries(string boundaries[$]);
      mime_text text = multipart_header(boundaries[0]);
      foreach (boundaries[i]) begin
        text.line({"--", boundaries[i]});
        if (i + 1 < boundaries.size())
          text.line({"Content-Type: multipart/mixed; boundary=\"", boundaries[i + 1], "\""});
        text.crlf();
      end
      return text;
    endfunction

    // Delimiter lines with exactly one byte changed, each changed byte at every lane
    static function void add_near_misses(mime_text text, string boundary, bit close, int lanes);
      string line = close ? {"\r\n--", boundary, "--"} : {"\r\n--", boundary, "\r\n"};
      for (int position = 0; position < line.len(); position++)
        for (int lane = 0; lane < lanes; lane++) begin
          string changed = line;
          changed[position] = "#";
          text.add(changed);
          text.add("a");
        end
    endfunction

    // Near misses of the current and the parent boundary at depth 2
    static function mime_text near_miss_message(string outer, string inner, int lanes);
      mime_text text = nested_boundaries('{outer, inner});
      add_near_misses(text, inner, 0, lanes);
      add_near_misses(text, outer, 0, lanes);
      add_near_misses(text, inner, 1, lanes);
      add_near_misses(text, outer, 1, lanes);
      text.close_delimiter(inner);
      text.close_delimiter(outer);
      return text;
    endfunction

    // Descriptors that a fresh model gives for one message
    static function void model_descriptors(int id, mime_text text, ref logic [127:0] found[$]);
      mbs_model probe = new();
      flow_stream stream = new(id);
      stream.add(text.data, 1, 0);
      foreach (stream.beats[i]) begin
        probe.accept(stream.beats[i]);
        foreach (probe.out_descriptors[j]) found.push_back(probe.out_descriptors[j]);
      end
    endfunction

    // Messages whose delimiters end at every lane, searched as current and as parent
    static task depth_lane_sweep(int id, int depth, string boundary);
      flow_stream stream = new(id);
      string boundaries[$];
      mime_text text;
      for (int level = 1; level <= depth; level++)
        boundaries.push_back(level == depth ? boundary : $sformatf("s%0d", level));
      text = nested_boundaries(boundaries);
      for (int lane = 0; lane < 16; lane++) begin
        while ((text.size() + boundary.len() + 5) % 16 != lane) text.add("a");
        text.open_delimiter(boundary);
        text.crlf();
      end
      for (int level = depth; level >= 1; level--) text.close_delimiter(boundaries[level - 1]);
      stream.add(text.data, 1, 0);
      if (depth >= 2)
        for (int lane = 0; lane < 16; lane++) begin
          boundaries[depth - 2] = boundary;
          boundaries[depth - 1] = "child";
          text = nested_boundaries(boundaries);
          while ((text.size() + boundary.len() + 5) % 16 != lane) text.add("b");
          text.open_delimiter(boundary);
          text.crlf();
          text.add("x");
          for (int level = depth - 1; level >= 1; level--) text.close_delimiter(boundaries[level - 1]);
          stream.add(text.data, 1, 0);
        end
      send(stream.beats);
    endtask

    // Pop that makes a boundary current or parent just before the rest of one of its delimiters.
    // The closing delimiter and the target boundary share their first bytes, so that the target's
    // delimiter began before the pop and must be ignored.
    static function mime_text pop_case(int depth, bit by_parent, bit target_parent, string closing, string suffix,
                                       int lane, bit close_tail, bit control, output int pop_end);
      string boundaries[$];
      int closed_level = by_parent ? depth - 1 : depth;
      int new_depth = closed_level - 1;
      int target = target_parent ? new_depth - 1 : new_depth;
      int level_now;
      string rest = suffix;
      mime_text text;
      for (int level = 1; level <= depth; level++) boundaries.push_back($sformatf("w%0d", level));
      boundaries[closed_level - 1] = closing;
      boundaries[target - 1] = {closing, "--", suffix};
      text = nested_boundaries(boundaries);

      // put the pop byte on the chosen lane
      while ((text.size() + closing.len() + 5) % 16 != lane) text.add("p");
      text.add({"\r\n--", closing, "--"});
      pop_end = text.size();

      // rest of the target's delimiter, and a delimiter of it that starts after the pop
      if (control) for (int i = 0; i < rest.len(); i++) rest[i] = "#";
      text.add(rest);
      level_now = new_depth;
      if (close_tail) text.add("--");
      else begin
        text.add({"\r\n--", boundaries[target - 1], "\r\n\r\n"});
        if (target_parent) level_now = new_depth - 1;
      end
      text.add("x");

      // several events in one beat after the pop, then a pop at each level
      for (int i = 0; i < 3; i++) begin
        text.open_delimiter(boundaries[level_now - 1]);
        text.crlf();
      end
      for (int level = level_now; level >= 1; level--) text.close_delimiter(boundaries[level - 1]);
      return text;
    endfunction

    // Pops at every lane for every depth, checked first against a control without the delimiter
    static task pop_mask_sweep(int id);
      flow_stream streams[$];
      int config_count = 0;
      for (int depth = 2; depth <= 4; depth++)
        for (int by_parent = 0; by_parent < 2; by_parent++)
          for (int target_parent = 0; target_parent < 2; target_parent++) begin
            int target = depth - 1 - by_parent - target_parent;
            flow_stream stream;
            if (target < 1) continue;
            stream = new(id + config_count);
            config_count++;
            for (int lane = 0; lane < 16; lane++)
              for (int variant = 0; variant < 8; variant++) begin
                string closing = lane % 2 ? "q" : "q.x7";
                string suffix = variant % 2 ? "zz" : "zzzzzzzzzzzzzz";
                bit close_tail = variant / 2 % 2;
                bit cut = variant / 4;
                int pop_end;
                mime_text text = pop_case(depth, by_parent, target_parent, closing, suffix, lane, close_tail, 0, pop_end);
                mime_text control = pop_case(depth, by_parent, target_parent, closing, suffix, lane, close_tail, 1, pop_end);
                logic [127:0] found[$];
                logic [127:0] wanted[$];
                int none[$];
                bit same;
                model_descriptors(id, text, found);
                model_descriptors(id, control, wanted);
                same = found.size() == wanted.size() && found.size() > 0;
                foreach (found[i]) if (same && found[i] !== wanted[i]) same = 0;
                check(same,
                      $sformatf("model finds a delimiter that began before a pop (depth %0d, parent close %0d, target parent %0d, lane %0d)",
                                depth, by_parent, target_parent, lane));
                if (cut) stream.add_cut(text.data, 1, 0, none, '{pop_end}, 1);
                else stream.add(text.data, 1, 0);
              end
            streams.push_back(stream);
          end
      send_streams(streams);
    endtask

    // Write bytes into the lanes past tkeep of the beat that ends at a stream position
    static function void fill_past_keep(flow_stream stream, int position, string bytes);
      int offset = 0;
      foreach (stream.beats[i]) begin
        int length = keep_count(stream.beats[i].keep);
        offset += length;
        if (offset == position) begin
          for (int k = 0; k < bytes.len() && length + k < 16; k++)
            stream.beats[i].data[8*(length + k) +: 8] = bytes[k];
          return;
        end
      end
      fail($sformatf("no beat of flow %0d ends at byte %0d", stream.id, position));
    endfunction

    // Part headers whose field name a beat edge cuts after each of its bytes, real and with the first letter changed
    static task field_name_cuts(int id, string name, string value);
      mime_text text = multipart_header("cut");
      int breaks[$];
      int none[$];
      text.line("--cut");
      for (int cut = 1; cut <= name.len(); cut++)
        for (int changed = 0; changed < 2; changed++) begin
          string line = name;
          if (changed) line[0] = "X";
          breaks.push_back(text.size() + cut);
          text.line({line, ": ", value});
          text.crlf();
          text.fill(3, rng);
          text.open_delimiter("cut");
        end
      text.crlf();
      text.add("end");
      text.close_delimiter("cut");
      send_text(id, text, breaks, none, 0);
    endtask

    // A field name that only lanes past tkeep would complete, at a line start in lane 0 to 3
    static task name_past_keep(int id, int lane);
      mime_text text = new();
      flow_stream stream = new(id);
      int breaks[$];
      int none[$];
      int cut;
      if (lane > 0) begin
        text.add("X-Pad:");
        while ((text.size() + 2) % 16 != lane) text.add("p");
        text.crlf();
      end
      text.add("Content-Type");
      cut = text.size();
      text.line("X: multipart/mixed; boundary=zz");
      text.crlf();
      text.line("--zz");
      text.crlf();
      text.add("body");
      text.close_delimiter("zz");
      breaks.push_back(cut);
      stream.add_cut(text.data, 1, 0, breaks, none, 1);
      fill_past_keep(stream, cut, ": multipart/x; ");
      send(stream.beats);
    endtask

    // Delimiters that only lanes past tkeep would complete, cut after each of their bytes
    static task delimiter_past_keep(int id);
      mime_text text = multipart_header("pk");
      flow_stream stream = new(id);
      int breaks[$];
      int none[$];
      string rests[$];
      int last_break = 0;
      text.line("--pk");
      text.crlf();
      for (int close = 0; close < 2; close++)
        for (int kept = 1; kept < 8; kept++) begin
          string line = close ? "\r\n--pk--" : "\r\n--pk\r\n";
          int lane = (kept * 3 + close * 5) % 9 + 1;
          text.add("a");
          while ((text.size() + kept - last_break) % 16 != lane) text.add("a");
          text.add(line.substr(0, kept - 1));
          breaks.push_back(text.size());
          last_break = text.size();
          rests.push_back(line.substr(kept, line.len() - 1));
          text.add("X");
          text.open_delimiter("pk");
          text.crlf();
        end
      text.add("end");
      text.close_delimiter("pk");
      stream.add_cut(text.data, 1, 0, breaks, none, 1);
      foreach (breaks[i]) fill_past_keep(stream, breaks[i], rests[i]);
      send(stream.beats);
    endtask

    // Boundaries of 80 to 200 bytes, past the carry's 7-bit length, at depths 0 to 3
    static task long_boundaries(int id);
      int lengths[8] = '{80, 95, 111, 112, 126, 127, 128, 200};
      flow_stream stream = new(id);
      for (int depth = 0; depth <= 3; depth++) begin
        mime_text text;
        string value = random_boundary(rng, lengths[depth * 2 + rng.range(0, 1)]);
        if (depth == 0) text = new();
        else text = nested_to(depth, $sformatf("lb%0d_", depth));
        text.add("Content-Type: multipart/mixed; boundary=");
        if (depth % 2) text.data.push_back(QUOTE);
        text.add(value);
        if (depth % 2) text.data.push_back(QUOTE);
        text.crlf();
        text.crlf();
        text.line({"--", value});
        text.crlf();
        text.add("plain");
        text.close_delimiter(value);
        for (int level = depth; level >= 1; level--) text.close_delimiter($sformatf("lb%0d_%0d", depth, level));
        stream.add(text.data, 1, 0);

        // then nest to four levels on the same flow
        text = nested_to(4, $sformatf("after%0d_", depth));
        text.crlf();
        text.add("leaf");
        for (int level = 4; level >= 1; level--) text.close_delimiter($sformatf("after%0d_%0d", depth, level));
        stream.add(text.data, 1, 0);
      end

      // every length in part headers of one message, token and quoted
      begin
        mime_text text = multipart_header("lp");
        text.line("--lp");
        foreach (lengths[i]) begin
          string value = random_boundary(rng, lengths[i]);
          text.add("Content-Type: multipart/mixed; boundary=");
          if (i % 2) text.data.push_back(QUOTE);
          text.add(value);
          if (i % 2) text.data.push_back(QUOTE);
          text.line("; x=1");
          text.crlf();
          text.line({"--", value});
          text.fill(rng.range(0, 20), rng);
          text.open_delimiter("lp");
        end
        text.line("Content-Type: multipart/mixed; boundary=inner");
        text.crlf();
        text.line("--inner");
        text.line("Content-Type: multipart/mixed; boundary=ok");
        text.crlf();
        text.add("x");
        text.close_delimiter("inner");
        text.close_delimiter("lp");
        stream.add(text.data, 1, 0);
      end
      send(stream.beats);
    endtask

    static task test_directed();
      model_check self_check = new();
      int none[$];
      int breaks[$];
      mime_text text;
      string long_boundary;
      start(200000, 2);
      progress_step = 500;

      $display("directed: model self-check");
      check(self_check.run() == 0, "the reference model fails its own hand-worked cases");

      $display("directed: delimiters at every lane, boundaries of 1 and 70 bytes");
      long_boundary = random_boundary(rng, 70);
      lane_sweep(1, "q", 0, 0);
      lane_sweep(2, "q", 1, 1);
      lane_sweep(3, long_boundary, 1, 0);
      lane_sweep(4, long_boundary, 0, 1);
      lane_sweep(5, "Xy7", 0, 2);
      lane_sweep(6, random_boundary(rng, 70), 1, 2);
      quiesce();

      $display("directed: delimiters at every lane from depth 2 to 4, as current and as parent");
      for (int depth = 2; depth <= 4; depth++) begin
        depth_lane_sweep(100 + depth, depth, "r");
        depth_lane_sweep(110 + depth, depth, random_boundary(rng, 70));
      end
      quiesce();

      $display("directed: near misses with one byte changed, boundaries of 70 bytes");
      begin
        mime_text near = near_miss_message(random_boundary(rng, 70), random_boundary(rng, 70), 16);
        send_plain(118, near);
      end
      quiesce();

      $display("directed: delimiters that began before a pop");
      pop_mask_sweep(119);
      quiesce();

      $display("directed: encodings and header forms");
      text = multipart_header("enc");
      text.line("--enc");
      text.line("Content-Transfer-Encoding: base64");
      text.crlf();
      text.fill(40, rng);
      text.open_delimiter("enc");
      text.line("content-transfer-encoding: QUOTED-PRINTABLE");
      text.line("X-Other: base64");
      text.crlf();
      text.fill(33, rng);
      text.open_delimiter("enc");
      text.line("Content-Transfer-Encoding: 8bit");
      text.crlf();
      text.fill(20, rng);
      text.open_delimiter("enc");
      text.line("Content-Transfer-Encoding:");
      text.line("\tbase64");
      text.crlf();
      text.fill(20, rng);
      text.open_delimiter("enc");
      text.line("Content-Transfer-Encoding : base64");
      text.crlf();
      text.fill(20, rng);
      text.close_delimiter("enc");
      send_plain(10, text);

      // token, quoted, folded and rejected boundaries
      text = new();
      text.line("CONTENT-TYPE: MULTIPART/MIXED;BOUNDARY=tok;charset=x");
      text.crlf();
      text.line("--tok");
      text.line("Content-Type: multipart/digest; boundary=\"q;uo ted\" x=1");
      text.crlf();
      text.line("--q;uo ted");
      text.line("Content-Type: multipart/mixed; xboundary=no; boundary=yes");
      text.crlf();
      text.line("--no");
      text.line("--yes");
      text.crlf();
      text.fill(30, rng);
      text.add("\r\n--q;uo ted--\r\n--tok--");
      send_plain(11, text);

      text = new();
      text.line("Content-Type: multipart/mixed; boundary=\"unterminated");
      text.crlf();
      text.line("--unterminated");
      send_plain(12, text);
      text = new();
      text.line("Content-Type: multipart/mixed; boundary=;");
      text.crlf();
      text.line("--");
      send_plain(13, text);
      text = new();
      text.line({"Content-Type: multipart/mixed; boundary=", random_boundary(rng, 71)});
      text.crlf();
      send_plain(14, text);
      text = new();
      text.line("Content-Type: text/plain");
      text.line("X-Type: multipart/mixed; boundary=x");
      text.crlf();
      text.line("--x");
      send_plain(15, text);
      text = new();
      text.line("Content-Type :multipart/mixed; boundary=x");
      text.crlf();
      text.line("--x");
      send_plain(16, text);
      quiesce();

      $display("directed: nesting to four levels, parent delimiters, close delimiters");
      text = multipart_header("L1");
      text.line("--L1");
      text.line("Content-Type: multipart/mixed; boundary=L2");
      text.crlf();
      text.add("preamble two");
      text.open_delimiter("L2");
      text.line("Content-Type: multipart/mixed;");
      text.line(" boundary=\"L3\"");
      text.crlf();
      text.line("--L3");
      text.line("Content-Type: multipart/alternative; boundary=L4");
      text.crlf();
      text.line("--L4");
      text.line("Content-Transfer-Encoding: base64");
      text.crlf();
      text.fill(50, rng);
      text.open_delimiter("L1");
      text.add("deeper ancestor, so content");
      text.open_delimiter("L4");
      text.crlf();
      text.fill(10, rng);
      text.close_delimiter("L4");
      text.add("epilogue four");
      text.open_delimiter("L3");
      text.line("Content-Type: multipart/mixed; boundary=L4b");
      text.crlf();
      text.line("--L4b");
      text.crlf();
      text.add("x");
      text.open_delimiter("L3");
      text.crlf();
      text.add("y");
      text.close_delimiter("L2");
      text.add("epilogue two");
      text.open_delimiter("L1");
      text.crlf();
      text.add("z");
      text.close_delimiter("L1");
      text.add("\r\nend");
      send_plain(20, text);

      // two delimiters in one beat, and a tail that starts the next delimiter
      text = multipart_header("z");
      text.line("--z");
      text.crlf();
      text.add("a\r\n--z\r\n\r\n\r\n--z\r\n--z\r\n--z--");
      send_plain(21, text);

      // part1 against part10
      text = multipart_header("part1");
      text.line("--part1");
      text.line("Content-Type: multipart/mixed; boundary=part10");
      text.crlf();
      text.line("--part10");
      text.crlf();
      text.add("inner");
      text.open_delimiter("part10");
      text.crlf();
      text.add("inner2");
      text.open_delimiter("part1");
      text.crlf();
      text.add("outer");
      text.close_delimiter("part1");
      send_plain(22, text);
      text = multipart_header("part10");
      text.line("--part10");
      text.line("Content-Type: multipart/mixed; boundary=part1");
      text.crlf();
      text.line("--part1");
      text.crlf();
      text.add("a");
      text.open_delimiter("part10");
      text.crlf();
      text.add("b");
      text.close_delimiter("part10");
      send_plain(23, text);

      // equal boundaries at two levels
      text = multipart_header("same");
      text.line("--same");
      text.line("Content-Type: multipart/mixed; boundary=same");
      text.crlf();
      text.line("--same");
      text.crlf();
      text.add("inner");
      text.close_delimiter("same");
      text.add("epilogue");
      text.open_delimiter("same");
      text.crlf();
      text.add("outer");
      text.close_delimiter("same");
      send_plain(24, text);

      // transport padding is content
      text = multipart_header("b");
      text.line("--b");
      text.crlf();
      text.add("x\r\n--b \r\ny\r\n--b\t\r\nz\r\n--b-\r\n--bb\r\n--b--");
      send_plain(25, text);
      quiesce();

      $display("directed: header end CR LF CR LF against beat and packet edges");
      for (int split = -1; split <= 4; split++) begin
        int cuts[$];
        int header_end;
        text = new();
        text.line("Content-Type: multipart/mixed; boundary=x");
        header_end = text.size() - 2;
        text.crlf();
        text.line("--x");
        text.crlf();
        text.add("body");
        text.close_delimiter("x");
        breaks.delete();
        if (split >= 0) begin
          breaks.push_back(header_end + split);
          cuts.push_back(header_end + split);
        end
        send_text(30 + split, text, breaks, none, 0);
        send_text(40 + split, text, none, cuts, 0);
      end
      quiesce();

      $display("directed: delimiter across five beats and a flow switch");
      begin
        flow_stream long_stream = new(50);
        flow_stream other = new(51);
        flow_stream streams[$];
        int cuts[$];
        int delimiter_start;
        long_boundary = random_boundary(rng, 70);
        text = multipart_header(long_boundary);
        text.line({"--", long_boundary});
        text.crlf();
        text.add("abc");
        delimiter_start = text.size();
        text.open_delimiter(long_boundary);
        text.crlf();
        text.add("def");
        text.close_delimiter(long_boundary);
        for (int i = 1; i <= 4; i++) cuts.push_back(delimiter_start + 1 + 18 * i);
        long_stream.add_cut(text.data, 1, 0, none, cuts, 1);
        for (int i = 0; i < 5; i++) begin
          mime_text filler = simple_message();
          other.add_packets(filler.data, 1, 0, 8, 40, rng);
        end
        streams = '{long_stream, other};
        send_streams(streams);
      end

      $display("directed: message start mid-packet abandons open parts, idle flows");
      begin
        flow_stream stream = new(60);
        flow_stream idle_stream = new(61);
        flow_stream streams[$];
        bytes_t junk;
        text = multipart_header("m");
        text.line("--m");
        text.crlf();
        text.add("open part");
        stream.add_cut(text.data, 1, 0, none, none, 0);
        text = multipart_header("n");
        text.line("--n");
        text.crlf();
        text.add("second");
        text.close_delimiter("n");
        stream.add_cut(text.data, 1, 0, none, none, 1);
        for (int i = 0; i < 40; i++) junk.push_back("-");
        idle_stream.add(junk, 0, 0);
        idle_stream.add(junk, 0, 1);
        streams = '{stream, idle_stream};
        send_streams(streams);
      end
      quiesce();

      $display("directed: field names cut by beat edges, keywords and delimiters past tkeep");
      field_name_cuts(62, "Content-Transfer-Encoding", "base64");
      field_name_cuts(63, "Content-Type", "multipart/mixed; boundary=cz");
      for (int lane = 0; lane < 4; lane++) name_past_keep(64 + lane, lane);
      delimiter_past_keep(68);
      quiesce();

      $display("directed: boundaries of 80 to 200 bytes");
      long_boundaries(69);

      finish(300, 150);
    endtask

    // Descriptor worked out by hand, with the message sequence left at 0
    static function logic [127:0] hand_descriptor(int id, int level, int kind, bit pushed, bit header_done,
                                                  int index, int start, int body, int end_offset);
      logic [127:0] d = '0;
      d[6:0] = id[6:0];
      d[9:7] = level[2:0];
      d[12:10] = kind[2:0];
      d[15] = pushed;
      d[17] = header_done;
      d[31:18] = index[13:0];
      d[55:32] = start[23:0];
      d[79:56] = body[23:0];
      d[103:80] = end_offset[23:0];
      return d;
    endfunction

    // Fields that differ, all but the message sequence
    static function string field_differences(logic [127:0] got, logic [127:0] wanted);
      int low[11] = '{0, 7, 10, 13, 15, 16, 17, 18, 32, 56, 80};
      int width[11] = '{7, 3, 3, 2, 1, 1, 1, 14, 24, 24, 24};
      string names[11] = '{"flow", "level", "kind", "encoding", "pushed", "opaque", "header ended", "index",
                           "start", "body", "end"};
      string text = "";
      for (int i = 0; i < 11; i++) begin
        logic [127:0] mask = (128'd1 << width[i]) - 1;
        logic [127:0] got_field = (got >> low[i]) & mask;
        logic [127:0] wanted_field = (wanted >> low[i]) & mask;
        if (got_field !== wanted_field)
          text = {text, $sformatf(" %s %0d, expected %0d;", names[i], got_field, wanted_field)};
      end
      if (got[127:120] !== 8'h00) text = {text, $sformatf(" bits 127:120 %h, expected 0;", got[127:120])};
      return text;
    endfunction

    // Compare descriptors with hand-worked ones field by field
    static function void expect_hand(string name, string source, logic [127:0] found[$], logic [127:0] wanted[$]);
      if (found.size() != wanted.size()) begin
        fail($sformatf("%s: %s gives %0d descriptors, %0d worked out by hand", name, source, found.size(),
                       wanted.size()));
        foreach (found[i]) $display("  got      %s", describe_descriptor(found[i]));
        foreach (wanted[i]) $display("  expected %s", describe_descriptor(wanted[i]));
        return;
      end
      foreach (wanted[i]) begin
        string differences = field_differences(found[i], wanted[i]);
        if (differences != "")
          fail($sformatf("%s: %s descriptor %0d (%s):%s", name, source, i, describe_descriptor(found[i]), differences));
      end
    endfunction

    // Descriptors of one flow that have left on m_desc
    static function void left_for_flow(int id, ref logic [127:0] found[$]);
      foreach (watched_descriptors[i]) if (watched_descriptors[i][6:0] == id) found.push_back(watched_descriptors[i]);
    endfunction

    // Fail a case whose text does not hold the bytes its offsets were worked out for
    static function bit text_at(string name, mime_text text, int offset, string bytes);
      for (int i = 0; i < bytes.len(); i++)
        if (offset + i >= text.size() || text.data[offset + i] != bytes[i]) begin
          fail($sformatf("%s: the message differs from its layout at offset %0d", name, offset + i));
          return 0;
        end
      return 1;
    endfunction

    // Padding header line, then a multipart per boundary whose first delimiter has its own CR LF
    static function mime_text padded_nesting(string boundaries[$]);
      mime_text text = new();
      text.line("X:xxxxxxxxxx");
      foreach (boundaries[i]) begin
        text.line({"Content-Type: multipart/mixed; boundary=", boundaries[i]});
        text.crlf();
        text.open_delimiter(boundaries[i]);
      end
      text.crlf();
      return text;
    endfunction

    // Let a case's beats and descriptors leave. Descriptors that the block never gives are errors,
    // and they are dropped so that the next case is compared from a clean start.
    static task settle(string name);
      wait_sent();
      last_transfer_cycle = cycle;
      while ((expected_beats.size() > 0 || expected_descriptors.size() > 0) && cycle - last_transfer_cycle < 400)
        @(negedge clk);
      clocks(120);
      if (expected_descriptors.size() > 0) begin
        fail($sformatf("%s: %0d descriptors never left on m_desc, first %s", name, expected_descriptors.size(),
                       describe_descriptor(expected_descriptors[0])));
        expected_descriptors.delete();
      end
      quiet = 1;
    endtask

    // Send one flow's message in one packet and compare the model and m_desc with the hand-worked descriptors
    static task hand_case(string name, int id, mime_text text, logic [127:0] wanted[$]);
      flow_stream stream = new(id);
      logic [127:0] found[$];
      model_descriptors(id, text, found);
      expect_hand(name, "the model", found, wanted);
      watched_flow[id] = 1;
      stream.add(text.data, 1, 0);
      send(stream.beats);
      settle(name);
      found.delete();
      left_for_flow(id, found);
      expect_hand(name, "m_desc", found, wanted);
    endtask

    // Message at the given depth whose parent delimiter ends in a chosen lane, the last valid one of
    // its beat. The beat before ends in CR LF --, a prefix state that must not outlive the pop.
    static function mime_text last_lane_pop(string prefix, int depth, bit close, int lane, pop_follow_t follow,
                                            output int beat_start, output int pop_end);
      string boundaries[$];
      string delimiter;
      string pushed = {prefix, "h"};
      int level;
      bit in_header;
      mime_text text;
      for (int i = 1; i <= depth; i++) boundaries.push_back($sformatf("%s%0d", prefix, i));
      text = nested_boundaries(boundaries);

      // fill the beat before the pop
      text.add("body");
      while ((text.size() + 4) % 16 != 0) text.add("q");
      text.add("\r\n--");
      beat_start = text.size();

      // end the parent delimiter in the lane
      delimiter = {"\r\n--", boundaries[depth - 2], close ? "--" : "\r\n"};
      while (text.size() - beat_start + delimiter.len() < lane + 1) text.add("z");
      text.add(delimiter);
      pop_end = text.size();
      level = close ? depth - 2 : depth - 1;
      in_header = !close;

      // start the beat after the pop
      case (follow)
        FOLLOW_OPEN_ON_POP: text.line({"--", boundaries[level - 1]});
        FOLLOW_CLOSE_ON_POP: begin
          text.add({"--", boundaries[level - 1], "--"});
          level--;
          in_header = 0;
        end
        FOLLOW_PARENT_ON_POP: begin
          text.line({"--", boundaries[level - 2]});
          level--;
        end
        FOLLOW_STALE_LINE: text.line(boundaries[level - 1]);
        default: begin
          if (follow == FOLLOW_STALE_HEADER) text.line(boundaries[level - 1]);
          text.line({"Content-Type: multipart/mixed; boundary=", pushed});
          text.crlf();
          text.line({"--", pushed});
          text.line("Content-Transfer-Encoding: base64");
          text.crlf();
          text.add("aGVsbG8=");
          text.open_delimiter(pushed);
          text.crlf();
          text.add("z");
          text.close_delimiter(pushed);
          in_header = 0;
        end
      endcase

      // end the part header, then close every open level
      if (in_header) text.crlf();
      text.add("tail");
      for (int i = level; i >= 1; i--) text.close_delimiter(boundaries[i - 1]);
      return text;
    endfunction

    // Rules that a last-lane pop case must meet, worked out from its layout
    static function void pop_facts(string name, string source, logic [127:0] found[$], int depth, int pop_end,
                                   int boundary_length, pop_follow_t follow);
      bit parent_seen = 0;
      bit part_ended = 0;
      bit part_pushed = 0;
      bit pushed_closed = 0;
      foreach (found[i]) begin
        logic [127:0] d = found[i];
        if (d[9:7] == depth && d[12:10] == KIND_PARENT && d[103:80] == pop_end - boundary_length - 6)
          parent_seen = 1;
        if (d[9:7] == depth - 1 && d[55:32] == pop_end && d[17] == 0 && d[103:80] == pop_end - 2)
          part_ended = 1;
        if (d[9:7] == depth - 1 && d[55:32] == pop_end && d[15] == 1) part_pushed = 1;
        if (d[9:7] == depth && d[12:10] == KIND_CLOSE && d[55:32] > pop_end) pushed_closed = 1;
        if (d[103:80] == pop_end - 4)
          fail($sformatf("%s: %s ends a part at offset %0d, as if the CR LF -- that ends the beat before the pop began a delimiter with the beat after it: %s",
                         name, source, pop_end - 4, describe_descriptor(d)));
      end
      check(parent_seen, $sformatf("%s: %s has no PARENT at level %0d ending at offset %0d", name, source, depth,
                                   pop_end - boundary_length - 6));
      if (follow inside {FOLLOW_OPEN_ON_POP, FOLLOW_CLOSE_ON_POP, FOLLOW_PARENT_ON_POP})
        check(part_ended, $sformatf("%s: %s does not end the part that starts at offset %0d at the delimiter that begins on the pop's CR LF (offset %0d)",
                                    name, source, pop_end, pop_end - 2));
      if (follow inside {FOLLOW_HEADER, FOLLOW_STALE_HEADER})
        check(part_pushed && pushed_closed,
              $sformatf("%s: %s does not push the part that starts at offset %0d and close its multipart at level %0d",
                        name, source, pop_end, depth));
    endfunction

    static function string follow_name(pop_follow_t follow);
      case (follow)
        FOLLOW_OPEN_ON_POP: return "open delimiter on the pop's CR LF";
        FOLLOW_CLOSE_ON_POP: return "close delimiter on the pop's CR LF";
        FOLLOW_PARENT_ON_POP: return "parent delimiter on the pop's CR LF";
        FOLLOW_STALE_LINE: return "boundary line after CR LF --";
        FOLLOW_HEADER: return "part header that pushes";
        default: return "part header that pushes, after a boundary line";
      endcase
    endfunction

    // One last-lane pop case. Packing 0 keeps the next beat in the packet, 1 starts the next packet
    // with it, 2 also puts another flow's packet in between.
    static task last_lane_case(int id, string prefix, int depth, bit close, int lane, pop_follow_t follow,
                               int packing);
      string packings[3] = '{"same packet", "next packet", "after another flow's packet"};
      string kinds[2] = '{"open", "close"};
      string name = $sformatf("depth %0d %s pop in lane %0d, %s, %s", depth, kinds[close], lane, follow_name(follow),
                              packings[packing]);
      flow_stream stream = new(id);
      flow_stream other = new(id ^ 64);
      beat_t beats[$];
      logic [127:0] found[$];
      int breaks[$];
      int cuts[$];
      int beat_start;
      int pop_end;
      int offset = 0;
      bit pop_beat = 0;
      mime_text text = last_lane_pop(prefix, depth, close, lane, follow, beat_start, pop_end);
      $display("pop_last_lane: %s", name);

      // cut the beats and packets at the pop
      if (lane < 15) breaks.push_back(pop_end);
      if (packing > 0) cuts.push_back(pop_end);
      stream.add_cut(text.data, 1, 0, breaks, cuts, 1);
      foreach (stream.beats[i]) begin
        offset += keep_count(stream.beats[i].keep);
        if (offset == pop_end && keep_count(stream.beats[i].keep) == lane + 1) pop_beat = 1;
      end
      check(pop_beat && beat_start % 16 == 0,
            $sformatf("%s: no beat from offset %0d ends in lane %0d at the pop", name, beat_start, lane));

      // check the model, then the block
      model_descriptors(id, text, found);
      pop_facts(name, "the model", found, depth, pop_end, prefix.len() + 1, follow);
      stream.take_packet(beats);
      if (packing == 2) begin
        mime_text filler = simple_message();
        other.add(filler.data, 1, 0);
        other.take_packet(beats);
      end
      while (!stream.done()) stream.take_packet(beats);
      watched_flow[id] = 1;
      send(beats);
      settle(name);
      found.delete();
      left_for_flow(id, found);
      pop_facts(name, "m_desc", found, depth, pop_end, prefix.len() + 1, follow);
    endtask

    // Parent delimiters whose pop lies in the last valid lane of a beat
    static task test_pop_last_lane();
      mime_text text;
      logic [127:0] wanted[$];
      start(30000, 14);

      $display("pop_last_lane: case A, a delimiter that begins on the CR LF of a pop in lane 15");
      text = padded_nesting('{"P", "b"});
      text.add("q");
      text.open_delimiter("P");
      text.line("--P");
      text.crlf();
      text.add("z");
      text.close_delimiter("P");
      if (text_at("case A", text, 121, "\r\n--P\r\n--P\r\n\r\nz\r\n--P--")) begin
        wanted = '{hand_descriptor(40, 2, KIND_PARENT, 0, 1, 0, 118, 120, 121),
                   hand_descriptor(40, 1, KIND_DELIM, 1, 1, 0, 66, 111, 121),
                   hand_descriptor(40, 1, KIND_DELIM, 0, 0, 1, 128, 126, 126),
                   hand_descriptor(40, 1, KIND_CLOSE, 0, 1, 2, 133, 135, 136)};
        hand_case("case A", 40, text, wanted);
      end

      $display("pop_last_lane: case B, CR LF -- ends the beat before a pop in lane 15");
      text = padded_nesting('{"P", "b"});
      text.add("qqqq\r\n--zz\r\nqqqqq");
      text.open_delimiter("P");
      text.line("P");
      text.crlf();
      text.add("z");
      text.close_delimiter("P");
      if (text_at("case B", text, 120, "qqqq\r\n--zz\r\nqqqqq\r\n--P\r\nP\r\n\r\nz\r\n--P--")) begin
        wanted = '{hand_descriptor(41, 2, KIND_PARENT, 0, 1, 0, 118, 120, 137),
                   hand_descriptor(41, 1, KIND_DELIM, 1, 1, 0, 66, 111, 137),
                   hand_descriptor(41, 1, KIND_CLOSE, 0, 1, 1, 144, 149, 150)};
        hand_case("case B", 41, text, wanted);
      end

      $display("pop_last_lane: case C, close of the parent in lane 15 at depth 3");
      text = padded_nesting('{"A", "B", "c"});
      text.add("\r\n--zz\r\nqqqqq");
      text.close_delimiter("B");
      text.line("A");
      text.add("epilogue");
      text.close_delimiter("A");
      if (text_at("case C", text, 172, "\r\n--zz\r\nqqqqq\r\n--B--A\r\nepilogue\r\n--A--")) begin
        wanted = '{hand_descriptor(42, 3, KIND_PARENT, 0, 1, 0, 170, 172, 185),
                   hand_descriptor(42, 2, KIND_CLOSE, 1, 1, 0, 118, 163, 185),
                   hand_descriptor(42, 1, KIND_CLOSE, 1, 1, 0, 66, 111, 203)};
        hand_case("case C", 42, text, wanted);
      end

      $display("pop_last_lane: depths 2 to 4, open and close, full and partial beats, packet and flow edges");
      last_lane_case(43, "Ka", 3, 0, 15, FOLLOW_PARENT_ON_POP, 0);
      last_lane_case(44, "Kb", 4, 0, 11, FOLLOW_CLOSE_ON_POP, 0);
      last_lane_case(45, "Kc", 4, 1, 15, FOLLOW_STALE_LINE, 1);
      last_lane_case(46, "Kd", 2, 0, 15, FOLLOW_OPEN_ON_POP, 1);
      last_lane_case(47, "Ke", 3, 0, 12, FOLLOW_STALE_LINE, 2);
      last_lane_case(48, "Kf", 4, 0, 15, FOLLOW_PARENT_ON_POP, 2);
      last_lane_case(49, "Kg", 3, 1, 10, FOLLOW_STALE_LINE, 2);
      last_lane_case(50, "Kh", 2, 0, 15, FOLLOW_HEADER, 0);
      last_lane_case(51, "Ki", 3, 0, 13, FOLLOW_STALE_HEADER, 1);
      last_lane_case(52, "Kj", 4, 0, 15, FOLLOW_HEADER, 2);
      last_lane_case(53, "Kk", 2, 0, 9, FOLLOW_STALE_LINE, 1);
      last_lane_case(54, "Kl", 4, 1, 12, FOLLOW_STALE_LINE, 0);
      finish(150, 60);
    endtask

    // Fifth levels and MAX_DEPTH
    static function mime_text nested_to(int depth, string prefix);
      mime_text text = multipart_header({prefix, "1"});
      for (int level = 1; level <= depth; level++) begin
        text.line({"--", prefix, $sformatf("%0d", level)});
        if (level < depth) begin
          text.line({"Content-Type: multipart/mixed; boundary=", prefix, $sformatf("%0d", level + 1)});
          text.crlf();
        end
      end
      return text;
    endfunction

    static task test_drop();
      int none[$];
      mime_text text;
      start(30000, 3);
      progress_step = 500;

      $display("drop: fifth level in mid-packet, later packets discarded until a message start");
      begin
        flow_stream dropping = new(70);
        flow_stream others[$];
        flow_stream streams[$];
        int cuts[$];
        text = nested_to(4, "d");
        text.line("Content-Type: multipart/mixed; boundary=\"five\"");
        text.crlf();
        text.line("--five");
        text.crlf();
        text.fill(100, rng);
        cuts.push_back(text.size() - 40);
        dropping.add_cut(text.data, 1, 0, none, cuts, 1);
        text = new();
        text.fill(100, rng);
        dropping.add_packets(text.data, 0, 0, 20, 40, rng);
        dropping.add_packets(text.data, 0, 1, 30, 30, rng);
        text = multipart_header("back");
        text.line("--back");
        text.crlf();
        text.add("again");
        text.close_delimiter("back");
        dropping.add_packets(text.data, 1, 0, 30, 60, rng);
        for (int i = 0; i < 3; i++) begin
          flow_stream other = new(71 + i);
          for (int j = 0; j < 4; j++) begin
            mime_text filler = simple_message();
            other.add_packets(filler.data, 1, 0, 16, 64, rng);
          end
          streams.push_back(other);
        end
        streams.push_back(dropping);
        send_streams(streams);
      end

      // fifth level on the last byte of a packet
      text = nested_to(4, "e");
      text.line("Content-Type: multipart/mixed; boundary=f");
      text.crlf();
      begin
        flow_stream stream = new(75);
        mime_text more = new();
        stream.add(text.data, 1, 0);
        more.fill(50, rng);
        stream.add(more.data, 0, 0);
        send(stream.beats);
      end

      // message start inside the rest of the dropped packet
      begin
        flow_stream stream = new(76);
        text = nested_to(4, "g");
        text.line("Content-Type: multipart/mixed; boundary=h");
        text.crlf();
        text.fill(20, rng);
        stream.add_cut(text.data, 1, 0, none, none, 0);
        text = multipart_header("i");
        text.line("--i");
        text.crlf();
        text.add("fresh");
        text.close_delimiter("i");
        stream.add_cut(text.data, 1, 0, none, none, 1);
        send(stream.beats);
      end

      // depth 4 with a boundary that is too long: dropped, not oversize
      text = nested_to(4, "j");
      text.line({"Content-Type: multipart/mixed; boundary=", random_boundary(rng, 75)});
      text.crlf();
      text.add("x");
      send_plain(77, text);
      quiesce();

      $display("drop: MAX_DEPTH 3, 2 and 1");
      for (int limit = 3; limit >= 1; limit--) begin
        reg_write(ADDR_MAX_DEPTH, limit);
        reg_expect(ADDR_MAX_DEPTH, limit, "MAX_DEPTH after a write");
        text = nested_to(limit, $sformatf("k%0d_", limit));
        text.line("Content-Type: multipart/mixed; boundary=over");
        text.crlf();
        text.line("--over");
        text.crlf();
        text.fill(30, rng);
        send_plain(80 + limit, text);
        text = nested_to(limit, $sformatf("m%0d_", limit));
        text.crlf();
        text.add("leaf");
        for (int level = limit; level >= 1; level--) text.close_delimiter($sformatf("m%0d_%0d", limit, level));
        send_plain(84 + limit, text);
        quiesce();
      end
      reg_write(ADDR_MAX_DEPTH, 4);
      quiesce();
      check(model.kind_count[KIND_DROP] == 7, $sformatf("the drop test made %0d DROP descriptors, expected 7", model.kind_count[KIND_DROP]));
      check(model.passed_beats < model.beats, "no beat was discarded");
      finish(100, 15);
    endtask

    // Aborts at every depth
    static task test_abort();
      mime_text text;
      start(30000, 4);
      progress_step = 500;
      $display("abort: at depths 0 to 4");

      // message header
      text = new();
      text.line("Content-Type: multipart/mixed;");
      send_text_abort(90, text);

      // preamble at depth 1
      text = multipart_header("a1");
      text.add("preamble");
      send_text_abort(91, text);

      // part header at depth 1
      text = multipart_header("a1");
      text.line("--a1");
      text.line("Content-Transfer-Encoding: base64");
      send_text_abort(92, text);

      // body at depth 2
      text = nested_to(2, "b");
      text.line("Content-Transfer-Encoding: quoted-printable");
      text.crlf();
      text.fill(37, rng);
      send_text_abort(93, text);

      // epilogue at depth 3
      text = nested_to(4, "c");
      text.crlf();
      text.add("leaf");
      text.close_delimiter("c4");
      text.add("epilogue");
      send_text_abort(94, text);

      // body at depth 4
      for (int i = 0; i < 4; i++) begin
        text = nested_to(4, $sformatf("d%0d_", i));
        text.line("Content-Transfer-Encoding: base64");
        text.crlf();
        text.fill(5 + 13 * i, rng);
        send_text_abort(95 + i, text);
      end

      // delimiter event in the aborted beat
      text = nested_to(2, "e");
      text.crlf();
      while ((text.size() + 8) % 16 != 0) text.add("p");
      text.add("\r\n--e2\r\n");
      send_text_abort(100, text);

      // start and abort on one beat, an idle flow, and beats after an abort
      begin
        flow_stream stream = new(101);
        bytes_t data;
        text = multipart_header("f");
        text.line("--f");
        while (text.size() > 16) void'(text.data.pop_front());
        stream.add(text.data, 1, 1);
        stream.add(text.data, 0, 1);
        text = nested_to(3, "g");
        text.crlf();
        stream.add_cut(text.data, 1, 1, '{}, '{}, 0);
        text = new();
        text.fill(40, rng);
        stream.add(text.data, 0, 0);
        text = nested_to(1, "h");
        text.crlf();
        text.add("ok");
        text.close_delimiter("h1");
        stream.add(text.data, 1, 0);
        send(stream.beats);
      end
      quiesce();
      check(model.kind_count[KIND_ABORT] >= 22,
            $sformatf("the abort test made %0d ABORT descriptors, expected 22 or more", model.kind_count[KIND_ABORT]));

      $display("abort: random traffic with aborts");
      begin
        random_generator generator = new(rng);
        beat_t beats[$];
        random_traffic(generator, 6, 60, 6, 10, beats);
        send(beats);
      end
      finish(150, 40);
    endtask

    static task send_text_abort(int id, mime_text text);
      int none[$];
      send_text(id, text, none, none, 1);
    endtask

    // Send one flow's text into an idle block and keep the port cycles of its beats
    static task timed_text(int id, string text, output longint accepted[$], output longint left[$]);
      flow_stream stream = new(id);
      mime_text data = new();
      data.add(text);
      stream.add(data.data, 0, 0);
      quiesce();
      accept_cycles.delete();
      output_cycles.delete();
      timing_watch = 1;
      send(stream.beats);
      quiesce();
      timing_watch = 0;
      accepted = accept_cycles;
      left = output_cycles;
      check(accepted.size() == stream.beats.size() && left.size() == stream.beats.size(),
            $sformatf("timing case on flow %0d: %0d beats sent, %0d accepted, %0d left", id, stream.beats.size(),
                      accepted.size(), left.size()));
    endtask

    // Time the first compare after a switch, push or pop against a beat that meets nothing
    //
    // In an idle block a beat enters the cycle after it is written to the queue, and one that meets
    // nothing is compared in the next cycle. Every cycle that a case adds to the port latency of the
    // beat measured therefore lies between the entry of the beat with the event and the first compare.
    static task timed_case(string name, int id, string text, int event_beat, int measured_beat,
                           longint plain_latency);
      longint accepted[$];
      longint left[$];
      longint cycles;
      timed_text(id, text, accepted, left);
      if (left.size() <= measured_beat || accepted.size() <= event_beat) return;
      cycles = left[measured_beat] - accepted[event_beat] - plain_latency + 1;
      $display("switch: timing of %s: %0d cycles from entry to first compare", name, cycles);
      check(cycles >= 1 && cycles <= 5,
            $sformatf("%s reaches its first compare %0d cycles after the beat entered, the limit is 5", name, cycles));
    endtask

    // Time a switch, a push and pops against the five-cycle limit
    static task timing_cases();
      longint accepted[$];
      longint left[$];
      longint plain_latency;
      mime_text text;
      flow_stream other = new(101);
      flow_stream stream = new(100);

      $display("switch: timing of a switch, a push and pops, each from an idle block");

      // Prepare flow 101 at depth 2 and flow 100 in the header of a multipart part at depth 3
      text = nested_to(2, "s");
      text.crlf();
      text.add("body");
      other.add(text.data, 1, 0);
      text = nested_to(3, "r");
      text.line("Content-Type: multipart/mixed; boundary=r4");
      stream.add(text.data, 1, 0);
      send(other.beats);
      send(stream.beats);

      // Measure a beat that meets nothing
      timed_text(100, "X-Pad: aaaaaaaaa", accepted, left);
      plain_latency = left[0] - accepted[0];
      $display("switch: timing of a plain beat: m_axis %0d cycles after s_axis", plain_latency);

      // Push at lane 3, pops at lane 9 with lanes left, and a pop in the last lane
      timed_case("a push", 100, "\r\n\r\nabcdefghijkl", 0, 0, plain_latency);
      timed_text(100, "\r\n--r4\r\n\r\nbody.", accepted, left);
      timed_case("a pop from depth 4", 100, "ab\r\n--r4--cdefgh", 0, 0, plain_latency);
      timed_case("a pop from depth 3", 100, "ab\r\n--r3--cdefgh", 0, 0, plain_latency);
      timed_case("a pop from depth 2 in the last lane", 100, "abcdefgh\r\n--r2--epilogue, plain.", 0, 1,
                 plain_latency);
      timed_case("a pop from depth 1", 100, "ab\r\n--r1--cdefgh", 0, 0, plain_latency);

      // Switch to flow 101
      timed_case("a switch", 101, "more body text..", 0, 0, plain_latency);
    endtask

    // Flow switches around events
    static task test_switch();
      start(30000, 5);
      progress_step = 1000;

      timing_cases();

      $display("switch: single-beat packets on flows A, B, A with events in last beats");
      begin
        flow_stream a = new(110);
        flow_stream b = new(111);
        beat_t beats[$];
        int breaks[$];
        mime_text text;
        text = multipart_header("s");
        // push on the last byte of a beat
        while ((text.size()) % 16 != 0) text.data.insert(20, "x");
        text.line("--s");
        text.line("Content-Type: multipart/mixed; boundary=t");
        while ((text.size() + 2) % 16 != 0) text.data.insert(text.size() - 2, "y");
        text.crlf();
        text.line("--t");
        text.crlf();
        // pop on the last byte of a beat
        while ((text.size() + 8) % 16 != 0) text.add("z");
        text.close_delimiter("t");
        text.add("e");
        // two delimiters in one beat
        while ((text.size() + 2) % 16 != 0) text.add("w");
        text.add("\r\n--s\r\n\r\n\r\n--s\r\n\r\n");
        text.close_delimiter("s");
        for (int i = 16; i < text.size(); i += 16) breaks.push_back(i);
        a.add_cut(text.data, 1, 0, '{}, breaks, 1);
        b.add_cut(text.data, 1, 0, '{}, breaks, 1);
        while (!a.done() || !b.done()) begin
          a.take_packet(beats);
          b.take_packet(beats);
        end
        send(beats);
      end

      $display("switch: depth-4 multipart header split across packets");
      begin
        flow_stream a = new(112);
        flow_stream b = new(113);
        beat_t beats[$];
        mime_text text = nested_to(4, "u");
        int cut;
        text.add("Content-Type: multi");
        cut = text.size();
        text.line("part/mixed; boundary=v");
        text.crlf();
        text.fill(40, rng);
        a.add_cut(text.data, 1, 0, '{}, '{cut}, 1);
        text = simple_message();
        b.add_cut(text.data, 1, 0, '{}, '{16}, 1);
        a.take_packet(beats);
        b.take_packet(beats);
        a.take_packet(beats);
        b.take_packet(beats);
        send(beats);
      end

      $display("switch: random traffic in single beats over 16 flows");
      begin
        random_generator generator = new(rng);
        beat_t beats[$];
        random_traffic(generator, 16, 80, 1, 20, beats);
        send(beats);
        beats.delete();
        random_traffic(generator, 4, 40, 3, 5, beats);
        send(beats);
      end
      finish(1500, 100);
    endtask

    // Hold m_desc and fill the descriptor buffer with DELIM descriptors of one flow until the given number wait
    static task fill_descriptors(int id, int wanted);
      logic [31:0] value;
      int waiting;
      flow_stream first = new(id);
      mime_text text = multipart_header("d");
      descriptor_ready_percent = 0;
      text.line("--d");
      first.add(text.data, 1, 0);
      send(first.beats);
      quiesce();
      waiting = model.produced - left_descriptors;
      while (waiting < wanted) begin
        int step = wanted - waiting > 60 ? 60 : wanted - waiting;
        flow_stream fill = new(id);
        text = new();
        for (int i = 0; i < step; i++) text.open_delimiter("d");
        fill.add(text.data, 0, 0);
        send(fill.beats);
        quiesce();
        waiting = model.produced - left_descriptors;
      end
      reg_read_check(ADDR_DESC_LEVEL, value);
      check(waiting == wanted && value == wanted,
            $sformatf("descriptor fill reached %0d waiting (DESC_LEVEL %0d), expected %0d", waiting, value, wanted));
    endtask

    // Let the waiting event stand for a while, then release m_desc
    // Check that its pass was replayed meanwhile, because a larger buffer would leave nothing waiting
    // and the case would no longer be tested.
    static task release_descriptors();
      logic [31:0] replays_start;
      logic [31:0] replays_end;
      reg_read_check(ADDR_REPLAYS, replays_start);
      clocks(300);
      reg_read_check(ADDR_REPLAYS, replays_end);
      $display("backpressure: %0d replays while m_desc was held", replays_end - replays_start);
      check(replays_end - replays_start >= 20,
            $sformatf("REPLAYS rose by %0d while m_desc was held, so no event waited for credit", replays_end - replays_start));
      descriptor_ready_percent = 100;
      quiesce();
    endtask

    // A delimiter whose first boundary bytes end the beat before it ends while no credit is left.
    // The replays of the waiting pass must restart from the carry at the beat's first byte.
    static task wait_on_carried_delimiter(int id, int fill_id, int depth);
      string boundaries[$];
      string boundary = "abcdefghij";
      flow_stream stream = new(id);
      mime_text text;
      for (int level = 1; level < depth; level++) boundaries.push_back($sformatf("w%0d", level));
      boundaries.push_back(boundary);
      text = nested_boundaries(boundaries);
      text.add("body");
      stream.add(text.data, 1, 0);
      send(stream.beats);
      quiesce();
      fill_descriptors(fill_id, 258);

      // first five boundary bytes at the end of a beat
      text = new();
      text.add({"xxxxxxx\r\n--", boundary.substr(0, 4)});
      text.add({boundary.substr(5, 9), "\r\n"});
      text.crlf();
      text.add("part two");
      for (int level = depth; level >= 1; level--) text.close_delimiter(boundaries[level - 1]);
      stream = new(id);
      stream.add(text.data, 0, 0);
      send(stream.beats);
      release_descriptors();
    endtask

    // A pop whose replay waits for credit. The boundary that became current starts with the popped
    // one, so one of its delimiters began before the pop and must stay masked in every replay.
    static task wait_after_pop(int id, int fill_id, int level);
      string boundaries[$];
      flow_stream stream = new(id);
      mime_text text;
      for (int i = 1; i < level; i++) boundaries.push_back($sformatf("v%0d", i));
      boundaries.push_back("q--zz");
      boundaries.push_back("q");
      text = nested_boundaries(boundaries);
      text.add("b");
      stream.add(text.data, 1, 0);
      send(stream.beats);
      quiesce();
      fill_descriptors(fill_id, 257);

      // close of q at lane 2, masked q--zz delimiter to lane 6, a later one to lane 15
      text = new();
      text.add("yyyyyyyyyyyy\r\n--");
      text.add("q--zz\r\n--q--zz\r\n");
      text.crlf();
      text.add("after");
      for (int i = level; i >= 1; i--) text.close_delimiter(boundaries[i - 1]);
      stream = new(id);
      stream.add(text.data, 0, 0);
      send(stream.beats);
      release_descriptors();
    endtask

    // Stalled outputs and a full descriptor buffer
    static task test_backpressure();
      logic [31:0] value;
      random_generator generator;
      beat_t beats[$];
      start(80000, 6);
      progress_step = 1000;
      generator = new(rng);

      $display("backpressure: random m_axis_tready and m_desc_tready");
      data_ready_percent = 50;
      descriptor_ready_percent = 30;
      gap_percent = 10;
      random_traffic(generator, 8, 60, 8, 10, beats);
      send(beats);
      quiesce();

      $display("backpressure: m_axis_tready low for 600 cycles");
      data_ready_percent = 0;
      descriptor_ready_percent = 100;
      gap_percent = 0;
      beats.delete();
      random_traffic(generator, 4, 20, 8, 0, beats);
      send(beats);
      clocks(600);
      data_ready_percent = 70;
      quiesce();

      $display("backpressure: hold m_desc_tready until DESC_LEVEL reads 255");
      descriptor_ready_percent = 0;
      data_ready_percent = 100;
      begin
        mime_text deep_a = nested_to(4, "pa");
        mime_text deep_b = nested_to(4, "pb");
        mime_text closing = new();
        mime_text aborting = new();
        int waiting;
        int none[$];
        deep_a.line("Content-Transfer-Encoding: base64");
        deep_a.crlf();
        deep_a.add("open");
        deep_b.crlf();
        deep_b.add("open");
        send_plain(120, deep_a);
        send_plain(121, deep_b);

        // fill with DELIM descriptors in steps, checking the level at each
        begin
          flow_stream fill = new(122);
          mime_text text = multipart_header("d");
          text.line("--d");
          fill.add(text.data, 1, 0);
          send(fill.beats);
        end
        quiesce();
        waiting = model.produced - left_descriptors;
        while (waiting < 255) begin
          int step = 255 - waiting > 60 ? 60 : 255 - waiting;
          mime_text text = new();
          flow_stream fill = new(122);
          for (int i = 0; i < step; i++) text.open_delimiter("d");
          fill.add(text.data, 0, 0);
          send(fill.beats);
          quiesce();
          waiting = model.produced - left_descriptors;
          reg_read_check(ADDR_DESC_LEVEL, value);
        end
        check(value == 255, $sformatf("DESC_LEVEL reads %0d with 255 descriptors waiting", value));

        // parent and close delimiters over four levels, then an abort at depth 4
        closing.add("x\r\n--pa3--\r\n--pa1--");
        aborting.add("more");
        begin
          flow_stream a = new(120);
          flow_stream b = new(121);
          a.add(closing.data, 0, 0);
          b.add(aborting.data, 0, 1);
          send(a.beats);
          send(b.beats);
        end
        clocks(400);
        reg_read_check(ADDR_DESC_LEVEL, value);
        descriptor_ready_percent = 40;
        quiesce();
      end
      check(model.kind_count[KIND_PARENT] >= 2 && model.kind_count[KIND_ABORT] >= 4,
            "the closing and aborting beats did not make their descriptors");

      $display("backpressure: events that wait for descriptor credit");
      for (int depth = 1; depth <= 2; depth++) wait_on_carried_delimiter(123 + depth, 122, depth);
      for (int level = 1; level <= 2; level++) wait_after_pop(125 + level, 122, level);

      $display("backpressure: random traffic with both outputs stalled at random");
      data_ready_percent = 20;
      descriptor_ready_percent = 15;
      gap_percent = 0;
      beats.delete();
      random_traffic(generator, 6, 40, 10, 10, beats);
      send(beats);
      finish(400, 300);
    endtask

    // Registers, limits and counters
    static task test_registers();
      logic [31:0] value;
      int bad_depths[4] = '{0, 5, 6, 7};
      int good_boundaries[4] = '{1, 69, 70, 17};
      int bad_boundaries[4] = '{0, 71, 100, 127};
      logic [7:0] unlisted[$] = '{8'h28, 8'h2C, 8'h30, 8'h3C, 8'h7C, 8'h80, 8'hC4, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h11, 8'h26};
      mime_text text;
      start(30000, 7);

      $display("registers: reset values");
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      reg_expect(ADDR_MAX_DEPTH, 4, "MAX_DEPTH reset value");
      reg_expect(ADDR_MAX_BOUNDARY, 70, "MAX_BOUNDARY reset value");
      for (int address = ADDR_DESC_LEVEL; address <= ADDR_REPLAYS; address += 4)
        reg_expect(address, 0, "reset value");
      foreach (unlisted[i]) reg_expect(unlisted[i], 0, "unlisted address");

      $display("registers: limits and ignored writes");
      for (int limit = 1; limit <= 4; limit++) begin
        reg_write(ADDR_MAX_DEPTH, limit);
        reg_expect(ADDR_MAX_DEPTH, limit, "MAX_DEPTH after a write");
      end
      reg_write(ADDR_MAX_DEPTH, 2);
      foreach (unlisted[i]) reg_write(unlisted[i], 3);
      reg_write(ADDR_ID, 0);
      reg_write(ADDR_DESC_LEVEL, 3);
      foreach (bad_depths[i]) begin
        reg_write(ADDR_MAX_DEPTH, bad_depths[i]);
        reg_expect(ADDR_MAX_DEPTH, 2, "MAX_DEPTH after an out-of-range write");
      end
      foreach (good_boundaries[i]) begin
        reg_write(ADDR_MAX_BOUNDARY, good_boundaries[i]);
        reg_expect(ADDR_MAX_BOUNDARY, good_boundaries[i], "MAX_BOUNDARY after a write");
      end
      foreach (bad_boundaries[i]) begin
        reg_write(ADDR_MAX_BOUNDARY, bad_boundaries[i]);
        reg_expect(ADDR_MAX_BOUNDARY, 17, "MAX_BOUNDARY after an out-of-range write");
      end
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
      reg_expect(ADDR_DESC_LEVEL, 0, "DESC_LEVEL after a write");
      foreach (unlisted[i]) reg_expect(unlisted[i], 0, "unlisted address after a write");

      $display("registers: limits act on traffic");
      text = multipart_header(repeat_text("b", 17));
      text.line({"--", repeat_text("b", 17)});
      text.line({"Content-Type: multipart/mixed; boundary=", repeat_text("c", 18)});
      text.crlf();
      text.add("x");
      text.open_delimiter(repeat_text("b", 17));
      text.line("Content-Type: multipart/mixed; boundary=\"\"");
      text.crlf();
      text.add("y");
      text.open_delimiter(repeat_text("b", 17));
      text.line("Content-Type: multipart/mixed; boundary=in");
      text.crlf();
      text.line("--in");
      text.line("Content-Type: multipart/mixed; boundary=deep");
      text.crlf();
      text.add("dropped at MAX_DEPTH 2");
      send_plain(5, text);
      quiesce();
      check(model.oversize == 2 && model.drops == 1,
            $sformatf("limit traffic made %0d oversize and %0d drops, expected 2 and 1", model.oversize, model.drops));
      reg_write(ADDR_MAX_DEPTH, 4);
      reg_write(ADDR_MAX_BOUNDARY, 70);

      $display("registers: exact counters");
      begin
        random_generator generator = new(rng);
        beat_t beats[$];
        random_traffic(generator, 5, 30, 6, 10, beats);
        send(beats);
        quiesce();
        read_all_counters();
      end

      $display("registers: write clears");
      for (int address = ADDR_BEATS; address <= ADDR_REPLAYS; address += 4) begin
        reg_write(address, rng.chance(50) ? 32'hFFFF_FFFF : rng.next());
        reg_expect(address, 0, "counter after a clear");
        read_all_counters();
      end
      send_plain(6, simple_message());
      quiesce();
      read_all_counters();

      $display("registers: DESC_LEVEL with m_desc held");
      descriptor_ready_percent = 0;
      for (int i = 0; i < 4; i++) send_plain(7, simple_message());
      quiesce();
      reg_read_check(ADDR_DESC_LEVEL, value);
      check(value > 0, "DESC_LEVEL reads 0 with descriptors waiting");
      descriptor_ready_percent = 100;
      quiesce();
      reg_expect(ADDR_DESC_LEVEL, 0, "DESC_LEVEL once drained");

      $display("registers: clears that meet increments");
      for (int i = 0; i < 6; i++) begin
        beat_t beats[$];
        flow_stream stream = new(8);
        for (int j = 0; j < 150; j++) begin
          bytes_t data;
          for (int k = 0; k < 16; k++) data.push_back("a" + k);
          stream.add(data, i % 2, 0);
        end
        send(stream.beats);
        clocks(20 + 7 * i);
        reg_write(i % 2 ? ADDR_MESSAGES : ADDR_BEATS, 0);
        quiesce();
        read_all_counters();
      end

      $display("registers: descriptors counted while they leave");
      descriptor_ready_percent = 0;
      for (int i = 0; i < 10; i++) send_plain(9, simple_message());
      quiesce();
      descriptor_ready_percent = 100;
      clocks(3);
      reg_write(ADDR_DESCRIPTORS, 0);
      quiesce();
      read_all_counters();

      $display("registers: reads while traffic flows");
      begin
        random_generator generator = new(rng);
        beat_t beats[$];
        data_ready_percent = 80;
        descriptor_ready_percent = 60;
        random_traffic(generator, 6, 40, 6, 10, beats);
        send(beats);
        random_reads(12);
      end
      finish(200, 100);
    endtask

    // One transfer with a reset at a chosen reg_clk cycle of it
    static task transfer_with_reset(int at, bit core, bit port, int core_length, bit write,
                                    logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                                    output bit done);
      snapshot_t at_request;
      snapshot_t at_ack;
      fork
        reg_transfer(write, address, data, read_data, done, at_request, at_ack);
        begin
          @(negedge reg_clk);
          repeat (at) @(negedge reg_clk);
          fork
            if (core) core_reset_pulse(core_length);
            if (port) reg_reset_pulse(4);
          join
        end
      join
    endtask

    // Traffic that keeps running across resets
    static task background_traffic(int messages);
      flow_stream streams[$];
      for (int i = 0; i < 4; i++) begin
        flow_stream stream = new(16 * i + 3);
        streams.push_back(stream);
      end
      for (int i = 0; i < messages; i++) begin
        mime_text text = simple_message();
        streams[rng.range(0, 3)].add_packets(text.data, 1, rng.chance(10), 16, 100, rng);
      end
      send_streams(streams);
    endtask

    static task reset_sweep(bit core, bit port);
      logic [31:0] value;
      bit done;
      int length;
      transfer_cycles = 0;
      reg_expect(ADDR_ID, ID_VALUE, "ID before the sweep");
      length = transfer_cycles + 2;
      $display("reset: sweep over %0d reg_clk cycles of a transfer (core %0d, port %0d)", length, core, port);
      for (int at = 0; at < length; at++) begin
        bit write = at % 2 == 0;
        logic [31:0] written = write ? 20 + at : 0;
        background_traffic(2);
        if (!write) begin
          reg_write(ADDR_MAX_DEPTH, 3);
          reg_expect(ADDR_MAX_DEPTH, 3, "MAX_DEPTH before the reset");
        end
        transfer_with_reset(at, core, port, core && at % 3 == 0 ? 48 : 16, write,
                            write ? ADDR_MAX_BOUNDARY : ADDR_MAX_DEPTH, written, value, done);
        if (!port) check(done, $sformatf("transfer with a core reset at cycle %0d never finished", at));
        if (done && !write && core)
          check(value == 3 || value == 4, $sformatf("MAX_DEPTH read across a core reset gives %0d, expected 3 or 4", value));
        else if (done && !write)
          check(value == 3, $sformatf("MAX_DEPTH read across a port reset gives %0d, expected 3", value));
        wait_core_run();

        // first request right after the reset
        begin
          logic [31:0] limit;
          snapshot_t at_request;
          snapshot_t at_ack;
          bit read_done;
          reg_transfer(0, ADDR_MAX_BOUNDARY, 0, limit, read_done, at_request, at_ack);
          check(read_done, "read after a reset abandoned");
          if (write) begin
            if (limit != written && limit != model.max_boundary && !(core && limit == 70))
              fail($sformatf("MAX_BOUNDARY reads %0d after a write of %0d across a reset, expected %0d or %0d",
                             limit, written, written, model.max_boundary));
            else if (limit == written) model.max_boundary = written;
            else if (limit == 70) model.max_boundary = 70;
          end else
            check(limit == model.max_boundary, $sformatf("MAX_BOUNDARY reads %0d, expected %0d", limit, model.max_boundary));
        end
        reg_read_check(ADDR_MAX_DEPTH, value);
        if (core) check(core_resets > 0, "no core reset seen");
      end
    endtask

    static task test_reset(bit core, bit port);
      logic [31:0] value;
      random_generator generator;
      beat_t beats[$];
      int resets_before;
      start(40000, core && port ? 10 : (core ? 8 : 9));
      progress_step = 2000;
      generator = new(rng);
      data_ready_percent = 80;
      descriptor_ready_percent = 80;

      // limits away from their reset values
      reg_write(ADDR_MAX_DEPTH, 3);
      reg_write(ADDR_MAX_BOUNDARY, 50);

      $display("reset: in mid-traffic (core %0d, port %0d)", core, port);
      generator.max_depth = 3;
      generator.max_boundary = 50;
      random_traffic(generator, 8, 50, 8, 5, beats);
      send(beats);
      clocks(300 + rng.range(0, 400));
      resets_before = core_resets;
      fork
        if (core) core_reset_pulse(16);
        if (port) reg_reset_pulse(4);
      join

      // access in the first cycle after the reset ends
      fork
        if (core) begin
          while (rst_n !== 1'b1) @(negedge clk);
          check(presenting || send_queue.size() == 0, "no beat offered as the core reset ended");
        end
        begin
          logic [31:0] read_value;
          bit done;
          snapshot_t at_request;
          snapshot_t at_ack;
          reg_transfer(0, ADDR_MAX_DEPTH, 0, read_value, done, at_request, at_ack);
          check(done, "first request after the reset abandoned");
          check(read_value == (core ? 4 : 3), $sformatf("MAX_DEPTH reads %0d just after the reset, expected %0d",
                                                        read_value, core ? 4 : 3));
        end
      join
      wait_core_run();
      if (core) check(core_resets == resets_before + 1, "the core reset was not seen once");
      else check(core_resets == resets_before, "a register reset reset the core");
      reg_expect(ADDR_MAX_BOUNDARY, core ? 70 : 50, "MAX_BOUNDARY after the reset");
      beats.delete();
      random_traffic(generator, 8, 30, 8, 5, beats);
      send(beats);
      quiesce();
      read_all_counters();
      check(model.beats > 50, "too few beats after the reset");

      generator.max_depth = 1;
      generator.max_boundary = 20;
      reset_sweep(core, port);

      // resets at minimum length from a random state, alone and together
      $display("reset: minimum lengths from random states");
      for (int i = 0; i < 3; i++) begin
        beats.delete();
        random_traffic(generator, 6, 15, 6, 5, beats);
        send(beats);
        clocks(rng.range(20, 200));
        fork
          if (core || i == 2) core_reset_pulse(16);
          if (port || i == 1) reg_reset_pulse(4);
        join
        wait_core_run();
        reg_read_check(ADDR_MAX_DEPTH, value);
      end
      finish(200, 50);
    endtask

    // Read MAX_DEPTH with rst_n falling a number of clk cycles after reg_req rises
    static task read_across_reset(int steps, output logic [31:0] value, output bit done,
                                  output realtime request_time, output realtime fall_time,
                                  output realtime release_time);
      snapshot_t at_request;
      snapshot_t at_ack;
      logic [31:0] read_value;
      bit read_done;
      realtime requested;
      realtime fell;
      realtime released;
      fork
        reg_transfer(0, ADDR_MAX_DEPTH, '0, read_value, read_done, at_request, at_ack);
        begin
          wait (reg_req === 1'b1);
          requested = $realtime;
          repeat (steps) @(negedge clk);
          #0.2 set_core_reset(1'b0);
          fell = $realtime;
          repeat (16) @(negedge clk);
          #0.2 set_core_reset(1'b1);

          // the synchronized reset falls on the second clk edge after rst_n rises
          repeat (2) @(posedge clk);
          released = $realtime;
        end
      join
      value = read_value;
      done = read_done;
      request_time = requested;
      fall_time = fell;
      release_time = released;
    endtask

    // Core resets swept over a read of a limit that holds other than its reset value
    static task test_reset_read();
      logic [31:0] value;
      bit done;
      realtime request_time;
      realtime fall_time;
      realtime release_time;
      realtime ack_time;
      realtime latency;
      int steps;
      int served_before = 0;
      int served_after = 0;
      start(30000, 15);

      $display("reset_read: plain read of MAX_DEPTH 2");
      reg_write(ADDR_MAX_DEPTH, 2);
      fork
        reg_expect(ADDR_MAX_DEPTH, 2, "MAX_DEPTH after a write");
        begin
          wait (reg_req === 1'b1);
          request_time = $realtime;
        end
      join
      latency = ack_rise_time - request_time;
      steps = int'((latency + 3 * REG_PERIOD_NS) / period_ns) + 1;
      if (steps * period_ns < 8 * REG_PERIOD_NS) steps = int'(8 * REG_PERIOD_NS / period_ns) + 1;
      $display("reset_read: reg_ack %0.3f ns after reg_req; rst_n falls from 0 to %0d clk cycles after it", latency,
               steps - 1);

      for (int step = 0; step < steps; step++) begin
        string when;

        // set the limit away from its reset value
        reg_write(ADDR_MAX_DEPTH, 2);
        reg_expect(ADDR_MAX_DEPTH, 2, "MAX_DEPTH before the core reset");

        read_across_reset(step, value, done, request_time, fall_time, release_time);
        ack_time = ack_rise_time;
        wait_core_run();
        when = $sformatf("rst_n low %0.3f to %0.3f ns after reg_req, reset released at %0.3f ns, reg_ack at %0.3f ns",
                         fall_time - request_time, fall_time - request_time + 16 * period_ns,
                         release_time - request_time, ack_time - request_time);
        $display("reset_read: step %0d: MAX_DEPTH reads %h, %s", step, value, when);
        if (!done) fail($sformatf("read of MAX_DEPTH abandoned with a core reset at step %0d", step));
        else if (ack_time <= request_time) fail($sformatf("no rise of reg_ack for the read at step %0d", step));
        else if (value === 32'd2) begin
          served_before++;
          check(ack_time < release_time,
                $sformatf("MAX_DEPTH reads 2 from an acknowledge after the core reset that set it to 4 (%s)", when));
        end else if (value === 32'd4) begin
          served_after++;
          check(ack_time > release_time,
                $sformatf("MAX_DEPTH reads its reset value 4 from an acknowledge that rose before the core reset was released (%s)",
                          when));
        end else fail($sformatf("MAX_DEPTH reads %h across a core reset, expected 2 or 4 (%s)", value, when));
        reg_expect(ADDR_MAX_DEPTH, 4, "MAX_DEPTH after the core reset");
      end

      $display("reset_read: %0d reads served before the reset, %0d after it", served_before, served_after);
      check(served_before > 0 && served_after > 0,
            $sformatf("the sweep served %0d reads before the reset and %0d after it, so it missed the access",
                      served_before, served_after));
      finish(0, 0);
    endtask

    // Random MIME traffic, backpressure and register traffic
    static task test_random();
      random_generator generator;
      start(60000, 11);
      progress_step = 2000;
      generator = new(rng);
      garbage_lanes = 1;
      for (int round = 0; round < 12; round++) begin
        beat_t beats[$];
        int depth_limit = rng.chance(70) ? 4 : rng.range(1, 3);
        int boundary_limit = rng.chance(70) ? 70 : rng.range(1, 69);
        reg_write(ADDR_MAX_DEPTH, depth_limit);
        reg_write(ADDR_MAX_BOUNDARY, boundary_limit);
        if (rng.chance(40)) reg_write(ADDR_BEATS + 4 * rng.range(0, 5), rng.next());
        generator.max_depth = depth_limit;
        generator.max_boundary = boundary_limit;
        data_ready_percent = rng.chance(40) ? 100 : rng.range(10, 95);
        descriptor_ready_percent = rng.chance(40) ? 100 : rng.range(5, 95);
        gap_percent = rng.chance(50) ? 0 : rng.range(1, 40);
        $display("random: round %0d, MAX_DEPTH %0d MAX_BOUNDARY %0d, ready %0d%% and %0d%%, gaps %0d%%",
                 round, depth_limit, boundary_limit, data_ready_percent, descriptor_ready_percent, gap_percent);
        random_traffic(generator, rng.range(1, 12), rng.range(20, 45), rng.range(1, 12), rng.range(0, 30), beats);
        send(beats);
        random_reads(rng.range(2, 6));
        quiesce();
        read_all_counters();
      end
      finish(1500, 300);
    endtask
  endclass

  // Test selection
  initial begin
    pins = '0;
    {rst_n, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata} = pins;
    cycle = 0;
    cycle_budget = 0;
    errors = 0;
    first_error = "";
    model = new();
    rng = new(1);
    port_rng = new(2);
    presenting = 0;
    presented = '0;
    gap_percent = 0;
    data_ready_percent = 100;
    descriptor_ready_percent = 100;
    garbage_lanes = 0;
    judging = 0;
    reg_judging = 0;
    quiet = 0;
    accepted_beats = 0;
    accepted_bytes = 0;
    first_accept_cycle = -1;
    last_transfer_cycle = 0;
    last_accept_cycle = -1;
    compared_beats = 0;
    compared_descriptors = 0;
    left_descriptors = 0;
    beat_number = 0;
    progress_step = 0;
    timing_watch = 0;
    data_held = 0;
    descriptor_held = 0;
    core_phase = PHASE_RUN;
    core_edges = 0;
    core_resets = 0;
    core_reset_time = 0;
    reg_phase = PHASE_RUN;
    reg_edges = 0;
    reg_busy = 0;
    reg_abandon = 0;
    replays_floor = 0;
    transfer_cycles = 0;
    foreach (clear_low[i]) begin
      clear_low[i] = 0;
      clear_high[i] = 0;
    end
    if (!$value$plusargs("trace_flow=%d", trace_flow)) trace_flow = -1;
    if (!$value$plusargs("error_lines=%d", error_lines)) error_lines = MAX_ERRORS;
    tag_errors = 0;
    data_errors = 0;
    descriptor_errors = 0;
    test_position = 0;
    test_first_beat = 0;
    test_first_descriptor = 0;
    foreach (watched_flow[i]) watched_flow[i] = 0;
    ack_rise_time = 0;

    // one test, or several separated by commas that run one after another
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    test_name = "";
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        test_names.push_back(test_name);
        test_name = "";
      end else test_name = {test_name, string'(run_name[i])};
    foreach (test_names[i])
      if (!(test_names[i] inside {"workload", "directed", "drop", "abort", "switch", "backpressure", "registers",
                                  "reset_core", "reset_reg", "reset_both", "random", "pop_last_lane",
                                  "reset_read"})) begin
        $display("BENCH FAIL unknown test %s", test_names[i]);
        $finish;
      end
    ready_to_run = 1;
  end

  // Run the chosen tests
  initial begin
    wait (ready_to_run);
    foreach (test_names[i]) begin
      test_position = i;
      test_name = test_names[i];
      case (test_name)
        "workload": procedures::test_workload();
        "directed": procedures::test_directed();
        "drop": procedures::test_drop();
        "abort": procedures::test_abort();
        "switch": procedures::test_switch();
        "backpressure": procedures::test_backpressure();
        "registers": procedures::test_registers();
        "reset_core": procedures::test_reset(1, 0);
        "reset_reg": procedures::test_reset(0, 1);
        "reset_both": procedures::test_reset(1, 1);
        "random": procedures::test_random();
        "pop_last_lane": procedures::test_pop_last_lane();
        "reset_read": procedures::test_reset_read();
      endcase
    end
  end

endmodule
