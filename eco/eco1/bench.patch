diff -ruN a/model/cliffside_model.py b/model/cliffside_model.py
--- a/model/cliffside_model.py
+++ b/model/cliffside_model.py
@@ -180,6 +180,8 @@
         self.shots_in = 0
         self.shots_out = 0
         self.terms = 0
+        self.unconverged = False
+        self.unconverged_words = 0
         self.shots = []
         self.outputs = []
         self.events = Counter()
@@ -198,8 +200,17 @@
             "shots_in": self.shots_in % (1 << 32),
             "shots_out": self.shots_out % (1 << 32),
             "terms": self.terms % (1 << 32),
+            "unconverged": int(self.unconverged),
+            "unconverged_words": self.unconverged_words % (1 << 32),
         }
 
+    def clear_status(self, value):
+        # a STATUS write, one to clear
+        if value & 0x2:
+            self.bin_overflow = False
+        if value & 0x10:
+            self.unconverged = False
+
     def feed(self, word):
         shot = decode_shot(word)
         shot["index"] = self.shots_in
@@ -244,6 +255,9 @@
             if stage == len(UPDATE_AGES) - 1:
                 self.outputs.append(output_word(target, temperature, converged))
                 self.shots_out += 1
+                if not converged:
+                    self.unconverged = True
+                    self.unconverged_words += 1
         self.next_entry += 1
 
     def target(self, number):
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -500,6 +500,45 @@
     return shots
 
 
+def margin():
+    # Groups A and B share 20 bins, and B follows A by 1,421 to 1,599 entries, so B's third update no longer
+    # sees A, past the age margin, and with a steep curve and a small tolerance most B words leave not
+    # converged. Zero-area filler elsewhere spaces the groups, and a tail of filler keeps the stripe open
+    # for 560 entries after B.
+    rng = random.Random(21)
+    config = config_words(decay_kernel(60000, 12000, 40), steep_curve(), 2)
+    shots = []
+    time = 0x0700_0000
+
+    def add(x, y, w, h, base):
+        nonlocal time
+        time += 1 if len(shots) % 128 == 127 else 0
+        shots.append(encode_shot(x, y, w, h, time, base))
+
+    bins = [(0x40 + column, 0x40 + row) for row in range(4) for column in range(5)]
+
+    def group(per_bin):
+        for index in range(per_bin):
+            for bx, by in bins:
+                add(256 * bx + 128 + integer(rng, -60, 60), 256 * by + 128 + integer(rng, -60, 60),
+                    integer(rng, 40, 255), integer(rng, 40, 255), integer(rng, 300, 4095))
+
+    def filler(count):
+        for _ in range(count):
+            place = len(shots) % 256
+            bx = 0x80 + place % 32
+            by = 0x86 + place // 32
+            add(256 * bx + integer(rng, 0, 255), 256 * by + integer(rng, 0, 255), 0, integer(rng, 40, 255),
+                integer(rng, 300, 4095))
+
+    group(4)
+    filler(1420)
+    group(5)
+    filler(560)
+    shots[-1] = with_eos(shots[-1])
+    return config, shots
+
+
 class Phase:
     def __init__(self, engine, config, shots, window=None):
         first_shot = len(engine.shots)
@@ -517,13 +556,14 @@
         first, last = self.window
         self.window_terms = sum(self.terms[first:last])
         self.overflow = int(engine.bin_overflow)
+        self.unconverged = sum(not (word >> 97) & 1 for word in self.outputs)
         self.events = dict(engine.events)
         assert len(self.outputs) == len(shots), "every shot must leave before the case ends"
 
     def meta(self):
         first, last = self.window
         return [len(self.shots), len(self.outputs), first, last, self.window_terms,
-                CONFIG_WORDS if self.config is not None else 0, self.overflow, 0]
+                CONFIG_WORDS if self.config is not None else 0, self.overflow, self.unconverged]
 
     def terms_per_update(self):
         first, last = self.window
@@ -550,7 +590,7 @@
     return (text.strip() + "\n\n"
             f"shots {len(phase.shots)}, outputs {len(phase.outputs)}, window {first} to {last}, "
             f"kernel terms per update in the window {phase.terms_per_update():.2f}, "
-            f"final bin_overflow {phase.overflow}\n")
+            f"final bin_overflow {phase.overflow}, words not converged {phase.unconverged}\n")
 
 
 def build_cases():
@@ -626,6 +666,15 @@
 flight.
 """)]
 
+    config, shots = margin()
+    cases["margin"] = [("", Phase(Engine(), config, shots), """
+One stripe with the write time almost still and a steep curve. Group A puts four shots in each of 20
+bins, and group B five more in the same bins after 1,420 filler shots, so that B loses A past the age
+margin between its second and third updates, and most B words leave not converged. Zero-area filler in
+bins of its own lies between the groups and after B, so the stripe is still open while B's words leave,
+and the last words are converged.
+""")]
+
     config = plain_config(3)
     cases["idle"] = [("", Phase(Engine(), config, []), """
 Tables only, no shots.
@@ -673,6 +722,16 @@
         failures.append("small/b has a shot that is not converged")
     if sum(entry.listed for entry in phase.entries if 2048 <= entry.number < 2048 + 200) < 150:
         failures.append("small/b lists fewer than 150 shots in the slots of its first stripe")
+    phase = cases["margin"][0][1]
+    flags = [(word >> 97) & 1 for word in phase.outputs]
+    if phase.unconverged < 80:
+        failures.append("margin has fewer than 80 words that are not converged")
+    if phase.overflow:
+        failures.append("margin sets bin_overflow")
+    if not flags[-1]:
+        failures.append("margin ends with a word that is not converged")
+    if 0 in flags and len(phase.shots) - flags.index(0) - A3 < 100:
+        failures.append("margin closes its stripe too soon after its first word that is not converged")
     if not cases["gaps"][0][1].events.get("purged"):
         failures.append("gaps never purges a row")
     return failures
@@ -695,7 +754,7 @@
             first, last = phase.window
             print(f"{label}: shots {len(phase.shots)}, outputs {len(phase.outputs)}, "
                   f"kernel terms per update {phase.terms_per_update():.2f} over outputs {first} to {last}, "
-                  f"bin_overflow {phase.overflow}")
+                  f"bin_overflow {phase.overflow}, not converged {phase.unconverged}")
 
     failures = check(cases)
     for failure in failures:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -198,6 +198,73 @@
         self.assertEqual(first.updates[0]["terms"], 0)
 
 
+class Convergence(unittest.TestCase):
+    # constant K of 0.5 and S = 1.0 - Tq / 512 in segment 0, tolerance 0
+    words = config(table_word(32768, 0), [table_word(32768, -16384), table_word(16384, 0)])
+
+    def feed_with_gap(self, engine, distance, eos=1):
+        # the second shot sees the first in its first two updates, and in its third only while the age of the
+        # first stays below the margin; the filler lies in bin rows of its own
+        filler = [encode_shot(0x8000 + 256 * (index % 32) + 20 * (index // 192),
+                              0x8700 + 256 * (index // 32 % 6), 10, 10, 9, 100) for index in range(distance - 1)]
+        engine.feed(encode_shot(1000, 1000, 128, 128, 9, 2000))
+        for word in filler:
+            engine.feed(word)
+        engine.feed(encode_shot(1000, 1010, 128, 128, 9, 3000))
+        engine.feed(encode_shot(0x7000, 0x7000, 128, 128, 9, 3000, eos=eos))
+
+    def test_word_past_the_margin_is_not_converged(self):
+        engine = engine_with(self.words)
+        self.feed_with_gap(engine, 1420)
+        second = engine.shots[1420]
+        self.assertEqual([u["terms"] for u in second.updates], [1, 1, 0])
+        self.assertEqual([u["new"] for u in second.updates], [1535, 1535, 3000])
+        flags = [(word >> 97) & 1 for word in engine.outputs]
+        self.assertEqual(flags.count(0), 1)
+        self.assertEqual(flags[1420], 0)
+        self.assertEqual(flags[-1], 1)
+
+        # the sticky bit holds across the converged word that follows, and the count has one word
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 1))
+
+    def test_words_inside_the_margin_are_converged(self):
+        engine = engine_with(self.words)
+        self.feed_with_gap(engine, 1400)
+        self.assertEqual([u["terms"] for u in engine.shots[1400].updates], [1, 1, 1])
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 0))
+
+    def test_write_one_clears_the_sticky_bit_only(self):
+        engine = engine_with(self.words)
+        self.feed_with_gap(engine, 1420)
+        engine.clear_status(0x0F)
+        self.assertEqual(engine.status()["unconverged"], 1)
+        engine.clear_status(0x10)
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 1))
+
+        # a later word that is not converged sets it again and counts on
+        engine.load_config(self.words)
+        self.feed_with_gap(engine, 1420)
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 2))
+
+    def test_core_reset_clears_both(self):
+        engine = engine_with(self.words)
+        self.feed_with_gap(engine, 1420)
+        engine.core_reset()
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 0))
+
+    def test_count_wraps_at_2_to_the_32(self):
+        engine = engine_with(self.words)
+        engine.unconverged_words = (1 << 32) - 1
+        self.feed_with_gap(engine, 1420)
+        status = engine.status()
+        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 0))
+
+
 class Words(unittest.TestCase):
     def test_ignored_bits_and_fields(self):
         word = encode_shot(0xFFFF, 0x1234, 0xAB, 0xCD, 0x8765_4321, 0xFED, eos=1, ignored=(1 << 35) - 1)
diff -ruN a/tb/cliffside_tb.sv b/tb/cliffside_tb.sv
--- a/tb/cliffside_tb.sv
+++ b/tb/cliffside_tb.sv
@@ -13,6 +13,8 @@
   localparam int IDLE_POLLS = 2000;
   localparam int STALL_CYCLES = 40000;
   localparam int MAX_ERRORS = 10;
+  localparam int EDGE_OFFSETS = 48;
+  localparam int EDGE_WINDOW = 3;
 
   // traffic modes of the stall runs, from free flow to a blocked output
   localparam int STALL_MODES = 6;
@@ -26,6 +28,7 @@
   localparam logic [15:0] SHOTS_OUT = 16'h0004;
   localparam logic [15:0] TERMS = 16'h0005;
   localparam logic [15:0] ID = 16'h0006;
+  localparam logic [15:0] UNCONVERGED = 16'h0007;
   localparam logic [15:0] KERNEL = 16'h1000;
   localparam logic [15:0] CURVE = 16'h2000;
 
@@ -35,7 +38,10 @@
   localparam logic [31:0] BIN_OVERFLOW = 32'h2;
   localparam logic [31:0] TABLE_ERROR = 32'h4;
   localparam logic [31:0] STRIPE_OPEN = 32'h8;
+  localparam logic [31:0] NOT_CONVERGED = 32'h10;
   localparam logic [15:0] ID_PREFIX = 16'h4843;
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4843_0106;
 
   logic         clk;
   logic         rst_n;
@@ -105,6 +111,7 @@
   logic [31:0]  config_words [CONFIG_WORDS];
   logic [31:0]  terms_sum;
   logic [31:0]  id_value;
+  int first_unconverged;
 
   // input side
   int in_total;
@@ -124,6 +131,7 @@
   bit out_manual;
   bit out_waiting;
   logic [127:0] out_waiting_data;
+  int unconverged_moved;
   int window_first;
   int window_last;
   longint window_start_cycle;
@@ -243,6 +251,7 @@
           window_end_cycle = cycle;
           window_end_ns = $realtime;
         end
+        if (shot_out_data[97] === 1'b0) unconverged_moved++;
         out_index++;
         last_move = cycle;
       end
@@ -306,11 +315,14 @@
 
   always @(negedge rst_n) core_reset_in_request = 1;
 
+  // no word moves while the core is in reset, and the count starts again from it
+  always @(posedge rst_n) unconverged_moved = 0;
+
   // case files
   task automatic read_meta(input string folder, output logic [31:0] meta [8]);
     for (int i = 0; i < 8; i++) meta[i] = '1;
     $readmemh({folder, "/meta.hex"}, meta);
-    if (meta[5] !== CONFIG_WORDS || meta[7] !== 0 || meta[0] > MAX_WORDS || meta[1] > MAX_WORDS)
+    if (meta[5] !== CONFIG_WORDS || meta[7] > meta[1] || meta[0] > MAX_WORDS || meta[1] > MAX_WORDS)
       fatal($sformatf("cannot use %s/meta.hex", folder));
   endtask
 
@@ -336,6 +348,7 @@
 
   task automatic load_expected(input string name);
     string folder;
+    int count;
     folder = {case_root, "/", name};
     read_meta(folder, out_meta);
     out_total = int'(out_meta[1]);
@@ -348,6 +361,18 @@
     window_first = int'(out_meta[2]);
     window_last = int'(out_meta[3]);
     out_index = 0;
+
+    // the model's count of words that are not converged against the words themselves
+    first_unconverged = -1;
+    count = 0;
+    for (int i = out_total - 1; i >= 0; i--) begin
+      if (!out_words[i][97]) begin
+        count++;
+        first_unconverged = i;
+      end
+    end
+    if (count !== int'(out_meta[7]))
+      fatal($sformatf("%s/meta.hex counts %0d words not converged, expected.hex %0d", folder, out_meta[7], count));
   endtask
 
   task automatic load_config(input string name);
@@ -430,7 +455,7 @@
   endtask
 
   task automatic check_id(input logic [31:0] value);
-    if (value[31:16] !== ID_PREFIX || value[15:0] < 4 || value[15:0] > 6)
+    if (value[31:16] !== ID_PREFIX || value[15:12] !== 0 || value[11:8] !== REVISION || value[7:0] < 4 || value[7:0] > 6)
       fail($sformatf("ID reads %h", value));
   endtask
 
@@ -452,13 +477,20 @@
     expect_status(TABLE_ERROR, 0, "table load");
   endtask
 
-  task automatic final_checks(input int shots_in, input int shots_out, input logic [31:0] terms, input bit overflow);
+  task automatic final_checks(input int shots_in, input int shots_out, input logic [31:0] terms, input bit overflow,
+                              input logic [31:0] unconverged);
     reg_expect(SHOTS_IN, shots_in, "SHOTS_IN after the case");
     reg_expect(SHOTS_OUT, shots_out, "SHOTS_OUT after the case");
     reg_expect(TERMS, terms, "TERMS after the case");
-    expect_status(BIN_OVERFLOW | TABLE_ERROR, overflow ? BIN_OVERFLOW : 0, "STATUS after the case");
+    reg_expect(UNCONVERGED, unconverged, "UNCONVERGED after the case");
+    expect_status(BIN_OVERFLOW | TABLE_ERROR | NOT_CONVERGED,
+                  (overflow ? BIN_OVERFLOW : 0) | (unconverged != 0 ? NOT_CONVERGED : 0), "STATUS after the case");
   endtask
 
+  function automatic logic [31:0] sticky_bits();
+    return (out_meta[6][0] ? BIN_OVERFLOW : 0) | (out_meta[7] != 0 ? NOT_CONVERGED : 0);
+  endfunction
+
   // waits, with a watchdog on the shot ports
   task automatic wait_inputs(input int count, input string what);
     while (in_index < count) begin
@@ -534,6 +566,10 @@
       earlier = out_index;
       reg_read_word(SHOTS_OUT, value);
       if (value < earlier || value > out_total) fail($sformatf("SHOTS_OUT reads %0d after %0d words moved", value, earlier));
+      earlier = unconverged_moved;
+      reg_read_word(UNCONVERGED, value);
+      if (value < earlier || value > unconverged_moved)
+        fail($sformatf("UNCONVERGED reads %0d while %0d to %0d words not converged had moved", value, earlier, unconverged_moved));
       index = next_random(test_random) % CURVE_WORDS;
       reg_expect(CURVE + 16'(index), config_words[KERNEL_WORDS + index], "CURVE read during traffic");
       reg_expect(TOLERANCE, config_words[KERNEL_WORDS + CURVE_WORDS] & 32'hfff, "TOLERANCE read during traffic");
@@ -561,11 +597,11 @@
       neighbors = real'(out_meta[4]) / (3.0 * real'(window_last - window_first));
       $display("FIGURE cycles_per_shot %0.3f", cycles_per_shot);
       $display("FIGURE neighbors_per_shot %0.3f", neighbors);
-      $display("FIGURE lanes %0d", id_value[15:0]);
+      $display("FIGURE lanes %0d", id_value[7:0]);
       $display("FIGURE window_start_ns %0.1f", window_start_ns);
       $display("FIGURE window_end_ns %0.1f", window_end_ns);
     end
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
     repeat (1000) @(negedge clk);
   endtask
 
@@ -581,7 +617,7 @@
     $display("FIGURE idle_start_ns %0.1f", start_ns);
     $display("FIGURE idle_end_ns %0.1f", $realtime);
     reg_expect(STATUS, 0, "STATUS while enabled with no shots");
-    final_checks(0, 0, 0, out_meta[6][0]);
+    final_checks(0, 0, 0, out_meta[6][0], 0);
   endtask
 
   task automatic run_stalls();
@@ -594,7 +630,7 @@
       traffic_reads();
       wait_outputs(out_total, "stalls");
     join
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
     repeat (1000) @(negedge clk);
   endtask
 
@@ -605,11 +641,11 @@
     in_enable = 1;
     engine_start();
     wait_outputs(out_total, case_name);
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
     reg_write_word(CTRL, ENABLE | STOP);
     ready_forbidden = 1;
     wait_idle("after the stream");
-    reg_expect(STATUS, IDLE | (out_meta[6][0] ? BIN_OVERFLOW : 0), "STATUS once stopped");
+    reg_expect(STATUS, IDLE | sticky_bits(), "STATUS once stopped");
     reg_expect(SHOTS_OUT, in_total, "SHOTS_OUT once stopped");
     reg_expect(TERMS, terms_sum, "TERMS once stopped");
   endtask
@@ -621,16 +657,16 @@
     in_enable = 1;
     engine_start();
     wait_outputs(out_total, "overflow");
-    final_checks(in_total, out_total, terms_sum, 1);
-    reg_expect(STATUS, BIN_OVERFLOW, "STATUS after the overflow case");
+    final_checks(in_total, out_total, terms_sum, 1, out_meta[7]);
+    reg_expect(STATUS, sticky_bits(), "STATUS after the overflow case");
 
     // write one to clear
     reg_write_word(STATUS, 0);
-    reg_expect(STATUS, BIN_OVERFLOW, "STATUS after writing 0");
+    reg_expect(STATUS, sticky_bits(), "STATUS after writing 0");
     reg_write_word(STATUS, IDLE | STRIPE_OPEN | TABLE_ERROR);
-    reg_expect(STATUS, BIN_OVERFLOW, "STATUS after writing 1 to other bits");
+    reg_expect(STATUS, sticky_bits(), "STATUS after writing 1 to other bits");
     reg_write_word(STATUS, BIN_OVERFLOW);
-    reg_expect(STATUS, 0, "STATUS after clearing bin_overflow");
+    reg_expect(STATUS, sticky_bits() & ~BIN_OVERFLOW, "STATUS after clearing bin_overflow");
   endtask
 
   // a core reset in mid-traffic, then a new stream from reset
@@ -685,6 +721,7 @@
     reg_expect(SHOTS_IN, 0, "SHOTS_IN after the reset");
     reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after the reset");
     reg_expect(TERMS, 0, "TERMS after the reset");
+    reg_expect(UNCONVERGED, 0, "UNCONVERGED after the reset");
     reg_expect(CURVE, 0, "CURVE[0] after the reset");
     reg_expect(CURVE + 16'(CURVE_WORDS - 1), 0, "CURVE[15] after the reset");
 
@@ -692,7 +729,7 @@
     load_tables();
     engine_start();
     wait_outputs(out_total, "after the reset");
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
   endtask
 
   // a core reset in each clk cycle of a read of ID
@@ -753,7 +790,7 @@
       reg_resets_during_transfers();
       wait_outputs(out_total, "register-port resets");
     join
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
   endtask
 
   // table writes and stop against an open stripe, then a reload while idle
@@ -762,6 +799,7 @@
     int shots_a;
     int words_a;
     logic [31:0] terms_a;
+    logic [31:0] unconverged_a;
     int pause;
 
     open_case("reload");
@@ -769,6 +807,7 @@
     shots_a = in_total;
     words_a = out_total;
     terms_a = terms_sum;
+    unconverged_a = out_meta[7];
     load_tables();
     pause = in_total / 4;
     if (pause < 2) fatal("the reload case is too short");
@@ -824,7 +863,7 @@
     in_blocked = 0;
     engine_start();
     wait_outputs(out_total, "second stripe");
-    final_checks(shots_a + in_total, words_a + out_total, terms_a + terms_sum, out_meta[6][0]);
+    final_checks(shots_a + in_total, words_a + out_total, terms_a + terms_sum, out_meta[6][0], unconverged_a + out_meta[7]);
 
     // stop with no stripe open takes effect at once
     expect_status(STRIPE_OPEN | IDLE, 0, "STATUS after the second stripe");
@@ -864,7 +903,207 @@
     end
     shot_out_ready = 1;
     repeat (2000) @(negedge clk);
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
+  endtask
+
+  // output held, and words passed one at a time
+  task automatic hold_output();
+    @(negedge clk);
+    out_manual = 1;
+    shot_out_ready = 0;
+  endtask
+
+  task automatic release_output();
+    @(negedge clk);
+    out_manual = 0;
+  endtask
+
+  task automatic offer_word(input bit converged, input string what);
+    forever begin
+      if (out_index >= out_total) fatal($sformatf("%s: no word left with bit 97 at %0d", what, converged));
+      while (shot_out_valid !== 1'b1) begin
+        @(negedge clk);
+        if (cycle - last_move > STALL_CYCLES) fatal($sformatf("%s: no word offered for %0d cycles", what, STALL_CYCLES));
+      end
+      if (shot_out_data[97] === converged) break;
+      shot_out_ready = 1;
+      @(negedge clk);
+      shot_out_ready = 0;
+    end
+    repeat (4) @(negedge clk);
+  endtask
+
+  // one access, with the offered word moving at the clk rising edge after the offset-th falling edge from reg_req
+  task automatic edge_trial(input bit write, input logic [15:0] address, input logic [31:0] data, input int offset,
+                            output logic [31:0] read_data);
+    fork
+      reg_access(write, address, data, 0, read_data);
+      begin
+        @(posedge reg_req);
+        repeat (offset) @(negedge clk);
+        shot_out_ready = 1;
+        @(negedge clk);
+        shot_out_ready = 0;
+      end
+    join
+    repeat (4) @(negedge clk);
+  endtask
+
+  // Reads of SHOTS_OUT with a word moving at each offset find the edge at which read data is taken. A write is
+  // taken to act at the edge where a read issued at the same time takes its data, so at the first offset that
+  // such a read misses, the set of STATUS.unconverged falls on the edge of the clear.
+  task automatic convergence_edges(input int shots_before, input int words_before, input logic [31:0] terms_before,
+                                   input logic [31:0] unconverged_before);
+    bit counted [EDGE_OFFSETS];
+    int edge_offset;
+    int count;
+    int left;
+    string note;
+    logic [31:0] value;
+
+    in_enable = 0;
+    open_case("margin");
+    if (first_unconverged < EDGE_OFFSETS + 8 || out_meta[7] < 6 * EDGE_WINDOW + 4)
+      fatal("the margin case has too few words before or after its first word that is not converged");
+    load_tables();
+    in_enable = 1;
+    engine_start();
+    wait_outputs(first_unconverged - EDGE_OFFSETS - 8, "converged words of the margin case");
+    hold_output();
+    expect_status(NOT_CONVERGED, 0, "STATUS with converged words only");
+    reg_expect(UNCONVERGED, unconverged_before, "UNCONVERGED with converged words only");
+
+    // edge of the read data
+    for (int offset = 0; offset < EDGE_OFFSETS; offset++) begin
+      offer_word(1, "SHOTS_OUT trials");
+      count = words_before + out_index;
+      edge_trial(0, SHOTS_OUT, 0, offset, value);
+      if (value !== count && value !== count + 1)
+        fail($sformatf("SHOTS_OUT reads %0d with word %0d moving at offset %0d", value, count, offset));
+      counted[offset] = value == count + 1;
+    end
+    edge_offset = -1;
+    for (int offset = 0; offset < EDGE_OFFSETS; offset++) begin
+      if (!counted[offset] && edge_offset < 0) edge_offset = offset;
+      if (counted[offset] && edge_offset >= 0)
+        fail($sformatf("SHOTS_OUT counts a word moved at offset %0d in the read but not one moved at %0d", offset, edge_offset));
+    end
+    if (edge_offset < EDGE_WINDOW || edge_offset + EDGE_WINDOW >= EDGE_OFFSETS)
+      fatal($sformatf("SHOTS_OUT trials find no edge of the read data inside the offsets (%0d)", edge_offset));
+    $display("read data taken at the edge that counts a word moved at offset %0d", edge_offset - 1);
+
+    // converged words do not set the bit
+    offer_word(0, "first word not converged");
+    expect_status(NOT_CONVERGED, 0, "STATUS before the first word that is not converged");
+
+    // count and set against reads and the clear, around the edge
+    for (int offset = edge_offset - EDGE_WINDOW; offset <= edge_offset + EDGE_WINDOW; offset++) begin
+      offer_word(0, "UNCONVERGED trials");
+      count = unconverged_moved;
+      edge_trial(0, UNCONVERGED, 0, offset, value);
+      if (value !== count && value !== count + 1)
+        fail($sformatf("UNCONVERGED reads %0d with word %0d not converged moving at offset %0d", value, count, offset));
+      else if ((value == count + 1) != counted[offset])
+        fail($sformatf("UNCONVERGED %s a word moved at offset %0d, and SHOTS_OUT %s", value == count + 1 ? "counts" : "misses",
+                       offset, counted[offset] ? "counts it" : "misses it"));
+
+      reg_write_word(STATUS, NOT_CONVERGED);
+      offer_word(0, "STATUS read trials");
+      edge_trial(0, STATUS, 0, offset, value);
+      if (value[4] !== counted[offset])
+        fail($sformatf("STATUS.unconverged reads %0d with a word not converged moving at offset %0d, and SHOTS_OUT %s", value[4],
+                       offset, counted[offset] ? "counts it" : "misses it"));
+
+      offer_word(0, "STATUS clear trials");
+      edge_trial(1, STATUS, NOT_CONVERGED, offset, value);
+      reg_read_word(STATUS, value);
+      note = offset == edge_offset ? "set and clear at one edge" : "set and clear at different edges";
+      if (value[4] !== !counted[offset])
+        fail($sformatf("STATUS.unconverged reads %0d after a clear with a word not converged moving at offset %0d, %s",
+                       value[4], offset, note));
+    end
+
+    // sticky bit, write one to clear, and a read-only count, with no word moving
+    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after the trials");
+    reg_write_word(UNCONVERGED, '1);
+    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after writing ones");
+    reg_write_word(UNCONVERGED, 0);
+    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after writing 0");
+    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after the trials");
+    reg_write_word(STATUS, 0);
+    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after writing 0");
+    reg_write_word(STATUS, ~NOT_CONVERGED);
+    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after writing 1 to other bits");
+    reg_write_word(STATUS, NOT_CONVERGED);
+    expect_status(NOT_CONVERGED, 0, "STATUS after clearing unconverged");
+    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after clearing STATUS.unconverged");
+
+    // the rest of the stripe sets the bit again, and its last words are converged
+    left = 0;
+    for (int i = out_index; i < out_total; i++) left += !out_words[i][97];
+    if (left == 0 || !out_words[out_total - 1][97])
+      fatal("the margin case needs a word that is not converged after the trials and a converged last word");
+    release_output();
+    wait_outputs(out_total, "rest of the margin case");
+    final_checks(shots_before + in_total, words_before + out_total, terms_before + terms_sum, out_meta[6][0],
+                 unconverged_before + out_meta[7]);
+  endtask
+
+  // a core reset alone with words not converged counted and a stripe open
+  task automatic core_reset_with_unconverged();
+    logic [31:0] value;
+    int earlier;
+    in_enable = 0;
+    open_case("margin");
+    if (first_unconverged < 0) fatal("the margin case has no word that is not converged");
+    load_tables();
+    out_ready_percent = 100;
+    in_enable = 1;
+    engine_start();
+    wait_outputs(first_unconverged + 8 + int'(next_random(test_random) % 8), "words before the core reset");
+    earlier = unconverged_moved;
+    reg_read_word(UNCONVERGED, value);
+    if (value == 0 || value < earlier || value > unconverged_moved)
+      fail($sformatf("UNCONVERGED reads %0d while %0d to %0d words not converged had moved", value, earlier, unconverged_moved));
+    expect_status(STRIPE_OPEN | NOT_CONVERGED, STRIPE_OPEN | NOT_CONVERGED, "STATUS before the core reset");
+
+    @(negedge clk);
+    rst_n = 0;
+    ready_forbidden = 1;
+    fork
+      begin
+        repeat (CORE_RESET_CYCLES) @(negedge clk);
+        rst_n = 1;
+      end
+      begin
+        repeat (RESET_SYNC_STAGES + 1) @(posedge clk);
+        @(negedge clk);
+        $display("core reset after %0d of %0d words, %0d of them not converged", out_index, out_total, unconverged_moved);
+        in_limit = in_index;
+        in_restart = 1;
+        out_total = out_index;
+      end
+    join
+    reg_access(0, UNCONVERGED, 0, 1, value);
+    if (value !== 0) fail($sformatf("UNCONVERGED reads %h in the first access after the core reset", value));
+    reg_expect(STATUS, 0, "STATUS after the core reset");
+    reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after the core reset");
+  endtask
+
+  // a register-port reset alone once the case has counted words not converged
+  task automatic reg_reset_with_unconverged();
+    logic [31:0] value;
+    if (out_meta[7] == 0) fatal("the register-port reset case has no word that is not converged");
+    @(negedge clk_reg);
+    rst_reg_n = 0;
+    reg_req = 0;
+    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
+    @(negedge clk_reg);
+    rst_reg_n = 1;
+    reg_access(0, UNCONVERGED, 0, 1, value);
+    if (value !== out_meta[7])
+      fail($sformatf("UNCONVERGED reads %0d in the first access after a register-port reset, expected %0d", value, out_meta[7]));
+    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after a register-port reset");
   endtask
 
   task automatic run_registers();
@@ -878,8 +1117,10 @@
     reg_expect(SHOTS_IN, 0, "SHOTS_IN reset value");
     reg_expect(SHOTS_OUT, 0, "SHOTS_OUT reset value");
     reg_expect(TERMS, 0, "TERMS reset value");
+    reg_expect(UNCONVERGED, 0, "UNCONVERGED reset value");
     reg_read_word(ID, id_value);
     check_id(id_value);
+    if (id_value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
     for (int i = 0; i < CURVE_WORDS; i++) reg_expect(CURVE + 16'(i), 0, "CURVE reset value");
 
     // read-only registers ignore writes
@@ -888,9 +1129,11 @@
     reg_write_word(SHOTS_IN, '1);
     reg_write_word(SHOTS_OUT, '1);
     reg_write_word(TERMS, '1);
+    reg_write_word(UNCONVERGED, '1);
     reg_expect(SHOTS_IN, 0, "SHOTS_IN after a write");
     reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after a write");
     reg_expect(TERMS, 0, "TERMS after a write");
+    reg_expect(UNCONVERGED, 0, "UNCONVERGED after a write");
 
     // control
     reg_write_word(CTRL, STOP);
@@ -917,7 +1160,7 @@
     expect_status('1, IDLE, "STATUS after the table patterns");
 
     // unmapped addresses
-    unmapped = '{16'h0007, 16'h0008, 16'h000f, 16'h0010, 16'h0100, 16'h0fff, 16'h1100, 16'h1fff, 16'h2010, 16'h20ff,
+    unmapped = '{16'h0009, 16'h0008, 16'h000f, 16'h0010, 16'h0100, 16'h0fff, 16'h1100, 16'h1fff, 16'h2010, 16'h20ff,
                  16'h3000, 16'h8000, 16'h8006, 16'h9001, 16'hffff};
     foreach (unmapped[i]) begin
       reg_write_word(unmapped[i], '1);
@@ -948,9 +1191,10 @@
     in_enable = 1;
     engine_start();
     wait_outputs(out_total, "small case");
-    final_checks(in_total, out_total, terms_sum, out_meta[6][0]);
-    pattern = out_meta[6][0] ? BIN_OVERFLOW : 0;
+    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
+    pattern = sticky_bits();
     reg_expect(STATUS, pattern, "STATUS after the small case");
+    convergence_edges(in_total, out_total, terms_sum, out_meta[7]);
   endtask
 
   initial begin
@@ -968,6 +1212,8 @@
     ready_forbidden = 1;
     out_total = 0;
     out_index = 0;
+    unconverged_moved = 0;
+    first_unconverged = -1;
     out_ready_percent = 100;
     out_manual = 0;
     out_waiting = 0;
@@ -1040,8 +1286,12 @@
       "core_reset": begin
         run_core_reset(0);
         core_reset_during_transfers();
+        core_reset_with_unconverged();
+      end
+      "reg_reset": begin
+        run_reg_reset();
+        reg_reset_with_unconverged();
       end
-      "reg_reset": run_reg_reset();
       "both_resets": run_core_reset(1);
       "tables": run_tables();
       "output_hold": run_output_hold();
