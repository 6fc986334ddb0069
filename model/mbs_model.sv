// Ispica-MBS reference model

package mbs_model_pkg;

  localparam int FLOWS = 128;
  localparam int LEVELS = 4;
  localparam int HISTORY = 128;

  localparam logic [31:0] ID_VALUE = 32'h4D42_5301;

  localparam int KIND_DELIM = 0;
  localparam int KIND_CLOSE = 1;
  localparam int KIND_PARENT = 2;
  localparam int KIND_ABORT = 3;
  localparam int KIND_DROP = 4;

  localparam byte unsigned CR = 8'h0d;
  localparam byte unsigned LF = 8'h0a;
  localparam byte unsigned SP = 8'h20;
  localparam byte unsigned HTAB = 8'h09;
  localparam byte unsigned DASH = 8'h2d;
  localparam byte unsigned QUOTE = 8'h22;
  localparam byte unsigned COLON = 8'h3a;
  localparam byte unsigned SEMICOLON = 8'h3b;

  typedef enum int {
    LINE_START,
    LINE_AFTER_LF,
    LINE_CR,
    LINE_NAME,
    LINE_VALUE,
    LINE_SKIP
  } line_state_t;

  typedef enum int {
    FIELD_NONE,
    FIELD_TYPE,
    FIELD_ENCODING
  } field_t;

  typedef enum int {
    BOUNDARY_SEARCH,
    BOUNDARY_FIRST,
    BOUNDARY_QUOTED,
    BOUNDARY_TOKEN,
    BOUNDARY_DONE
  } boundary_state_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [6:0]   id;
    logic [1:0]   user;
  } beat_t;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_DELIM:  return "DELIM";
      KIND_CLOSE:  return "CLOSE";
      KIND_PARENT: return "PARENT";
      KIND_ABORT:  return "ABORT";
      KIND_DROP:   return "DROP";
      default:     return "?";
    endcase
  endfunction

  function automatic string describe_descriptor(logic [127:0] d);
    return $sformatf("flow %0d level %0d %s enc %0d pushed %0d opaque %0d hdr %0d index %0d start %0d body %0d end %0d seq %0d top %0h",
                     d[6:0], d[9:7], kind_name(int'(d[12:10])), d[14:13], d[15], d[16], d[17], d[31:18],
                     d[55:32], d[79:56], d[103:80], d[119:104], d[127:120]);
  endfunction

  function automatic string describe_tag(logic [31:0] t);
    return $sformatf("idle %0d dropped %0d enc %0d hdr %0d depth %0d offset %0d",
                     t[31], t[30], t[29:28], t[27], t[26:24], t[23:0]);
  endfunction

  function automatic byte unsigned lower(byte unsigned b);
    return (b >= 8'h41 && b <= 8'h5a) ? b + 8'h20 : b;
  endfunction

  function automatic int keep_count(logic [15:0] keep);
    int n = 0;
    for (int i = 0; i < 16; i++) if (keep[i]) n = i + 1;
    return n;
  endfunction

  // Per-flow state
  class mbs_flow;
    bit idle;
    bit dropped;
    bit discard;
    int unsigned starts;
    logic [15:0] sequence_number;
    int offset;
    int depth;
    bit in_header;

    // boundaries and search windows, index 1 to 4
    byte unsigned boundary[LEVELS + 1][$];
    int active_from[LEVELS + 1];

    // parts, index 1 to 4
    bit part_open[LEVELS + 1];
    int part_count[LEVELS + 1];
    int part_index[LEVELS + 1];
    int part_start[LEVELS + 1];
    bit part_header_done[LEVELS + 1];
    int part_body[LEVELS + 1];
    int part_encoding[LEVELS + 1];
    bit part_pushed[LEVELS + 1];

    // recent bytes of the message
    byte unsigned history[HISTORY];

    // header parser
    line_state_t line;
    line_state_t fold_line;
    field_t field;
    field_t fold_field;
    byte unsigned name[$];
    byte unsigned window[$];
    bit multipart;
    boundary_state_t boundary_state;
    byte unsigned found_boundary[$];
    bit boundary_seen;
    bit boundary_valid;
    bit boundary_oversize;
    int encoding;
    bit encoding_seen;

    function new();
      idle = 1;
      dropped = 0;
      discard = 0;
      starts = 0;
      sequence_number = '0;
      offset = 0;
      depth = 0;
      in_header = 0;
      for (int level = 0; level <= LEVELS; level++) begin
        boundary[level].delete();
        active_from[level] = 0;
        part_open[level] = 0;
        part_count[level] = 0;
        part_index[level] = 0;
        part_start[level] = 0;
        part_header_done[level] = 0;
        part_body[level] = 0;
        part_encoding[level] = 0;
        part_pushed[level] = 0;
      end
      foreach (history[i]) history[i] = 0;
      header_reset();
    endfunction

    function void header_reset();
      line = LINE_START;
      fold_line = LINE_SKIP;
      field = FIELD_NONE;
      fold_field = FIELD_NONE;
      name.delete();
      window.delete();
      multipart = 0;
      boundary_state = BOUNDARY_SEARCH;
      found_boundary.delete();
      boundary_seen = 0;
      boundary_valid = 0;
      boundary_oversize = 0;
      encoding = 0;
      encoding_seen = 0;
    endfunction
  endclass

  class mbs_model;
    mbs_flow flows[FLOWS];

    // limits as the bench last wrote them
    int max_depth;
    int max_boundary;

    // events since the core reset
    longint unsigned beats;
    longint unsigned messages;
    longint unsigned produced;
    longint unsigned drops;
    longint unsigned oversize;
    longint unsigned passed_beats;
    longint unsigned kind_count[5];

    // result of the last beat
    bit out_pass;
    logic [31:0] out_tag;
    logic [127:0] out_descriptors[$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (flows[i]) flows[i] = new();
      max_depth = 4;
      max_boundary = 70;
      beats = 0;
      messages = 0;
      produced = 0;
      drops = 0;
      oversize = 0;
      passed_beats = 0;
      foreach (kind_count[i]) kind_count[i] = 0;
      out_pass = 0;
      out_tag = '0;
      out_descriptors.delete();
    endfunction

    function logic [31:0] tag_of(mbs_flow f);
      logic [31:0] tag;
      int encoding;
      if (f.idle) return 32'h8000_0000;
      encoding = 0;
      if (f.depth >= 1 && f.part_open[f.depth] && !f.part_pushed[f.depth] && f.part_header_done[f.depth])
        encoding = f.part_encoding[f.depth];
      tag = '0;
      tag[23:0] = f.offset[23:0];
      tag[26:24] = f.depth[2:0];
      tag[27] = f.in_header;
      tag[29:28] = encoding[1:0];
      tag[30] = f.dropped;
      return tag;
    endfunction

    function void emit(int id, mbs_flow f, int level, int kind, int end_offset);
      logic [127:0] d;
      int body;
      body = f.part_header_done[level] ? f.part_body[level] : end_offset;
      d = '0;
      d[6:0] = id[6:0];
      d[9:7] = level[2:0];
      d[12:10] = kind[2:0];
      d[14:13] = f.part_encoding[level][1:0];
      d[15] = f.part_pushed[level];
      d[16] = 1'b0;
      d[17] = f.part_header_done[level];
      d[31:18] = f.part_index[level][13:0];
      d[55:32] = f.part_start[level][23:0];
      d[79:56] = body[23:0];
      d[103:80] = end_offset[23:0];
      d[119:104] = f.sequence_number;
      out_descriptors.push_back(d);
      produced++;
      kind_count[kind]++;
    endfunction

    function void start_message(mbs_flow f);
      f.idle = 0;
      f.dropped = 0;
      f.discard = 0;
      f.sequence_number = f.starts[15:0];
      f.starts++;
      f.offset = 0;
      f.depth = 0;
      f.in_header = 1;
      for (int level = 0; level <= LEVELS; level++) begin
        f.part_open[level] = 0;
        f.part_pushed[level] = 0;
        f.part_header_done[level] = 0;
        f.part_encoding[level] = 0;
      end
      foreach (f.history[i]) f.history[i] = 0;
      f.header_reset();
    endfunction

    // Make the levels searched after a push or pop start at this byte
    function void restart_search(mbs_flow f, int offset);
      if (f.depth >= 1) f.active_from[f.depth] = offset;
      if (f.depth >= 2) f.active_from[f.depth - 1] = offset;
    endfunction

    function void open_part(int id, mbs_flow f, int level, int offset, int end_offset);
      if (f.part_open[level]) emit(id, f, level, KIND_DELIM, end_offset);
      f.part_open[level] = 1;
      f.part_index[level] = f.part_count[level];
      f.part_count[level]++;
      f.part_start[level] = offset + 1;
      f.part_header_done[level] = 0;
      f.part_body[level] = 0;
      f.part_encoding[level] = 0;
      f.part_pushed[level] = 0;
      f.in_header = 1;
      f.header_reset();
    endfunction

    function void close_level(int id, mbs_flow f, int level, int end_offset);
      if (f.part_open[level]) emit(id, f, level, KIND_CLOSE, end_offset);
      f.part_open[level] = 0;
      f.depth = level - 1;
      f.in_header = 0;
    endfunction

    function bit is_terminator(byte unsigned b);
      return b == SEMICOLON || b == SP || b == HTAB || b == CR || b == LF;
    endfunction

    function bit window_ends_with(mbs_flow f, string text);
      int n = text.len();
      int size = f.window.size();
      if (size < n) return 0;
      for (int i = 0; i < n; i++)
        if (lower(f.window[size - n + i]) != byte'(text[i])) return 0;
      return 1;
    endfunction

    function void finish_boundary(mbs_flow f, bit terminated);
      int n = f.found_boundary.size();
      f.boundary_state = BOUNDARY_DONE;
      f.boundary_valid = terminated && n >= 1 && n <= max_boundary;
      f.boundary_oversize = terminated && (n == 0 || n > max_boundary);
    endfunction

    function void value_byte(mbs_flow f, byte unsigned b);
      f.window.push_back(b);
      if (f.window.size() > 24) void'(f.window.pop_front());
      if (f.field == FIELD_TYPE) begin
        if (window_ends_with(f, "multipart/")) f.multipart = 1;
        case (f.boundary_state)
          BOUNDARY_SEARCH: begin
            if (window_ends_with(f, "boundary=") && f.window.size() >= 10) begin
              byte unsigned preceding = f.window[f.window.size() - 10];
              if (preceding == SEMICOLON || preceding == SP || preceding == HTAB) begin
                f.boundary_state = BOUNDARY_FIRST;
                f.boundary_seen = 1;
              end
            end
          end
          BOUNDARY_FIRST: begin
            if (b == QUOTE) f.boundary_state = BOUNDARY_QUOTED;
            else if (is_terminator(b)) finish_boundary(f, 1);
            else begin
              f.found_boundary.push_back(b);
              f.boundary_state = BOUNDARY_TOKEN;
            end
          end
          BOUNDARY_QUOTED: begin
            if (b == QUOTE) finish_boundary(f, 1);
            else if (b == CR || b == LF) finish_boundary(f, 0);
            else f.found_boundary.push_back(b);
          end
          BOUNDARY_TOKEN: begin
            if (is_terminator(b)) finish_boundary(f, 1);
            else f.found_boundary.push_back(b);
          end
          default: ;
        endcase
      end else if (f.field == FIELD_ENCODING && !f.encoding_seen) begin
        if (window_ends_with(f, "base64")) begin
          f.encoding = 1;
          f.encoding_seen = 1;
        end else if (window_ends_with(f, "quoted-printable")) begin
          f.encoding = 2;
          f.encoding_seen = 1;
        end
      end
    endfunction

    function bit name_is(mbs_flow f, string text);
      if (f.name.size() != text.len()) return 0;
      foreach (f.name[i])
        if (lower(f.name[i]) != byte'(text[i])) return 0;
      return 1;
    endfunction

    function void match_name(mbs_flow f);
      if (name_is(f, "content-type")) f.field = FIELD_TYPE;
      else if (name_is(f, "content-transfer-encoding")) f.field = FIELD_ENCODING;
      else f.field = FIELD_NONE;
    endfunction

    // Returns 1 when this byte ends the header section
    function bit header_byte(mbs_flow f, byte unsigned b);
      if (f.line == LINE_AFTER_LF) begin
        if (b == SP || b == HTAB) begin
          f.line = f.fold_line;
          f.field = f.fold_field;
        end else f.line = LINE_START;
      end

      case (f.line)
        LINE_START: begin
          f.field = FIELD_NONE;
          f.name.delete();
          if (b == CR) f.line = LINE_CR;
          else if (b == LF) begin
            f.line = LINE_AFTER_LF;
            f.fold_line = LINE_SKIP;
            f.fold_field = FIELD_NONE;
          end else if (b == COLON) f.line = LINE_SKIP;
          else begin
            f.name.push_back(b);
            f.line = LINE_NAME;
          end
        end
        LINE_CR: begin
          if (b == LF) return 1;
          f.line = LINE_SKIP;
        end
        LINE_NAME: begin
          if (b == COLON) begin
            match_name(f);
            f.line = LINE_VALUE;
            f.window.delete();
            f.window.push_back(COLON);
          end else if (b == LF) begin
            f.line = LINE_AFTER_LF;
            f.fold_line = LINE_SKIP;
            f.fold_field = FIELD_NONE;
          end else if (f.name.size() < 40) f.name.push_back(b);
          else f.name.push_back(8'h00);
        end
        LINE_VALUE: begin
          value_byte(f, b);
          if (b == LF) begin
            f.line = LINE_AFTER_LF;
            f.fold_line = LINE_VALUE;
            f.fold_field = f.field;
          end
        end
        default: begin
          if (b == LF) begin
            f.line = LINE_AFTER_LF;
            f.fold_line = LINE_SKIP;
            f.fold_field = FIELD_NONE;
          end
        end
      endcase
      return 0;
    endfunction

    function void header_end(int id, mbs_flow f, int offset);
      int d = f.depth;
      f.in_header = 0;
      if (d >= 1) begin
        f.part_header_done[d] = 1;
        f.part_body[d] = offset + 1;
        f.part_encoding[d] = f.encoding;
      end
      if (!f.multipart) return;

      // fifth level
      if (d == LEVELS || (d >= 1 && d >= max_depth)) begin
        if (d < LEVELS && f.boundary_oversize) oversize++;
        f.part_pushed[d] = 1;
        emit(id, f, d, KIND_DROP, offset + 1);
        drops++;
        f.dropped = 1;
        return;
      end

      if (!f.boundary_valid) begin
        if (f.boundary_oversize) oversize++;
        return;
      end

      // push
      if (d >= 1) f.part_pushed[d] = 1;
      f.depth = d + 1;
      f.boundary[d + 1] = f.found_boundary;
      f.part_open[d + 1] = 0;
      f.part_count[d + 1] = 0;
      restart_search(f, offset);
    endfunction

    // Returns 1 for an open delimiter, 2 for a close delimiter, 0 for none
    function int delimiter_at(mbs_flow f, int level, int offset, output int end_offset);
      int n = f.boundary[level].size();
      int total = n + 6;
      int first = offset - total + 1;
      byte unsigned b = f.history[offset % HISTORY];
      byte unsigned preceding = f.history[(offset - 1 + HISTORY) % HISTORY];
      int kind;
      end_offset = first;
      if (first < 0 || n == 0) return 0;
      if (offset - n - 1 <= f.active_from[level]) return 0;
      if (b == LF && preceding == CR) kind = 1;
      else if (b == DASH && preceding == DASH) kind = 2;
      else return 0;
      if (f.history[first % HISTORY] != CR || f.history[(first + 1) % HISTORY] != LF
          || f.history[(first + 2) % HISTORY] != DASH || f.history[(first + 3) % HISTORY] != DASH)
        return 0;
      for (int i = 0; i < n; i++)
        if (f.history[(first + 4 + i) % HISTORY] != f.boundary[level][i]) return 0;
      return kind;
    endfunction

    function void process_byte(int id, mbs_flow f, byte unsigned b, int offset);
      int kind;
      int end_offset;
      int d;

      if (f.in_header && header_byte(f, b)) header_end(id, f, offset);
      f.history[offset % HISTORY] = b;
      if (f.dropped || f.depth == 0) return;

      d = f.depth;
      kind = delimiter_at(f, d, offset, end_offset);
      if (kind == 1) open_part(id, f, d, offset, end_offset);
      else if (kind == 2) begin
        close_level(id, f, d, end_offset);
        restart_search(f, offset);
      end else if (d >= 2) begin
        kind = delimiter_at(f, d - 1, offset, end_offset);
        if (kind != 0) begin
          if (f.part_open[d]) emit(id, f, d, KIND_PARENT, end_offset);
          f.part_open[d] = 0;
          f.depth = d - 1;
          f.in_header = 0;
          if (kind == 1) open_part(id, f, d - 1, offset, end_offset);
          else close_level(id, f, d - 1, end_offset);
          restart_search(f, offset);
        end
      end
    endfunction

    // Take one accepted beat: sets out_pass, out_tag and out_descriptors
    function void accept(beat_t beat);
      mbs_flow f = flows[beat.id];
      int n = keep_count(beat.keep);
      int id = int'(beat.id);

      out_descriptors.delete();
      beats++;
      if (beat.user[0]) begin
        messages++;
        start_message(f);
      end

      if (f.discard) begin
        out_pass = 0;
        out_tag = '0;
        return;
      end
      out_pass = 1;
      passed_beats++;
      out_tag = tag_of(f);
      if (f.idle) return;

      for (int i = 0; i < n; i++)
        if (!f.dropped) process_byte(id, f, beat.data[8*i +: 8], f.offset + i);
      f.offset += n;

      if (beat.user[1] && !f.dropped) begin
        for (int level = f.depth; level >= 1; level--)
          if (f.part_open[level]) emit(id, f, level, KIND_ABORT, f.offset);
        f.idle = 1;
      end
      if (f.dropped && beat.last) f.discard = 1;
    endfunction

    function int depth_of(int id);
      return flows[id].idle ? -1 : flows[id].depth;
    endfunction
  endclass

endpackage
