diff --git a/design.json b/design.json
index 33dde00..8b266dd 100644
--- a/design.json
+++ b/design.json
@@ -38,7 +38,8 @@
       "+test=frames",
       "+test=config",
       "+test=reset",
-      "+test=extremes"
+      "+test=extremes",
+      "+test=frame_count"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/check_model.py b/model/check_model.py
index 5b6db6a..5ade9e0 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -350,7 +350,7 @@ def check_registers():
         script.append((builder.read(address), (address << 16) | value))
 
     # reset values
-    for address, value in ((0, 0x4C4D), (1, WINDOW), (2, 0x0200), (3, 4), (4, 0), (5, 0)):
+    for address, value in ((0, 0x4C4D), (1, WINDOW), (2, 0x0200), (3, 4), (4, 0), (5, 0), (6, 0)):
         expect(address, value)
 
     # writes, read in the next slot, read-only registers
@@ -365,7 +365,7 @@ def check_registers():
     expect(4, 0)
 
     # bad addresses, then write-1-to-clear
-    expect(0x06, 0)
+    expect(0x07, 0)
     expect(4, 4)
     builder.write(4, 0x0003)
     expect(4, 4)
@@ -406,6 +406,40 @@ def check_registers():
     expect(5, 0xFFFF)
     builder.write(5, 0x5A5A)
     expect(5, 0)
+
+    # frame starts, never on words, idle slots or drops
+    builder.write(4, 7)
+    builder.write(6, 0x1234)
+    expect(4, 0)
+    expect(6, 0)
+    builder.symbol(frame_start=True)
+    expect(6, 1)
+    builder.idle(frame_start=True)
+    builder.read(3, frame_start=True)
+    builder.write(3, 4, frame_start=True)
+    builder.symbols(3)
+    expect(6, 1)
+    expect(5, 3)
+    builder.write(2, 5)
+    builder.frame(2)
+    builder.write(2, 0)
+    builder.frame(1)
+    builder.frame(3)
+    builder.symbol(frame_start=True)
+    expect(6, 5)
+    expect(4, 3)
+    builder.write(5, 0)
+    expect(6, 5)
+    builder.write(6, 0)
+    builder.symbol(frame_start=True)
+    expect(6, 1)
+
+    # saturation of FRAME_COUNT
+    for _ in range(0x10001):
+        builder.symbol(frame_start=True, samples=(0, 0, 0, 0))
+    expect(6, 0xFFFF)
+    builder.write(6, 0xFFFF)
+    expect(6, 0)
     builder.idle(LATENCY + 1)
 
     detector = model.Detector()
diff --git a/model/limonite_model.py b/model/limonite_model.py
index 8e5525a..32bb583 100644
--- a/model/limonite_model.py
+++ b/model/limonite_model.py
@@ -41,6 +41,7 @@ ADDRESS_FRAME_LENGTH = 0x02
 ADDRESS_LLR_SCALE = 0x03
 ADDRESS_STATUS = 0x04
 ADDRESS_DROP_COUNT = 0x05
+ADDRESS_FRAME_COUNT = 0x06
 ID_VALUE = 0x4C4D
 FRAME_LENGTH_RESET = 0x0200
 LLR_SCALE_RESET = 4
@@ -222,6 +223,7 @@ class Registers:
         self.llr_scale = LLR_SCALE_RESET
         self.status = 0
         self.drop_count = 0
+        self.frame_count = 0
 
     def read(self, address):
         if address == ADDRESS_ID:
@@ -236,6 +238,8 @@ class Registers:
             return self.status
         if address == ADDRESS_DROP_COUNT:
             return self.drop_count
+        if address == ADDRESS_FRAME_COUNT:
+            return self.frame_count
         self.status |= STATUS_BAD_ADDRESS
         return 0
 
@@ -250,6 +254,8 @@ class Registers:
             self.status &= ~data & 0x7
         elif address == ADDRESS_DROP_COUNT:
             self.drop_count = 0
+        elif address == ADDRESS_FRAME_COUNT:
+            self.frame_count = 0
         else:
             self.status |= STATUS_BAD_ADDRESS
 
@@ -257,6 +263,9 @@ class Registers:
         self.status |= STATUS_DROPPED
         self.drop_count = min(0xFFFF, self.drop_count + 1)
 
+    def start_frame(self):
+        self.frame_count = min(0xFFFF, self.frame_count + 1)
+
 
 class Slot:
     """One slot after the input stage, with its tags and, for symbols, its results."""
@@ -327,6 +336,7 @@ class Segment:
             # A frame without a count limit ends normally at the next start, so only a counted frame is short.
             if self.in_frame and self.length != 0:
                 registers.status |= STATUS_SHORT_FRAME
+            registers.start_frame()
             slot = Slot("symbol")
             slot.first = True
             self.in_frame = True
diff --git a/model/make_cases.py b/model/make_cases.py
index f5a2932..349a7fb 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,6 +7,7 @@ import time
 import limonite_model as model
 from limonite_model import (
     ADDRESS_DROP_COUNT,
+    ADDRESS_FRAME_COUNT,
     ADDRESS_FRAME_LENGTH,
     ADDRESS_ID,
     ADDRESS_LLR_SCALE,
@@ -19,6 +20,7 @@ from stimulus import StimulusBuilder
 
 CASES = os.path.join(model.ROOT, "tests", "cases")
 EXTREMES = (-128, 127)
+FRAME_COUNT_MAX = 0xFFFF
 
 
 # workload at line rate
@@ -424,6 +426,138 @@ def extremes(builder):
     builder.idle(LATENCY + 4)
 
 
+# frame starts counted in FRAME_COUNT
+def frame_count(builder):
+    builder.reset(4)
+    builder.sigma = 4.5
+
+    # reset value, and 0x06 mapped while 0x07 is not
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_STATUS)
+    builder.write(ADDRESS_FRAME_COUNT, 0x5A5A)
+    builder.read(ADDRESS_STATUS)
+    builder.read(0x07)
+    builder.read(ADDRESS_STATUS)
+    builder.write(ADDRESS_STATUS, 0x7)
+    builder.write(0x07, 0xFFFF)
+    builder.read(ADDRESS_STATUS)
+    builder.write(ADDRESS_STATUS, 0x7)
+
+    # dropped symbols, and flags on idle slots and words before the first frame
+    builder.symbols(5)
+    builder.idle(3, frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT, frame_start=True)
+    builder.write(ADDRESS_LLR_SCALE, 5, frame_start=True)
+    builder.write(ADDRESS_FRAME_LENGTH, 6, frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT, frame_start=True)
+    builder.read(ADDRESS_DROP_COUNT)
+
+    # counted frames, each start read in the next slot
+    for _ in range(3):
+        builder.symbol(frame_start=True)
+        builder.read(ADDRESS_FRAME_COUNT)
+        builder.symbols(5)
+    builder.symbols(4)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_DROP_COUNT)
+
+    # flags on idle slots and words inside a frame
+    builder.symbol(frame_start=True)
+    builder.idle(2, frame_start=True)
+    builder.read(ADDRESS_STATUS, frame_start=True)
+    builder.write(ADDRESS_LLR_SCALE, 4, frame_start=True)
+    builder.write(ADDRESS_DROP_COUNT, 0, frame_start=True)
+    builder.write(0x07, 0, frame_start=True)
+    builder.symbols(5)
+    builder.read(ADDRESS_FRAME_COUNT)
+
+    # early starts, and two starts back to back
+    builder.write(ADDRESS_STATUS, 0x7)
+    for count in (1, 2, 3, 5):
+        builder.frame(count)
+    builder.symbol(frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_STATUS)
+    builder.symbols(5)
+
+    # starts inside frames of length 0
+    builder.write(ADDRESS_STATUS, 0x7)
+    builder.write(ADDRESS_FRAME_LENGTH, 0)
+    builder.frame(3)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.frame(1)
+    builder.frame(2)
+    builder.idle(frame_start=True)
+    builder.symbol(frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_STATUS)
+
+    # clear by a write, with a read and a start in the next slot
+    builder.write(ADDRESS_FRAME_COUNT, 0)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.symbols(3)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.write(ADDRESS_FRAME_COUNT, 0xFFFF)
+    builder.symbol(frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_DROP_COUNT)
+    builder.symbol(frame_start=True)
+    builder.write(ADDRESS_FRAME_COUNT, 0x0001)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.frame(2)
+    builder.frame(2)
+    builder.write(ADDRESS_DROP_COUNT, 0)
+    builder.read(ADDRESS_FRAME_COUNT)
+
+    # reset in mid-frame once every read is out, with a read in the first cycle after
+    builder.frame(4)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.symbols(LATENCY)
+    builder.reset(1)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.symbols(2)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_DROP_COUNT)
+
+    # reset with frame starts on the inputs, with a start in the first cycle after
+    builder.frame(3)
+    builder.frame(3)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.symbols(LATENCY)
+    builder.reset(3, frame_starts=True)
+    builder.symbol(frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT)
+
+    # Count to the limit with one-symbol frames, back to back. The carries
+    # and the last counts before the limit are read on the way up.
+    builder.write(ADDRESS_FRAME_LENGTH, 1)
+    builder.write(ADDRESS_FRAME_COUNT, 0)
+    marks = (0x00FF, 0x0100, 0x0FFF, 0x1000, 0x7FFF, 0x8000, 0xFFFD, 0xFFFE, FRAME_COUNT_MAX)
+    for count in range(1, FRAME_COUNT_MAX + 3):
+        builder.symbol(frame_start=True)
+        if count in marks or count > FRAME_COUNT_MAX:
+            builder.read(ADDRESS_FRAME_COUNT)
+
+        # clear the short frame that the first start ends
+        if count == 1:
+            builder.write(ADDRESS_STATUS, 0x7)
+
+        # the second half as starts inside frames of length 0
+        if count == 0x8000:
+            builder.write(ADDRESS_FRAME_LENGTH, 0, frame_start=True)
+    builder.idle(frame_start=True)
+    builder.frame(3)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.read(ADDRESS_DROP_COUNT)
+    builder.read(ADDRESS_STATUS)
+
+    # clear at the limit, with a start in the next slot
+    builder.write(ADDRESS_FRAME_COUNT, 0x8000)
+    builder.symbol(frame_start=True)
+    builder.read(ADDRESS_FRAME_COUNT)
+    builder.idle(LATENCY + 4)
+
+
 RUNS = (
     ("workload", workload, 11),
     ("window_edges", window_edges, 12),
@@ -431,6 +565,7 @@ RUNS = (
     ("config", config, 14),
     ("reset", reset, 15),
     ("extremes", extremes, 16),
+    ("frame_count", frame_count, 17),
 )
 
 
diff --git a/model/stimulus.py b/model/stimulus.py
index 6c264da..84b3645 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -71,11 +71,14 @@ class StimulusBuilder:
             self.slot += 1
         return len(self.cycles) - 1
 
-    # reset, with random words on the other inputs
-    def reset(self, count=1):
+    # reset, with random words or frame starts on the other inputs
+    def reset(self, count=1, frame_starts=False):
         for _ in range(count):
             word_type, frame_start, data = self._garbage()
-            self._push(0, self.random.below(2), word_type, frame_start, data)
+            valid = self.random.below(2)
+            if frame_starts:
+                valid, word_type, frame_start = 1, 0, 1
+            self._push(0, valid, word_type, frame_start, data)
         self.slot = 0
         self._reset_state()
 
diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 89d25d7..f74e324 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -12,6 +12,7 @@ module config_decoder
   input  logic        config_write,
   input  logic        dropped,
   input  logic        short_frame,
+  input  logic        frame_first,
 
   output logic [15:0] frame_length,
   output logic [3:0]  llr_scale,
@@ -26,6 +27,7 @@ module config_decoder
   localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h03;
   localparam logic [7:0] ADDRESS_STATUS = 8'h04;
   localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;
+  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h06;
 
   logic [7:0]  address;
   logic [15:0] write_data;
@@ -36,35 +38,41 @@ module config_decoder
   logic        write_llr_scale;
   logic        write_status;
   logic        write_drop_count;
+  logic        write_frame_count;
 
   logic [15:0] frame_length_q;
   logic [3:0]  llr_scale_q;
   logic [2:0]  status_q;
   logic [15:0] drop_count_q;
+  logic [15:0] frame_count_q;
   logic [31:0] slot_word_q;
 
   logic        status_change;
   logic        drop_count_change;
+  logic        frame_count_change;
   logic [15:0] read_value;
 
   logic        frame_length_clk;
   logic        llr_scale_clk;
   logic        status_clk;
   logic        drop_count_clk;
+  logic        frame_count_clk;
 
   // decode the word
   assign address = word[23:16];
   assign write_data = word[15:0];
   assign access = config_read | config_write;
-  assign bad_address = access & (address > ADDRESS_DROP_COUNT);
+  assign bad_address = access & (address > ADDRESS_FRAME_COUNT);
 
   assign write_frame_length = config_write & (address == ADDRESS_FRAME_LENGTH);
   assign write_llr_scale = config_write & (address == ADDRESS_LLR_SCALE);
   assign write_status = config_write & (address == ADDRESS_STATUS);
   assign write_drop_count = config_write & (address == ADDRESS_DROP_COUNT);
+  assign write_frame_count = config_write & (address == ADDRESS_FRAME_COUNT);
 
   assign status_change = dropped | short_frame | bad_address | write_status;
   assign drop_count_change = dropped | write_drop_count;
+  assign frame_count_change = frame_first | write_frame_count;
 
   // gate each register by its own update
   clock_gate #(.DRIVE(2)) u_frame_length_gate (
@@ -95,6 +103,13 @@ module config_decoder
     .gated_clk   (drop_count_clk)
   );
 
+  clock_gate #(.DRIVE(2)) u_frame_count_gate (
+    .clk         (clk),
+    .enable      (frame_count_change | ~rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (frame_count_clk)
+  );
+
   // registers
   always_ff @(posedge frame_length_clk) begin
     if (!rst_n)
@@ -129,6 +144,15 @@ module config_decoder
       drop_count_q <= drop_count_q + 16'd1;
   end
 
+  always_ff @(posedge frame_count_clk) begin
+    if (!rst_n)
+      frame_count_q <= '0;
+    else if (write_frame_count)
+      frame_count_q <= '0;
+    else if (frame_count_q != 16'hFFFF)
+      frame_count_q <= frame_count_q + 16'd1;
+  end
+
   assign frame_length = frame_length_q;
   assign llr_scale = llr_scale_q;
 
@@ -141,6 +165,7 @@ module config_decoder
       ADDRESS_LLR_SCALE:    read_value = {12'h000, llr_scale_q};
       ADDRESS_STATUS:       read_value = {13'h0000, status_q};
       ADDRESS_DROP_COUNT:   read_value = drop_count_q;
+      ADDRESS_FRAME_COUNT:  read_value = frame_count_q;
       default:              read_value = '0;
     endcase
   end
diff --git a/rtl/limonite_map.sv b/rtl/limonite_map.sv
index b64c97f..51a70ff 100644
--- a/rtl/limonite_map.sv
+++ b/rtl/limonite_map.sv
@@ -123,6 +123,7 @@ module limonite_map
     .config_write (config_write),
     .dropped      (dropped),
     .short_frame  (short_frame),
+    .frame_first  (frame_first),
     .frame_length (frame_length),
     .llr_scale    (llr_scale),
     .slot_word    (slot_word)
