// Ispica-MBS bench stimulus

package mbs_bench_pkg;
  import mbs_model_pkg::*;

  typedef byte unsigned bytes_t[$];

  // Random source that the bench seeds itself, so runs repeat whatever $urandom does
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  localparam string BOUNDARY_CHARACTERS =
    "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789'()+_,./:=?";
  localparam string TEXT_CHARACTERS =
    "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 .,;:!?()+=/*'";

  // Message text under construction
  class mime_text;
    bytes_t data;

    function void add(string text);
      for (int i = 0; i < text.len(); i++) data.push_back(text[i]);
    endfunction

    function void add_bytes(bytes_t more);
      foreach (more[i]) data.push_back(more[i]);
    endfunction

    function void crlf();
      data.push_back(CR);
      data.push_back(LF);
    endfunction

    function void line(string text);
      add(text);
      crlf();
    endfunction

    function void open_delimiter(string boundary);
      crlf();
      add({"--", boundary});
      crlf();
    endfunction

    function void close_delimiter(string boundary);
      crlf();
      add({"--", boundary, "--"});
    endfunction

    function void fill(int length, bench_random rng);
      for (int i = 0; i < length; i++) begin
        if (i % 76 == 74) data.push_back(CR);
        else if (i % 76 == 75) data.push_back(LF);
        else data.push_back(TEXT_CHARACTERS[rng.range(0, TEXT_CHARACTERS.len() - 1)]);
      end
    endfunction

    function int size();
      return data.size();
    endfunction
  endclass

  function automatic string random_boundary(bench_random rng, int length);
    string text = "";
    for (int i = 0; i < length; i++)
      text = {text, string'(BOUNDARY_CHARACTERS[rng.range(0, BOUNDARY_CHARACTERS.len() - 1)])};
    return text;
  endfunction

  function automatic string repeat_text(string text, int count);
    string result = "";
    for (int i = 0; i < count; i++) result = {result, text};
    return result;
  endfunction

  // Beats of one flow, cut into packets by tlast
  class flow_stream;
    int id;
    beat_t beats[$];
    int next_beat;

    function new(int flow);
      id = flow;
      next_beat = 0;
    endfunction

    // Append bytes as beats of up to 16 bytes; a beat also ends at every break and a packet at every packet break
    function void add_cut(bytes_t data, bit start, bit aborted, int breaks[$], int packet_breaks[$], bit end_packet);
      int position = 0;
      bit first = 1;
      while (position < data.size()) begin
        beat_t beat;
        int length = 16;
        int stop;
        bit packet_end = 0;
        if (data.size() - position < length) length = data.size() - position;
        foreach (breaks[i])
          if (breaks[i] > position && breaks[i] - position < length) length = breaks[i] - position;
        foreach (packet_breaks[i])
          if (packet_breaks[i] > position && packet_breaks[i] - position <= length) begin
            length = packet_breaks[i] - position;
            packet_end = 1;
          end
        stop = position + length;
        beat.data = '0;
        beat.keep = '0;
        for (int i = 0; i < length; i++) begin
          beat.data[8*i +: 8] = data[position + i];
          beat.keep[i] = 1'b1;
        end
        beat.id = id[6:0];
        beat.user = {1'b0, first & start};
        beat.last = packet_end || (stop == data.size() && end_packet);
        if (stop == data.size() && aborted) beat.user[1] = 1'b1;
        beats.push_back(beat);
        first = 0;
        position = stop;
      end
    endfunction

    function void add(bytes_t data, bit start, bit aborted);
      int none[$];
      add_cut(data, start, aborted, none, none, 1);
    endfunction

    // Append with packets of lo..hi bytes, each sent in beats of 16
    function void add_packets(bytes_t data, bit start, bit aborted, int lo, int hi, bench_random rng);
      int none[$];
      int cuts[$];
      int position = 0;
      while (position < data.size()) begin
        position += rng.range(lo, hi);
        if (position < data.size()) cuts.push_back(position);
      end
      add_cut(data, start, aborted, none, cuts, 1);
    endfunction

    // Append with random beat sizes and packets of 1..max_beats beats
    function void add_random(bytes_t data, bit start, bit aborted, int max_beats, int partial_percent, bench_random rng);
      int breaks[$];
      int cuts[$];
      int none[$];
      int position = 0;
      int count = 0;
      int packet_length = rng.range(1, max_beats);
      while (position < data.size()) begin
        position += rng.chance(partial_percent) ? rng.range(1, 16) : 16;
        if (position >= data.size()) break;
        count++;
        if (count >= packet_length) begin
          cuts.push_back(position);
          count = 0;
          packet_length = rng.range(1, max_beats);
        end else breaks.push_back(position);
      end
      add_cut(data, start, aborted, breaks, cuts, rng.chance(50));
    endfunction

    function bit done();
      return next_beat >= beats.size();
    endfunction

    // Move the next packet into out
    function void take_packet(ref beat_t out[$]);
      while (next_beat < beats.size()) begin
        out.push_back(beats[next_beat]);
        next_beat++;
        if (beats[next_beat - 1].last) break;
      end
    endfunction

    function void close_packet();
      if (beats.size() > 0) beats[beats.size() - 1].last = 1'b1;
    endfunction
  endclass

  // Send packets of the streams in random order
  function automatic void interleave(flow_stream streams[$], bench_random rng, ref beat_t out[$]);
    int waiting[$];
    foreach (streams[i]) streams[i].close_packet();
    forever begin
      waiting.delete();
      foreach (streams[i]) if (!streams[i].done()) waiting.push_back(i);
      if (waiting.size() == 0) break;
      streams[waiting[rng.range(0, waiting.size() - 1)]].take_packet(out);
    end
  endfunction

  // Message of the sustained workload
  class workload_generator;
    bench_random rng;

    function new(bench_random source);
      rng = source;
    endfunction

    function void multipart(mime_text text, int level, int depth, string boundaries[$]);
      int parts = rng.range(2, 3);
      int nested = level < depth ? rng.range(0, parts - 1) : -1;
      for (int part = 0; part < parts; part++) begin
        if (part == 0) text.line({"--", boundaries[level]});
        else text.open_delimiter(boundaries[level]);
        if (part == nested) begin
          text.line({"Content-Type: multipart/mixed; boundary=\"", boundaries[level + 1], "\""});
          text.crlf();
          multipart(text, level + 1, depth, boundaries);
        end else begin
          int encoding = rng.range(0, 2);
          text.line("Content-Type: text/plain");
          if (encoding == 1) text.line("Content-Transfer-Encoding: base64");
          if (encoding == 2) text.line("Content-Transfer-Encoding: quoted-printable");
          text.crlf();
          text.fill(rng.range(64, 4096), rng);
        end
      end
      text.close_delimiter(boundaries[level]);
    endfunction

    function mime_text message();
      mime_text text = new();
      int depth = rng.range(2, 4);
      string boundaries[$];
      boundaries.push_back("");
      for (int level = 1; level <= depth; level++)
        boundaries.push_back(random_boundary(rng, rng.range(1, 70)));
      text.line({"Content-Type: multipart/mixed; boundary=\"", boundaries[1], "\""});
      text.crlf();
      multipart(text, 1, depth, boundaries);
      text.crlf();
      return text;
    endfunction
  endclass

  // Random MIME traffic with the corner cases of the header and delimiter rules
  class random_generator;
    bench_random rng;
    int max_depth;
    int max_boundary;

    // last message: where a header ends in a fifth level, and spans that must not be cut
    int drop_at;
    int keep_from[$];
    int keep_to[$];

    function new(bench_random source);
      rng = source;
      max_depth = 4;
      max_boundary = 70;
    endfunction

    function string name_case(string name);
      case (rng.range(0, 5))
        0: return name.tolower();
        1: return name.toupper();
        default: return name;
      endcase
    endfunction

    // Boundary text and whether the header will push it
    function string make_boundary(int depth, string parent, output bit quoted, output bit valid);
      int choice = rng.range(0, 99);
      string text;
      bit must_be_valid = depth >= max_depth && depth < 4;
      quoted = rng.chance(50);
      valid = 1;
      if (choice < 8 && parent.len() > 0) text = parent;
      else if (choice < 16 && parent.len() > 0 && parent.len() < max_boundary) text = {parent, "0"};
      else if (choice < 20) text = random_boundary(rng, max_boundary);
      else if (choice < 26) text = random_boundary(rng, 1);
      else text = random_boundary(rng, rng.range(1, max_boundary < 12 ? max_boundary : 12));
      if (!quoted)
        for (int i = 0; i < text.len(); i++)
          if (text[i] == ";" || text[i] == " ") text[i] = "x";
      if (!must_be_valid && rng.chance(6)) begin
        valid = 0;
        if (rng.chance(50)) text = "";
        else text = random_boundary(rng, rng.range(max_boundary + 1, max_boundary + 8));
      end
      return text;
    endfunction

    function void content_type(mime_text text, string boundary, bit quoted);
      string value = quoted ? {"\"", boundary, "\""} : boundary;
      string name = name_case("Content-Type");
      string kind = rng.chance(70) ? "multipart/mixed" : (rng.chance(50) ? "MULTIPART/Related" : "Multipart/alternative");
      case (rng.range(0, 4))
        0: text.line({name, ": ", kind, "; boundary=", value});
        1: text.line({name, ":", kind, ";boundary=", value, "; charset=x"});
        2: begin
          text.line({name, ": ", kind, ";"});
          text.line({"\t", name_case("boundary"), "=", value});
        end
        3: begin
          text.line({name, ": ", kind, "; type=\"text/x\";"});
          text.line({" boundary=", value, " ; x=1"});
        end
        default: text.line({name, ": ", name_case("boundary"), "=", value, "; ", kind});
      endcase
    endfunction

    function void leaf_header(mime_text text, int depth);
      if (rng.chance(60)) text.line({name_case("Content-Type"), ": text/plain; charset=us-ascii"});
      if (depth >= 1 && rng.chance(70)) begin
        case (rng.range(0, 4))
          0: text.line({name_case("Content-Transfer-Encoding"), ": base64"});
          1: text.line({name_case("Content-Transfer-Encoding"), ": Quoted-Printable"});
          2: text.line({name_case("Content-Transfer-Encoding"), ":\r\n  BASE64"});
          3: text.line({name_case("Content-Transfer-Encoding"), ": 7bit"});
          default: text.line({name_case("Content-Transfer-Encoding"), ": x-quoted-printable"});
        endcase
      end
      if (rng.chance(25)) text.line("X-Note: boundary=\"zz\" multipart/mixed");
      if (rng.chance(10)) text.line("Content-Type : multipart/mixed; boundary=bad");
    endfunction

    function void filler(mime_text text, string boundary, int max_length);
      int choice = rng.range(0, 9);
      if (choice == 0 && boundary.len() > 0) begin
        text.crlf();
        text.add({"--", boundary, " "});
        text.crlf();
      end else if (choice == 1 && boundary.len() > 0) text.add({"\r\n--", boundary, "x\r\n"});
      else if (choice == 2 && boundary.len() > 0) text.add({"\r\n-", boundary, "--"});
      text.fill(rng.range(0, max_length), rng);
    endfunction

    function void multipart(mime_text text, int level, string boundaries[$], int nest_limit);
      int parts = rng.range(0, 4);
      string boundary = boundaries[level];
      if (rng.chance(30)) filler(text, boundary, 40);
      for (int part = 0; part < parts; part++) begin
        if (part == 0 && text.size() >= 2 && text.data[text.size() - 1] == LF && text.data[text.size() - 2] == CR
            && rng.chance(50))
          text.line({"--", boundary});
        else text.open_delimiter(boundary);
        if (rng.chance(5)) begin
          // part whose header never ends
          text.line("X-Cut: yes");
          continue;
        end
        if (level < nest_limit && rng.chance(45)) begin
          bit quoted;
          bit valid;
          int from = text.size();
          string inner = make_boundary(level, boundary, quoted, valid);
          content_type(text, inner, quoted);
          text.crlf();
          if (level >= 4 || level >= max_depth) begin
            if (drop_at < 0) drop_at = text.size() - 1;
            text.fill(rng.range(0, 60), rng);
          end else if (!valid) begin
            keep_from.push_back(from);
            keep_to.push_back(text.size());
            text.fill(rng.range(0, 60), rng);
          end else begin
            boundaries[level + 1] = inner;
            multipart(text, level + 1, boundaries, nest_limit);
            if (rng.chance(30)) text.fill(rng.range(0, 20), rng);
          end
        end else begin
          leaf_header(text, level);
          text.crlf();
          text.fill(rng.range(0, rng.chance(20) ? 400 : 60), rng);
        end
      end
      if (rng.chance(85)) text.close_delimiter(boundary);
      if (rng.chance(30) && level >= 2) text.close_delimiter(boundaries[level - 1]);
      if (rng.chance(30)) filler(text, boundary, 30);
    endfunction

    function mime_text message();
      mime_text text = new();
      int nest_limit = rng.range(0, 5);
      drop_at = -1;
      keep_from.delete();
      keep_to.delete();
      if (rng.chance(30)) text.line("From: bench");
      if (nest_limit == 0 || rng.chance(10)) begin
        leaf_header(text, 0);
        text.crlf();
        text.fill(rng.range(0, 200), rng);
      end else begin
        bit quoted;
        bit valid;
        string boundaries[$];
        string outer;
        for (int level = 0; level <= 5; level++) boundaries.push_back("");
        outer = make_boundary(0, "", quoted, valid);
        content_type(text, outer, quoted);
        text.crlf();
        if (!valid) begin
          keep_from.push_back(0);
          keep_to.push_back(text.size());
          text.fill(rng.range(0, 100), rng);
        end else begin
          boundaries[1] = outer;
          multipart(text, 1, boundaries, nest_limit);
        end
      end
      if (rng.chance(50)) text.line("epilogue");
      return text;
    endfunction

    // Length to send when the message is cut, or its whole size
    function int cut_point(mime_text text, bit aborted);
      int length;
      for (int attempt = 0; attempt < 20; attempt++) begin
        bit ok = 1;
        length = rng.range(1, text.size());
        if (aborted && drop_at >= 0 && length > drop_at) ok = 0;
        foreach (keep_from[i]) if (length > keep_from[i] && length < keep_to[i]) ok = 0;
        if (ok) return length;
      end
      return (aborted && drop_at >= 0) ? -1 : text.size();
    endfunction
  endclass

  // Check the model alone against descriptors worked out by hand
  class model_check;
    mbs_model model;
    logic [127:0] seen[$];
    logic [31:0] tags[$];
    int passes[$];
    int errors;

    function new();
      model = new();
      errors = 0;
    endfunction

    function void send(int id, string text, bit start, bit aborted, bit last_packet, int first_last);
      int n = text.len();
      for (int position = 0; position < n; position += 16) begin
        beat_t beat;
        int length = n - position < 16 ? n - position : 16;
        beat.data = '0;
        beat.keep = '0;
        for (int i = 0; i < length; i++) begin
          beat.data[8*i +: 8] = text[position + i];
          beat.keep[i] = 1'b1;
        end
        beat.id = id[6:0];
        beat.user = {aborted && position + 16 >= n, start && position == 0};
        beat.last = (position + 16 >= n && last_packet) || (first_last >= 0 && position / 16 == first_last);
        model.accept(beat);
        tags.push_back(model.out_pass ? model.out_tag : 32'hFFFF_FFFF);
        foreach (model.out_descriptors[i]) seen.push_back(model.out_descriptors[i]);
      end
    endfunction

    function logic [127:0] descriptor(int id, int level, int kind, int encoding, int pushed, int header_done,
                                       int index, int start, int body, int end_offset, int sequence_number);
      logic [127:0] d = '0;
      d[6:0] = id[6:0];
      d[9:7] = level[2:0];
      d[12:10] = kind[2:0];
      d[14:13] = encoding[1:0];
      d[15] = pushed[0];
      d[17] = header_done[0];
      d[31:18] = index[13:0];
      d[55:32] = start[23:0];
      d[79:56] = body[23:0];
      d[103:80] = end_offset[23:0];
      d[119:104] = sequence_number[15:0];
      return d;
    endfunction

    function void expect_descriptors(string name, logic [127:0] wanted[$]);
      if (seen.size() != wanted.size()) begin
        errors++;
        $display("model check %s: %0d descriptors, expected %0d", name, seen.size(), wanted.size());
        foreach (seen[i]) $display("  got      %s", describe_descriptor(seen[i]));
        foreach (wanted[i]) $display("  expected %s", describe_descriptor(wanted[i]));
      end else begin
        foreach (wanted[i])
          if (seen[i] !== wanted[i]) begin
            errors++;
            $display("model check %s: descriptor %0d\n  got      %s\n  expected %s", name, i,
                     describe_descriptor(seen[i]), describe_descriptor(wanted[i]));
          end
      end
      seen.delete();
    endfunction

    function void expect_tag(string name, int beat, logic [31:0] wanted);
      if (beat >= tags.size() || tags[beat] !== wanted) begin
        errors++;
        $display("model check %s: tag of beat %0d is %h, expected %h", name, beat,
                 beat < tags.size() ? tags[beat] : 32'hx, wanted);
      end
    endfunction

    function int run();
      logic [127:0] wanted[$];

      // one level, base64 part, header ending just before a close delimiter
      tags.delete();
      send(5, {"Content-Type: multipart/mixed; boundary=ab\r\n\r\n--ab\r\nContent-Transfer-Encoding: base64\r\n",
               "\r\nQUJD\r\n--ab\r\nX: y\r\n\r\n--ab--tail"}, 1, 0, 1, -1);
      wanted = '{descriptor(5, 1, KIND_DELIM, 1, 0, 1, 0, 52, 89, 93, 0),
                 descriptor(5, 1, KIND_CLOSE, 0, 0, 1, 1, 101, 109, 107, 0)};
      expect_descriptors("one level", wanted);
      expect_tag("one level", 0, 32'h0800_0000);
      expect_tag("one level", 3, 32'h0100_0030);
      expect_tag("one level", 4, 32'h0900_0040);
      expect_tag("one level", 5, 32'h0900_0050);
      expect_tag("one level", 6, 32'h1100_0060);
      expect_tag("one level", 7, 32'h0100_0070);

      // folded boundary, parent delimiter, aborted; second message of the flow
      tags.delete();
      send(9, "x", 1, 0, 1, -1);
      send(9, {"Content-Type: Multipart/Mixed; boundary=\"o\"\r\n\r\n--o\r\n",
               "Content-Type: multipart/alternative;\r\n\tboundary=in\r\n\r\npre\r\n--in\r\n",
               "Content-Transfer-Encoding: Quoted-Printable\r\n\r\nhello\r\n--o\r\n",
               "Content-Type: text/plain\r\n\r\nbody"}, 1, 1, 1, -1);
      wanted = '{descriptor(9, 2, KIND_PARENT, 2, 0, 1, 0, 117, 164, 169, 1),
                 descriptor(9, 1, KIND_DELIM, 0, 1, 1, 0, 52, 106, 169, 1),
                 descriptor(9, 1, KIND_ABORT, 0, 0, 1, 1, 176, 204, 208, 1)};
      expect_descriptors("parent and aborted", wanted);
      expect_tag("parent and aborted", 8, 32'h0200_0070);
      expect_tag("parent and aborted", 11, 32'h0A00_00A0);
      expect_tag("parent and aborted", 12, 32'h0900_00B0);
      send(9, "after aborted", 0, 0, 1, -1);
      expect_tag("parent and aborted", 14, 32'h8000_0000);

      // fifth level at MAX_DEPTH 2, rest of packet dropped, next packet discarded
      tags.delete();
      model.max_depth = 2;
      send(2, {"Content-Type: multipart/x; boundary=a\r\n\r\n--a\r\nContent-Type: multipart/y; boundary=b\r\n\r\n",
               "--b\r\nContent-Type: multipart/z; boundary=c\r\n\r\nzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzz"},
           1, 0, 0, 9);
      model.max_depth = 4;
      wanted = '{descriptor(2, 2, KIND_DROP, 0, 1, 1, 0, 92, 133, 133, 0)};
      expect_descriptors("drop", wanted);
      expect_tag("drop", 8, 32'h0A00_0080);
      expect_tag("drop", 9, 32'h4200_0090);
      expect_tag("drop", 10, 32'hFFFF_FFFF);
      expect_tag("drop", 11, 32'hFFFF_FFFF);
      send(2, "x", 1, 0, 1, -1);
      expect_tag("drop", 12, 32'h0800_0000);
      send(77, "idle", 0, 1, 1, -1);
      expect_tag("drop", 13, 32'h8000_0000);

      // boundary that becomes current by a pop sees only later bytes
      send(11, {"Content-Type: multipart/m; boundary=\"a--x\"\r\n\r\n--a--x\r\n",
                "Content-Type: multipart/n; boundary=a\r\n\r\n--a\r\n\r\n\r\n--a--x\r\n\r\n--a--x--"}, 1, 0, 1, -1);
      wanted = '{descriptor(11, 2, KIND_CLOSE, 0, 0, 1, 0, 100, 102, 102, 0),
                 descriptor(11, 1, KIND_CLOSE, 0, 1, 1, 0, 54, 95, 112, 0)};
      expect_descriptors("pop window", wanted);

      // equal boundaries at two levels: the current one wins
      send(12, {"Content-Type: multipart/m; boundary=q\r\n\r\n--q\r\nContent-type: multipart/n; boundary=q\r\n\r\n",
                "--q\r\n\r\na\r\n--q\r\n\r\nb\r\n--q--"}, 1, 0, 1, -1);
      wanted = '{descriptor(12, 2, KIND_DELIM, 0, 0, 1, 0, 92, 94, 95, 0),
                 descriptor(12, 2, KIND_CLOSE, 0, 0, 1, 1, 102, 104, 105, 0)};
      expect_descriptors("equal boundaries", wanted);

      // empty and unterminated boundaries, close in a preamble, a header that never ends
      send(13, "Content-Type: multipart/a; boundary=\"\"\r\n\r\n--\"\"\r\n--\r\n", 1, 0, 1, -1);
      send(14, "Content-Type: multipart/a; boundary=\"open\r\n\r\n--open\r\n", 1, 0, 1, -1);
      send(15, "Content-Type: multipart/a; boundary=t;x=1\r\n\r\npre\r\n--t--\r\n--t\r\n", 1, 0, 1, -1);
      wanted.delete();
      expect_descriptors("rejected boundaries", wanted);
      send(16, "Content-Type: multipart/a; boundary=u\r\n\r\n--u\r\nX: 1\r\n--u\r\n\r\nb\r\n--u--", 1, 0, 1, -1);
      wanted = '{descriptor(16, 1, KIND_DELIM, 0, 0, 0, 0, 46, 50, 50, 0),
                 descriptor(16, 1, KIND_CLOSE, 0, 0, 1, 1, 57, 59, 60, 0)};
      expect_descriptors("header never ends", wanted);

      if (model.messages != 11 || model.drops != 1 || model.oversize != 1) begin
        errors++;
        $display("model check counters: messages %0d drops %0d oversize %0d, expected 11 1 1",
                 model.messages, model.drops, model.oversize);
      end
      return errors;
    endfunction
  endclass

endpackage
