diff --git a/model/mbs_model.sv b/model/mbs_model.sv
index 0e82c98..76f01b8 100644
--- a/model/mbs_model.sv
+++ b/model/mbs_model.sv
@@ -6,7 +6,7 @@ package mbs_model_pkg;
   localparam int LEVELS = 4;
   localparam int HISTORY = 128;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D42_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_5302;
 
   localparam int KIND_DELIM = 0;
   localparam int KIND_CLOSE = 1;
@@ -110,6 +110,7 @@ package mbs_model_pkg;
     int part_body[LEVELS + 1];
     int part_encoding[LEVELS + 1];
     bit part_pushed[LEVELS + 1];
+    bit part_opaque[LEVELS + 1];
 
     // recent bytes of the message
     byte unsigned history[HISTORY];
@@ -150,6 +151,7 @@ package mbs_model_pkg;
         part_body[level] = 0;
         part_encoding[level] = 0;
         part_pushed[level] = 0;
+        part_opaque[level] = 0;
       end
       foreach (history[i]) history[i] = 0;
       header_reset();
@@ -180,6 +182,11 @@ package mbs_model_pkg;
     int max_depth;
     int max_boundary;
 
+    // keep a flow at a fifth level and mark the part opaque, as the second revision does
+    bit keep_fifth_level = 0;
+    bit opaque_seen;
+    int opaque_flow;
+
     // events since the core reset
     longint unsigned beats;
     longint unsigned messages;
@@ -188,6 +195,7 @@ package mbs_model_pkg;
     longint unsigned oversize;
     longint unsigned passed_beats;
     longint unsigned kind_count[5];
+    longint unsigned opaque_marks;
 
     // result of the last beat
     bit out_pass;
@@ -208,6 +216,9 @@ package mbs_model_pkg;
       drops = 0;
       oversize = 0;
       passed_beats = 0;
+      opaque_seen = 0;
+      opaque_flow = 0;
+      opaque_marks = 0;
       foreach (kind_count[i]) kind_count[i] = 0;
       out_pass = 0;
       out_tag = '0;
@@ -240,7 +251,7 @@ package mbs_model_pkg;
       d[12:10] = kind[2:0];
       d[14:13] = f.part_encoding[level][1:0];
       d[15] = f.part_pushed[level];
-      d[16] = 1'b0;
+      d[16] = f.part_opaque[level];
       d[17] = f.part_header_done[level];
       d[31:18] = f.part_index[level][13:0];
       d[55:32] = f.part_start[level][23:0];
@@ -250,6 +261,7 @@ package mbs_model_pkg;
       out_descriptors.push_back(d);
       produced++;
       kind_count[kind]++;
+      if (f.part_opaque[level]) opaque_marks++;
     endfunction
 
     function void start_message(mbs_flow f);
@@ -264,6 +276,7 @@ package mbs_model_pkg;
       for (int level = 0; level <= LEVELS; level++) begin
         f.part_open[level] = 0;
         f.part_pushed[level] = 0;
+        f.part_opaque[level] = 0;
         f.part_header_done[level] = 0;
         f.part_encoding[level] = 0;
       end
@@ -287,6 +300,7 @@ package mbs_model_pkg;
       f.part_body[level] = 0;
       f.part_encoding[level] = 0;
       f.part_pushed[level] = 0;
+      f.part_opaque[level] = 0;
       f.in_header = 1;
       f.header_reset();
     endfunction
@@ -294,6 +308,7 @@ package mbs_model_pkg;
     function void close_level(int id, mbs_flow f, int level, int end_offset);
       if (f.part_open[level]) emit(id, f, level, KIND_CLOSE, end_offset);
       f.part_open[level] = 0;
+      f.part_opaque[level] = 0;
       f.depth = level - 1;
       f.in_header = 0;
     endfunction
@@ -449,6 +464,15 @@ package mbs_model_pkg;
       // fifth level
       if (d == LEVELS || (d >= 1 && d >= max_depth)) begin
         if (d < LEVELS && f.boundary_oversize) oversize++;
+        if (keep_fifth_level) begin
+          f.part_opaque[d] = 1;
+          drops++;
+          if (!opaque_seen) begin
+            opaque_seen = 1;
+            opaque_flow = id;
+          end
+          return;
+        end
         f.part_pushed[d] = 1;
         emit(id, f, d, KIND_DROP, offset + 1);
         drops++;
@@ -512,6 +536,7 @@ package mbs_model_pkg;
         if (kind != 0) begin
           if (f.part_open[d]) emit(id, f, d, KIND_PARENT, end_offset);
           f.part_open[d] = 0;
+          f.part_opaque[d] = 0;
           f.depth = d - 1;
           f.in_header = 0;
           if (kind == 1) open_part(id, f, d - 1, offset, end_offset);
diff --git a/rtl/flow_control.sv b/rtl/flow_control.sv
index 9e1ec63..9b68487 100644
--- a/rtl/flow_control.sv
+++ b/rtl/flow_control.sv
@@ -332,11 +332,13 @@ module flow_control (
       stack_address[boundary_write_slice] = boundary_write_address;
     end
 
-    // Write the part state of the level left by a push
+    // Write the part state of the level left by a push. Its ended flag (bit 3) is always 1 there,
+    // so it is written as a constant: the tracker's register for it has no reset and holds only
+    // that value, which an equivalence check cannot prove.
     if (state_write_pending) begin
       stack_write_state[state_write_slice] = 1'b1;
       stack_address[state_write_slice] = state_write_address;
-      part_state_write[state_write_slice] = push_part_state;
+      part_state_write[state_write_slice] = {push_part_state[66:4], 1'b1, push_part_state[2:0]};
     end
 
     // Prefetch level 1 after a pop from level 4
diff --git a/rtl/ispica_mbs.sv b/rtl/ispica_mbs.sv
index 8f30cef..07e650e 100644
--- a/rtl/ispica_mbs.sv
+++ b/rtl/ispica_mbs.sv
@@ -198,6 +198,7 @@ module ispica_mbs #(
   logic                 count_message;
   logic                 count_descriptor;
   logic                 count_drop;
+  logic [6:0]           count_flow;
   logic                 count_oversize;
   logic                 count_replay;
 
@@ -538,6 +539,7 @@ module ispica_mbs #(
     .descriptor_valid  (descriptor_valid),
     .descriptor_data   (descriptor_data),
     .count_drop        (count_drop),
+    .count_flow        (count_flow),
     .context_in        (tracker_context_in),
     .context_out       (tracker_context_out),
     .context_load      (context_load)
@@ -614,6 +616,7 @@ module ispica_mbs #(
     .count_message        (count_message),
     .count_descriptor     (count_descriptor),
     .count_drop           (count_drop),
+    .count_flow           (count_flow),
     .count_oversize       (count_oversize),
     .count_replay         (count_replay),
     .max_depth            (max_depth),
diff --git a/rtl/part_tracker.sv b/rtl/part_tracker.sv
index 64824ce..9f02ead 100644
--- a/rtl/part_tracker.sv
+++ b/rtl/part_tracker.sv
@@ -36,6 +36,7 @@ module part_tracker (
   output logic         descriptor_valid,
   output logic [127:0] descriptor_data,
   output logic         count_drop,
+  output logic [6:0]   count_flow,
 
   input  logic [127:0] context_in,
   output logic [127:0] context_out,
@@ -56,11 +57,9 @@ module part_tracker (
   localparam logic [2:0] DESCRIPTOR_CLOSE  = 3'd1;
   localparam logic [2:0] DESCRIPTOR_PARENT = 3'd2;
   localparam logic [2:0] DESCRIPTOR_ABORT  = 3'd3;
-  localparam logic [2:0] DESCRIPTOR_DROP   = 3'd4;
 
   localparam int FLAG_MESSAGE = 3;
   localparam int FLAG_ABORT   = 2;
-  localparam int FLAG_LAST    = 1;
   localparam int FLAG_FIRST   = 0;
 
   // Place the part state fields
@@ -79,15 +78,13 @@ module part_tracker (
   localparam int CONTEXT_DEPTH     = 108;
   localparam int CONTEXT_ACTIVE    = 111;
   localparam int CONTEXT_HEADER    = 112;
-  localparam int CONTEXT_DROPPED   = 113;
-  localparam int CONTEXT_DISCARD   = 114;
+  localparam int CONTEXT_OPAQUE    = 115;
 
   // Hold the flow state
   logic        active;
   logic [2:0]  level;
   logic        in_header;
-  logic        dropped_state;
-  logic        discard;
+  logic        opaque;
   logic        seen;
   logic [23:0] offset;
   logic [15:0] message_sequence;
@@ -106,8 +103,6 @@ module part_tracker (
   logic        base_active;
   logic [2:0]  base_level;
   logic        base_header;
-  logic        base_dropped;
-  logic        base_discard;
   logic [66:0] base_part;
 
   assign apply         = act_valid & ~act_wait;
@@ -117,8 +112,6 @@ module part_tracker (
   assign base_active   = message_start | active;
   assign base_level    = message_start ? 3'd0 : level;
   assign base_header   = message_start | in_header;
-  assign base_dropped  = ~message_start & dropped_state;
-  assign base_discard  = ~message_start & discard;
   assign base_part     = message_start ? 67'd0 : part;
 
   // Form the tags at the first byte
@@ -137,13 +130,11 @@ module part_tracker (
   logic [5:0]  lane_next;
   logic [23:0] offset_event;
   logic [23:0] offset_beat;
-  logic [23:0] after_event;
   logic [23:0] after_beat;
 
   assign lane_next    = {1'b0, act_lane} + 6'd1;
   assign offset_event = offset + 24'(lane_next);
   assign offset_beat  = offset + 24'(act_count);
-  assign after_event  = message_start ? 24'(lane_next) : offset_event;
   assign after_beat   = message_start ? 24'(act_count) : offset_beat;
 
   assign part_open     = base_part[PART_OPEN];
@@ -154,13 +145,15 @@ module part_tracker (
   assign tag_encoding = (base_level != 3'd0 && part_open && part_ended && !part_multi)
                       ? part_encoding : 2'd0;
   assign tags_now = base_active
-                  ? {1'b0, base_dropped, tag_encoding, base_header, base_level, beat_base}
+                  ? {2'b00, tag_encoding, base_header, base_level, beat_base}
                   : 32'h8000_0000;
 
-  // Write or discard the beat when its lanes are done
-  assign egress_tags    = first ? tags_now : beat_tags;
-  assign egress_write   = act_valid & act_lanes_done & ~base_discard;
-  assign egress_discard = act_valid & act_lanes_done & base_discard;
+  // Write every beat when its lanes are done. Tag bit 30 is always 0 in this revision, so it is
+  // tied here: its register has no reset and holds only that value, which an equivalence check
+  // cannot prove.
+  assign egress_tags    = first ? tags_now : {beat_tags[31], 1'b0, beat_tags[29:0]};
+  assign egress_write   = act_valid & act_lanes_done;
+  assign egress_discard = 1'b0;
 
   // Decode the event
   logic is_open;
@@ -226,14 +219,13 @@ module part_tracker (
   assign delimiter_end_b = add_three(offset, {{16{reach_b[7]}}, reach_b}, 24'(act_lane));
 
   // Select the end offset with an AND-OR, so that the kind decode stays behind the adders
-  assign end_from_abort = ~act_drop & kind_abort_pop;
-  assign end_from_b     = ~act_drop & ~kind_abort_pop & use_bank_b;
-  assign end_from_a     = ~act_drop & ~kind_abort_pop & ~use_bank_b;
+  assign end_from_abort = kind_abort_pop;
+  assign end_from_b     = ~kind_abort_pop & use_bank_b;
+  assign end_from_a     = ~kind_abort_pop & ~use_bank_b;
 
   assign end_offset = ({24{end_from_a}} & delimiter_end_a)
                     | ({24{end_from_b}} & delimiter_end_b)
-                    | ({24{end_from_abort}} & offset_beat)
-                    | ({24{act_drop}} & after_event);
+                    | ({24{end_from_abort}} & offset_beat);
 
   // Work out the part state that an event leaves
   function automatic logic [66:0] part_after(input logic [66:0] from, input logic [23:0] after,
@@ -266,7 +258,7 @@ module part_tracker (
   logic [66:0] next_part;
 
   assign part_clear      = act_push | act_pop | is_abort_end;
-  assign part_multi_next = act_push | act_drop;
+  assign part_multi_next = act_push;
 
   assign ended_part = message_start
                     ? part_after(67'd0, 24'(lane_next), 1'b0, 1'b1, 1'b0, header_encoding, part_multi_next)
@@ -287,7 +279,7 @@ module part_tracker (
   logic [23:0]  body_offset;
   logic [127:0] descriptor_next;
 
-  assign emit = act_drop | (part_open & (is_open | is_close | is_parent | is_abort_pop));
+  assign emit = part_open & (is_open | is_close | is_parent | is_abort_pop);
 
   always_comb begin
     emit_kind = DESCRIPTOR_DELIM;
@@ -300,15 +292,12 @@ module part_tracker (
     if (is_abort_pop) begin
       emit_kind = DESCRIPTOR_ABORT;
     end
-    if (act_drop) begin
-      emit_kind = DESCRIPTOR_DROP;
-    end
   end
 
-  assign described_ended    = act_drop | part[PART_ENDED];
-  assign described_encoding = act_drop ? header_encoding : part[PART_ENCODING +: 2];
-  assign described_multi    = act_drop | part[PART_MULTI];
-  assign body_offset        = part[PART_ENDED] && !act_drop ? part[PART_BODY +: 24] : end_offset;
+  assign described_ended    = part[PART_ENDED];
+  assign described_encoding = part[PART_ENCODING +: 2];
+  assign described_multi    = part[PART_MULTI];
+  assign body_offset        = part[PART_ENDED] ? part[PART_BODY +: 24] : end_offset;
 
   assign descriptor_next = {
     8'd0,
@@ -318,7 +307,7 @@ module part_tracker (
     part[PART_START +: 24],
     part[PART_INDEX +: 14],
     described_ended,
-    1'b0,
+    opaque,
     described_multi,
     described_encoding,
     emit_kind,
@@ -330,8 +319,7 @@ module part_tracker (
   logic        next_active;
   logic [2:0]  next_level;
   logic        next_header;
-  logic        next_dropped;
-  logic        next_discard;
+  logic        next_opaque;
   logic [23:0] next_offset;
   logic        next_load;
 
@@ -339,8 +327,7 @@ module part_tracker (
     next_active  = base_active;
     next_level   = base_level;
     next_header  = base_header;
-    next_dropped = base_dropped;
-    next_discard = base_discard;
+    next_opaque  = opaque;
     next_offset  = beat_base;
     next_load    = 1'b0;
 
@@ -356,21 +343,23 @@ module part_tracker (
       next_level = base_level + 3'd1;
     end
 
+    // Keep a part that would open a fifth level as a plain body, marked opaque until it ends
     if (act_drop) begin
-      next_dropped = 1'b1;
+      next_opaque = 1'b1;
+    end
+
+    if (is_open) begin
+      next_opaque = 1'b0;
     end
 
     // Take the new level's part state from its stack entry two cycles later
     if (act_pop) begin
       next_level  = base_level - 3'd1;
       next_header = 1'b0;
+      next_opaque = 1'b0;
       next_load   = base_level != 3'd1;
     end
 
-    if (act_lanes_done) begin
-      next_discard = base_discard | (next_dropped & act_flags[FLAG_LAST]);
-    end
-
     if (act_commit) begin
       next_offset = after_beat;
     end
@@ -389,8 +378,7 @@ module part_tracker (
       active        <= 1'b0;
       level         <= 3'd0;
       in_header     <= 1'b0;
-      dropped_state <= 1'b0;
-      discard       <= 1'b0;
+      opaque        <= 1'b0;
       seen          <= 1'b0;
       load_pending  <= 1'b0;
       load_ready    <= 1'b0;
@@ -398,8 +386,7 @@ module part_tracker (
       active        <= context_in[CONTEXT_ACTIVE];
       level         <= context_in[CONTEXT_DEPTH +: 3];
       in_header     <= context_in[CONTEXT_HEADER];
-      dropped_state <= context_in[CONTEXT_DROPPED];
-      discard       <= context_in[CONTEXT_DISCARD];
+      opaque        <= context_in[CONTEXT_OPAQUE];
       seen          <= context_in[CONTEXT_SEEN];
       load_pending  <= 1'b0;
       load_ready    <= 1'b0;
@@ -410,8 +397,7 @@ module part_tracker (
         active        <= next_active;
         level         <= next_level;
         in_header     <= next_header;
-        dropped_state <= next_dropped;
-        discard       <= next_discard;
+        opaque        <= next_opaque;
         seen          <= seen | message_start;
       end
     end
@@ -504,7 +490,11 @@ module part_tracker (
     push_part_state <= ended_part;
   end
 
-  // Register the descriptor and the drop count
+  // Register the descriptor and the drop count with its flow
+  always_ff @(posedge clk) begin
+    count_flow <= active_flow;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       descriptor_valid <= 1'b0;
@@ -541,13 +531,12 @@ module part_tracker (
 
   assign depth   = level;
   assign idle    = ~active;
-  assign dropped = dropped_state;
+  assign dropped = 1'b0;
 
   assign context_out = {
     12'd0,
-    1'b0,
-    discard,
-    dropped_state,
+    opaque,
+    2'b00,
     in_header,
     active,
     level,
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index cd7104a..3c624d8 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -14,13 +14,14 @@ module reg_file (
   input  logic        count_message,
   input  logic        count_descriptor,
   input  logic        count_drop,
+  input  logic [6:0]  count_flow,
   input  logic        count_oversize,
   input  logic        count_replay,
   output logic [2:0]  max_depth,
   output logic [6:0]  max_boundary
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4D42_5301;
+  localparam logic [31:0] IDENTITY = 32'h4D42_5302;
   localparam int COUNTERS = 6;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -28,6 +29,7 @@ module reg_file (
   localparam logic [7:0] ADDRESS_MAX_BOUNDARY = 8'h08;
   localparam logic [7:0] ADDRESS_DESC_LEVEL = 8'h0C;
   localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
+  localparam logic [7:0] ADDRESS_OPAQUE_FLOW = 8'h34;
 
   logic                request_sync;
   logic                access;
@@ -36,6 +38,9 @@ module reg_file (
   logic [COUNTERS-1:0] counter_clear;
   logic [31:0]         counter [COUNTERS];
   logic [31:0]         read_value;
+  logic                opaque_clear;
+  logic                opaque_seen;
+  logic [6:0]          opaque_flow;
 
   sync_2ff #(
     .WIDTH (1)
@@ -66,6 +71,25 @@ module reg_file (
     end
   end
 
+  // Capture the first flow made opaque after a clear, a set wins over a clear
+  //
+  // The pulse and the flow are taken straight from the tracker's registers, where they are
+  // aligned, so the capture needs no stage of its own.
+  assign opaque_clear = access_write && request_address_held == ADDRESS_OPAQUE_FLOW;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      opaque_seen <= 1'b0;
+      opaque_flow <= 7'd0;
+    end else if (count_drop && (opaque_clear || !opaque_seen)) begin
+      opaque_seen <= 1'b1;
+      opaque_flow <= count_flow;
+    end else if (opaque_clear) begin
+      opaque_seen <= 1'b0;
+      opaque_flow <= 7'd0;
+    end
+  end
+
   // Count events, a clear loses to an increment
   always_comb begin
     for (int i = 0; i < COUNTERS; i++) begin
@@ -126,6 +150,7 @@ module reg_file (
       ADDRESS_MAX_DEPTH: read_value = {29'd0, max_depth};
       ADDRESS_MAX_BOUNDARY: read_value = {25'd0, max_boundary};
       ADDRESS_DESC_LEVEL: read_value = {23'd0, level};
+      ADDRESS_OPAQUE_FLOW: read_value = {opaque_seen, 24'd0, opaque_flow};
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (request_address_held == ADDRESS_COUNTER_FIRST + 8'(4 * i)) begin
diff --git a/tb/ispica_mbs_tb.sv b/tb/ispica_mbs_tb.sv
index 07168e8..396c181 100644
--- a/tb/ispica_mbs_tb.sv
+++ b/tb/ispica_mbs_tb.sv
@@ -16,6 +16,7 @@ module ispica_mbs_tb;
   localparam logic [7:0] ADDR_DROPS = 8'h1C;
   localparam logic [7:0] ADDR_OVERSIZE = 8'h20;
   localparam logic [7:0] ADDR_REPLAYS = 8'h24;
+  localparam logic [7:0] ADDR_OPAQUE_FLOW = 8'h34;
 
   localparam int COUNTERS = 5;
   localparam int MAX_ERRORS = 12;
@@ -2089,6 +2090,348 @@ module ispica_mbs_tb;
       finish(100, 15);
     endtask
 
+    // Kept fifth levels: the part is opaque, the flow goes on
+    static task opaque_expect(string what);
+      logic [31:0] wanted = {model.opaque_seen, 24'd0, 7'(model.opaque_flow)};
+      reg_expect(ADDR_OPAQUE_FLOW, wanted, what);
+    endtask
+
+    static task opaque_clear();
+      reg_write(ADDR_OPAQUE_FLOW, rng.next());
+      model.opaque_seen = 0;
+      model.opaque_flow = 0;
+      opaque_expect("OPAQUE_FLOW after a clear");
+    endtask
+
+    static function mime_text fifth_level(string prefix, string inner);
+      mime_text text = nested_to(4, prefix);
+      text.line({"Content-Type: multipart/mixed; boundary=\"", inner, "\""});
+      text.crlf();
+      return text;
+    endfunction
+
+    // Body of an opaque part: a whole sixth level with its own delimiters, all content
+    static function void add_sixth_level(mime_text text, string inner, string deeper);
+      text.fill(30, rng);
+      text.open_delimiter(inner);
+      text.line({"Content-Type: multipart/related; boundary=", deeper});
+      text.crlf();
+      text.line({"--", deeper});
+      text.line("Content-Transfer-Encoding: base64");
+      text.crlf();
+      text.fill(40, rng);
+      text.close_delimiter(deeper);
+      text.close_delimiter(inner);
+      text.fill(20, rng);
+    endfunction
+
+    static function void close_outer(mime_text text, string prefix, int depth);
+      for (int level = depth; level >= 1; level--) text.close_delimiter({prefix, $sformatf("%0d", level)});
+      text.crlf();
+      text.add("epilogue");
+    endfunction
+
+    // Check that nothing was dropped and count the opaque descriptors since the last check
+    static longint unsigned opaque_base;
+
+    static function void check_kept(string what, longint unsigned marks);
+      check(model.kind_count[KIND_DROP] == 0, $sformatf("%s: %0d DROP descriptors", what, model.kind_count[KIND_DROP]));
+      check(model.passed_beats == model.beats,
+            $sformatf("%s: %0d of %0d beats passed", what, model.passed_beats, model.beats));
+      check(model.opaque_marks - opaque_base == marks,
+            $sformatf("%s: %0d opaque descriptors, expected %0d", what, model.opaque_marks - opaque_base, marks));
+      opaque_base = model.opaque_marks;
+    endfunction
+
+    // Hand-worked case at MAX_DEPTH 2: the opaque body holds the part's own delimiters
+    static function int opaque_model_case();
+      mbs_model probe = new();
+      flow_stream stream = new(2);
+      mime_text text = new();
+      logic [127:0] found[$];
+      logic [127:0] wanted[3];
+      logic [31:0] tags[$];
+      int errors = 0;
+      probe.keep_fifth_level = 1;
+      probe.max_depth = 2;
+      text.add({"Content-Type: multipart/x; boundary=a\r\n\r\n--a\r\nContent-Type: multipart/y; boundary=b\r\n\r\n",
+                "--b\r\nContent-Type: multipart/z; boundary=c\r\n\r\n",
+                "zzzz\r\n--c\r\nContent-Type: multipart/w; boundary=d\r\n\r\n--d\r\nx\r\n--d--\r\n--c--",
+                "\r\n--b\r\n\r\nleaf\r\n--b--\r\n--a--"});
+      stream.add(text.data, 1, 0);
+      foreach (stream.beats[i]) begin
+        probe.accept(stream.beats[i]);
+        tags.push_back(probe.out_tag);
+        foreach (probe.out_descriptors[j]) found.push_back(probe.out_descriptors[j]);
+      end
+      // flow, level, kind, encoding, pushed, opaque, header ended, index, start, body, end
+      wanted[0] = {24'd0, 24'd205, 24'd133, 24'd92, 14'd0, 1'b1, 1'b1, 1'b0, 2'd0, 3'(KIND_DELIM), 3'd2, 7'd2};
+      wanted[1] = {24'd0, 24'd218, 24'd214, 24'd212, 14'd1, 1'b1, 1'b0, 1'b0, 2'd0, 3'(KIND_CLOSE), 3'd2, 7'd2};
+      wanted[2] = {24'd0, 24'd225, 24'd87, 24'd46, 14'd0, 1'b1, 1'b0, 1'b1, 2'd0, 3'(KIND_CLOSE), 3'd1, 7'd2};
+      if (found.size() != 3) begin
+        errors++;
+        $display("opaque: hand-worked case gives %0d descriptors, expected 3", found.size());
+      end else
+        foreach (wanted[i])
+          if (found[i] !== wanted[i]) begin
+            errors++;
+            $display("opaque: hand-worked descriptor %0d\n  got      %s\n  expected %s", i,
+                     describe_descriptor(found[i]), describe_descriptor(wanted[i]));
+          end
+      if (tags[8] !== 32'h0A00_0080 || tags[9] !== 32'h0200_0090 || tags[13] !== 32'h0200_00D0) begin
+        errors++;
+        $display("opaque: hand-worked tags %h %h %h, expected 0a000080 02000090 020000d0", tags[8], tags[9], tags[13]);
+      end
+      if (probe.drops != 1 || !probe.opaque_seen || probe.opaque_flow != 2) begin
+        errors++;
+        $display("opaque: hand-worked counters drops %0d seen %0d flow %0d", probe.drops, probe.opaque_seen,
+                 probe.opaque_flow);
+      end
+      return errors;
+    endfunction
+
+    // Fifth level at the first beat, in mid-packet, in the last beat of a packet, before a switch
+    static task opaque_positions();
+      int none[$];
+      mime_text text;
+      check(opaque_model_case() == 0, "the reference model fails the hand-worked opaque case");
+      reg_expect(ADDR_ID, ID_VALUE, "ID of the second revision");
+      opaque_expect("OPAQUE_FLOW after reset");
+
+      $display("opaque: hand-worked case on the block at MAX_DEPTH 2");
+      reg_write(ADDR_MAX_DEPTH, 2);
+      begin
+        mime_text hand = new();
+        hand.add({"Content-Type: multipart/x; boundary=a\r\n\r\n--a\r\nContent-Type: multipart/y; boundary=b\r\n\r\n",
+                  "--b\r\nContent-Type: multipart/z; boundary=c\r\n\r\n",
+                  "zzzz\r\n--c\r\nContent-Type: multipart/w; boundary=d\r\n\r\n--d\r\nx\r\n--d--\r\n--c--",
+                  "\r\n--b\r\n\r\nleaf\r\n--b--\r\n--a--"});
+        send_plain(2, hand);
+      end
+      quiesce();
+      opaque_expect("OPAQUE_FLOW after the hand-worked case");
+      reg_write(ADDR_MAX_DEPTH, 4);
+      check_kept("hand-worked case", 1);
+
+      $display("opaque: header end at lane 0 and lane 1 of a packet's first beat");
+      for (int lane = 0; lane < 2; lane++) begin
+        flow_stream stream = new(20 + lane);
+        int cuts[$];
+        text = fifth_level($sformatf("f%0d_", lane), "five");
+        cuts.push_back(text.size() - 1 - lane);
+        add_sixth_level(text, "five", "six");
+        text.open_delimiter($sformatf("f%0d_4", lane));
+        text.crlf();
+        text.add("sibling");
+        close_outer(text, $sformatf("f%0d_", lane), 4);
+        stream.add_cut(text.data, 1, 0, none, cuts, 1);
+        send(stream.beats);
+      end
+      quiesce();
+      check_kept("first beat", 2);
+      check(model.opaque_seen && model.opaque_flow == 2, "OPAQUE_FLOW lost the first flow");
+
+      $display("opaque: header end in mid-packet at every lane");
+      for (int lane = 0; lane < 16; lane++) begin
+        flow_stream stream = new(32 + lane);
+        text = nested_to(4, $sformatf("m%0d_", lane));
+        text.line({"X-Pad: ", repeat_text("p", ((lane - text.size() - 53) % 16 + 16) % 16)});
+        check((text.size() + 44) % 16 == lane, "mid-packet header end misplaced");
+        text.line("Content-Type: multipart/mixed; boundary=q");
+        text.crlf();
+        text.fill(lane * 3, rng);
+        text.open_delimiter($sformatf("m%0d_4", lane));
+        text.line("Content-Transfer-Encoding: base64");
+        text.crlf();
+        text.add("QUJD");
+        close_outer(text, $sformatf("m%0d_", lane), 4);
+        stream.add_packets(text.data, 1, 0, 200, 400, rng);
+        send(stream.beats);
+      end
+      quiesce();
+      check_kept("mid-packet", 16);
+
+      $display("opaque: header end in a packet's last beat, full and partial");
+      for (int variant = 0; variant < 2; variant++) begin
+        flow_stream stream = new(50 + variant);
+        int cuts[$];
+        int breaks[$];
+        text = fifth_level($sformatf("l%0d_", variant), "end");
+        if (variant == 0)
+          text = fifth_level($sformatf("l%0d_", variant), {"end", repeat_text("e", (16 - text.size() % 16) % 16)});
+        if (variant == 0) check(text.size() % 16 == 0, "last-beat header end misplaced");
+        cuts.push_back(text.size());
+        if (variant == 1) breaks.push_back(text.size() - 5);
+        text.fill(10, rng);
+        text.open_delimiter($sformatf("l%0d_3", variant));
+        text.crlf();
+        text.add("uncle");
+        close_outer(text, $sformatf("l%0d_", variant), 3);
+        stream.add_cut(text.data, 1, 0, breaks, cuts, 1);
+        send(stream.beats);
+      end
+      quiesce();
+      check_kept("last beat", 2);
+
+      $display("opaque: header end directly before a flow switch, and back");
+      begin
+        flow_stream first = new(60);
+        flow_stream second = new(61);
+        flow_stream other = new(62);
+        beat_t beats[$];
+        int cuts[$];
+        text = fifth_level("s", "sw");
+        cuts.push_back(text.size());
+        text.fill(5, rng);
+        text.open_delimiter("s4");
+        text.crlf();
+        text.add("after the switch");
+        close_outer(text, "s", 4);
+        first.add_cut(text.data, 1, 0, none, cuts, 1);
+        text = fifth_level("t", "tw");
+        text.add("\r\n--t4\r\n\r\nshort");
+        close_outer(text, "t", 4);
+        second.add(text.data, 1, 0);
+        other.add(simple_message().data, 1, 0);
+        first.take_packet(beats);
+        other.take_packet(beats);
+        second.take_packet(beats);
+        first.take_packet(beats);
+        send(beats);
+      end
+      quiesce();
+      opaque_expect("OPAQUE_FLOW holds the first flow made opaque");
+      check(model.opaque_flow == 2, $sformatf("first opaque flow is %0d, expected 2", model.opaque_flow));
+      check_kept("flow switch", 2);
+
+      $display("opaque: OPAQUE_FLOW clear and capture");
+      opaque_clear();
+      begin
+        text = fifth_level("r", "rw");
+        close_outer(text, "r", 4);
+        send_plain(99, text);
+      end
+      quiesce();
+      opaque_expect("OPAQUE_FLOW after a clear and a new opaque part");
+      check(model.opaque_seen && model.opaque_flow == 99, "the clear did not let flow 99 be captured");
+      check_kept("capture", 1);
+    endtask
+
+    // Opaque parts that hold deeper levels, end in every way, repeat and are aborted
+    static task opaque_nesting();
+      mime_text text;
+
+      $display("opaque: sixth level inside, then the outer parts close normally");
+      text = fifth_level("n", "five");
+      add_sixth_level(text, "five", "six");
+      text.open_delimiter("n4");
+      text.line("Content-Type: multipart/mixed; boundary=again");
+      text.crlf();
+      text.add("second opaque sibling");
+      text.open_delimiter("n4");
+      text.line("Content-Transfer-Encoding: quoted-printable");
+      text.crlf();
+      text.add("plain leaf");
+      close_outer(text, "n", 4);
+      send_plain(10, text);
+      quiesce();
+      check_kept("sixth level", 2);
+
+      $display("opaque: ended by a parent delimiter, open and close");
+      for (int close = 0; close < 2; close++) begin
+        text = fifth_level($sformatf("p%0d_", close), "five");
+        text.fill(25, rng);
+        if (close) text.close_delimiter($sformatf("p%0d_3", close));
+        else begin
+          text.open_delimiter($sformatf("p%0d_3", close));
+          text.crlf();
+          text.add("cousin");
+          text.close_delimiter($sformatf("p%0d_3", close));
+        end
+        close_outer(text, $sformatf("p%0d_", close), 2);
+        send_plain(11 + close, text);
+      end
+      quiesce();
+      check_kept("parent delimiter", 2);
+
+      $display("opaque: empty body, delimiter sharing the header's CR LF");
+      text = nested_to(4, "e");
+      text.line("Content-Type: multipart/mixed; boundary=z");
+      text.crlf();
+      text.add("--e4\r\n\r\nnext");
+      close_outer(text, "e", 4);
+      send_plain(13, text);
+      quiesce();
+      check_kept("empty body", 1);
+
+      $display("opaque: aborted inside, and a message start inside");
+      text = fifth_level("a", "five");
+      text.fill(40, rng);
+      send_text_abort(14, text);
+      text = fifth_level("b", "five");
+      text.fill(40, rng);
+      begin
+        flow_stream stream = new(15);
+        stream.add(text.data, 1, 0);
+        text = simple_message();
+        stream.add(text.data, 1, 0);
+        send(stream.beats);
+      end
+      quiesce();
+      check_kept("abort and restart", 1);
+
+      $display("opaque: MAX_DEPTH 3, 2 and 1");
+      for (int limit = 3; limit >= 1; limit--) begin
+        reg_write(ADDR_MAX_DEPTH, limit);
+        text = nested_to(limit, $sformatf("k%0d_", limit));
+        text.line(limit == 1 ? {"Content-Type: multipart/mixed; boundary=", random_boundary(rng, 75)}
+                             : "Content-Type: multipart/mixed; boundary=over");
+        text.crlf();
+        text.line("--over");
+        text.crlf();
+        text.fill(30, rng);
+        text.open_delimiter($sformatf("k%0d_%0d", limit, limit));
+        text.crlf();
+        text.add("leaf");
+        close_outer(text, $sformatf("k%0d_", limit), limit);
+        send_plain(80 + limit, text);
+        quiesce();
+      end
+      reg_write(ADDR_MAX_DEPTH, 4);
+      check_kept("MAX_DEPTH", 3);
+      check(model.oversize == 1, $sformatf("%0d boundaries counted oversize, expected 1", model.oversize));
+
+      $display("opaque: random traffic with fifth levels and backpressure");
+      begin
+        random_generator generator = new(rng);
+        for (int round = 0; round < 4; round++) begin
+          beat_t beats[$];
+          int depth_limit = round == 0 ? 4 : round;
+          reg_write(ADDR_MAX_DEPTH, depth_limit);
+          generator.max_depth = depth_limit;
+          data_ready_percent = round % 2 ? 70 : 100;
+          descriptor_ready_percent = round % 2 ? 50 : 100;
+          random_traffic(generator, 6, 30, 8, 10, beats);
+          send(beats);
+          quiesce();
+          read_all_counters();
+        end
+        reg_write(ADDR_MAX_DEPTH, 4);
+      end
+      check(model.opaque_marks > opaque_base, "the random rounds made no opaque descriptor");
+      check(model.passed_beats == model.beats, "a beat was discarded");
+      opaque_expect("OPAQUE_FLOW after the random rounds");
+    endtask
+
+    static task test_opaque();
+      start(60000, 21);
+      progress_step = 1000;
+      opaque_base = 0;
+      opaque_positions();
+      opaque_nesting();
+      finish(2000, 300);
+    endtask
+
     // Aborts at every depth
     static task test_abort();
       mime_text text;
@@ -2972,6 +3315,7 @@ module ispica_mbs_tb;
     errors = 0;
     first_error = "";
     model = new();
+    model.keep_fifth_level = 1;
     rng = new(1);
     port_rng = new(2);
     presenting = 0;
@@ -3032,7 +3376,7 @@ module ispica_mbs_tb;
     foreach (test_names[i])
       if (!(test_names[i] inside {"workload", "directed", "drop", "abort", "switch", "backpressure", "registers",
                                   "reset_core", "reset_reg", "reset_both", "random", "pop_last_lane",
-                                  "reset_read"})) begin
+                                  "reset_read", "opaque"})) begin
         $display("BENCH FAIL unknown test %s", test_names[i]);
         $finish;
       end
@@ -3059,6 +3403,7 @@ module ispica_mbs_tb;
         "random": procedures::test_random();
         "pop_last_lane": procedures::test_pop_last_lane();
         "reset_read": procedures::test_reset_read();
+        "opaque": procedures::test_opaque();
       endcase
     end
   end
diff --git a/tb/reset_unknown_tb.sv b/tb/reset_unknown_tb.sv
index ac2953b..9aa806c 100644
--- a/tb/reset_unknown_tb.sv
+++ b/tb/reset_unknown_tb.sv
@@ -9,7 +9,7 @@ module reset_unknown_tb;
   localparam int REG_RESET_CYCLES = 4;
   localparam int CLEAR_EDGES = 3;
   localparam int HANDSHAKE_LIMIT = 40;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_5302;
 
   // Ports, every input at a known value
   logic         clk = 1'b0;
