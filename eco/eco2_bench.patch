diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -2,9 +2,10 @@
 =======================
 
 The reference model computes, bit for bit, the output beats that ``frc_sampler``
-sends for given fill beats, kernel beats and configuration events, and the
-sticky error flags that it raises. It works on transactions, not cycles. The
-fill is written into a bank memory of three pairs of 256-word banks with the
+sends for given fill beats, kernel beats and configuration events, the sticky
+error flags that it raises, and FRAME_DONE, which the beat that closes a frame
+sets. It works on transactions, not cycles. The fill is written into a bank
+memory of three pairs of 256-word banks with the
 same beat, bank and word mapping as the RTL, and every window is read back from
 it through the row-pair addresses, the column shift and the row rotation. A
 wrong mapping therefore shows as wrong pixels. TAPS can be 5 or 4.
diff -ruN a/model/frc_model.py b/model/frc_model.py
--- a/model/frc_model.py
+++ b/model/frc_model.py
@@ -23,6 +23,8 @@
 ERR_KERN_USER = 1 << 3
 ERR_FRAME_NUMBER = 1 << 4
 ERR_CONFIG = 1 << 5
+PENDING = 1 << 8
+FRAME_DONE = 1 << 9
 FLAG_NAMES = {
     ERR_FILL_COUNT: "ERR_FILL_COUNT",
     ERR_FILL_USER: "ERR_FILL_USER",
@@ -376,6 +378,7 @@
         self.pending = SIZE_RESET
         self.dirty = False
         self.status = 0
+        self.frame_done = False
         self.frame_count = 0
 
     def reset_core(self):
@@ -406,11 +409,19 @@
         self.pending = ((self.pending & ~mask) | (data & mask)) & SIZE_FIELDS
         self.dirty = True
 
+    # Write 1 to clear, the error flags with lane 0 and FRAME_DONE with lane 1
+    def write_status(self, data, strobe=0xF):
+        if strobe & 1:
+            self.status &= ~data & 0x3F
+        if strobe & 2 and data & FRAME_DONE:
+            self.frame_done = False
+
     def registers(self):
         return {
             "FRAME_SIZE": self.pending,
             "ACTIVE_SIZE": size_word(*self.active),
-            "STATUS": self.status | (int(self.dirty) << 8),
+            "STATUS": self.status | (PENDING if self.dirty else 0)
+                      | (FRAME_DONE if self.frame_done else 0),
             "FRAME_COUNT": self.frame_count,
         }
 
@@ -471,9 +482,12 @@
                                        kernel_index, fill_index))
         self.status |= required | optional
 
+    # The beat that closes a frame sets FRAME_DONE, a closing beat after an error included
     def _emit(self, beat):
         if beat is not None:
             self.outputs.append(beat)
+            if beat.user & 2:
+                self.frame_done = True
 
     def _close_frame(self):
         if self.issued:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,8 +33,8 @@
 from dataclasses import replace
 from pathlib import Path
 
-from model.frc_model import (CFG_RESET, CORE_RESET, CORE_RESET_IN_TRAFFIC, PIXEL_MAX,
-                             WRITE_FRAME_SIZE, Event, Geometry, Kernel, flag_text,
+from model.frc_model import (CFG_RESET, CORE_RESET, CORE_RESET_IN_TRAFFIC, PENDING,
+                             PIXEL_MAX, WRITE_FRAME_SIZE, Event, Geometry, Kernel, flag_text,
                              run_case, size_word)
 from model.stimulus import (IDENTITY, ZERO_TAPS, Random, fill_beats, hashed_image,
                             identity_kernel, kernel_beats, random_kernel, smooth_taps,
@@ -361,7 +361,7 @@
             len(result.errors), result.status_required, result.status_optional,
             result.frame_count_min, result.frame_count_max,
             result.registers["ACTIVE_SIZE"], result.registers["FRAME_SIZE"],
-            result.registers["STATUS"] >> 8], 8),
+            (result.registers["STATUS"] & PENDING) >> 8], 8),
     }
     for taps in (5, 4):
         files[f"out_taps{taps}.hex"] = hex_lines(
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,7 +6,7 @@
 from model import gen_cases
 from model.frc_model import (CFG_RESET, CORE_RESET, ERR_CONFIG, ERR_FILL_COUNT,
                              ERR_FILL_USER, ERR_FRAME_NUMBER, ERR_KERN_LAST, ERR_KERN_USER,
-                             WRITE_FRAME_SIZE, BankMemory, Event, Geometry, Kernel, Sampler,
+                             FRAME_DONE, WRITE_FRAME_SIZE, BankMemory, Event, Geometry, Kernel, Sampler,
                              blend_frames, clamp_offset, decode_kernel, encode_kernel,
                              fill_location, filter_window, flag_text, pack_rows, read_window,
                              round_pixel, run_case, sample_pixel, size_word, to_signed)
@@ -390,7 +390,7 @@
     expect([event.output_index for event in result.events],
            [0, 192, 192, 576, 960, 1344, 1536], "event output index")
     expect(result.registers, {"FRAME_SIZE": 0x0008_0060, "ACTIVE_SIZE": 0x0008_0060,
-                              "STATUS": ERR_CONFIG, "FRAME_COUNT": 4}, "registers")
+                              "STATUS": ERR_CONFIG | FRAME_DONE, "FRAME_COUNT": 4}, "registers")
 
     # check strobes and the cfg reset values
     sampler = Sampler()
@@ -417,8 +417,9 @@
             expect(flags_of(result), named(ERR_CONFIG), what)
             expect(len(result.outputs), 2 * 384, f"{what} beats")
             expect(result.registers, {"FRAME_SIZE": size_word(width, height),
-                                      "ACTIVE_SIZE": size_word(96, 16), "STATUS": ERR_CONFIG,
-                                      "FRAME_COUNT": 2}, f"{what} registers")
+                                      "ACTIVE_SIZE": size_word(96, 16),
+                                      "STATUS": ERR_CONFIG | FRAME_DONE, "FRAME_COUNT": 2},
+                   f"{what} registers")
         else:
             expect(result.registers["ACTIVE_SIZE"], size_word(width, height), what)
             expect(result.registers["STATUS"] & ERR_CONFIG, 0, f"{what} STATUS")
@@ -437,6 +438,53 @@
 
 
 @check
+def frame_done_flag():
+    (fill_0, kernels_0), (fill_1, kernels_1) = small_frames(2)
+
+    # set by the closing beat of a frame, kept by a core reset, cleared by a cfg reset
+    sampler = Sampler()
+    sampler.write_frame_size(size_word(96, 8))
+    sampler.push_fill(fill_0)
+    sampler.push_kernel(kernels_0[:-1])
+    sampler.run()
+    expect(sampler.registers()["STATUS"] & FRAME_DONE, 0, "before the last pixel")
+    sampler.push_kernel(kernels_0[-1:])
+    sampler.run()
+    expect(sampler.registers()["STATUS"] & FRAME_DONE, FRAME_DONE, "after the closing beat")
+    sampler.reset_core()
+    expect(sampler.registers()["STATUS"] & FRAME_DONE, FRAME_DONE, "after a core reset")
+    sampler.reset_cfg()
+    expect(sampler.registers()["STATUS"], 0, "after a cfg reset")
+
+    # write 1 to clear with lane 1, and the error flags with lane 0 alone
+    sampler = Sampler()
+    sampler.push_fill(fill_0[:396] + fill_0[397:])
+    sampler.push_kernel(kernels_0)
+    sampler.write_frame_size(size_word(96, 8))
+    sampler.run()
+    expect(sampler.registers()["STATUS"], ERR_FILL_COUNT | FRAME_DONE, "closing beat")
+    for data, strobe in ((FRAME_DONE, 0xD), (~FRAME_DONE & 0xFFFF_FFC0, 0xF)):
+        sampler.write_status(data, strobe)
+        expect(sampler.registers()["STATUS"], ERR_FILL_COUNT | FRAME_DONE,
+               f"write of {data:#x} with strobes {strobe:#x}")
+    sampler.write_status(FRAME_DONE, 0x2)
+    expect(sampler.registers()["STATUS"], ERR_FILL_COUNT, "FRAME_DONE cleared")
+    sampler.write_status(0x3F, 0x1)
+    expect(sampler.registers()["STATUS"], 0, "errors cleared")
+
+    # an error before any pixel sends no closing beat and leaves the flag as it was
+    for before in (False, True):
+        sampler = Sampler()
+        sampler.frame_done = before
+        sampler.push_fill(fill_0)
+        sampler.push_kernel([replace(kernels_0[0], last=True)])
+        sampler.write_frame_size(size_word(96, 8))
+        sampler.run()
+        expect(len(sampler.outputs), 0, "no closing beat")
+        expect(bool(sampler.registers()["STATUS"] & FRAME_DONE), before, "flag as it was")
+
+
+@check
 def committed_cases():
     failed = []
     for name, build in gen_cases.CASES.items():
diff -ruN a/tb/frc_sampler_tb.sv b/tb/frc_sampler_tb.sv
--- a/tb/frc_sampler_tb.sv
+++ b/tb/frc_sampler_tb.sv
@@ -226,6 +226,8 @@
   int out_burst_count = 0;
 
   // Coverage of the limits
+  // Each offset is recorded by the six bits that the beat carries. An index cast from a negative
+  // int keeps its sign and falls outside the array, which some simulators drop.
   bit offset_seen [64] = '{default: 0};
   bit weight_zero_seen = 0;
   bit weight_full_seen = 0;
@@ -300,11 +302,7 @@
           end
         end
       endcase
-      foreach (taps[t]) begin
-        word[40 * set + 8 * t +: 8] = 8'(taps[t]);
-        if (taps[t] == -128) tap_low_seen = 1;
-        if (taps[t] == 127) tap_high_seen = 1;
-      end
+      foreach (taps[t]) word[40 * set + 8 * t +: 8] = 8'(taps[t]);
     end
 
     // Offsets dxA, dyA, dxB, dyB
@@ -316,15 +314,39 @@
         default: offset = extreme_offset();
       endcase
       word[160 + 6 * field +: 6] = 6'(offset);
-      offset_seen[6'(offset)] = 1;
     end
 
     // Weight of frame A
     if (chosen == KERNEL_SMOOTH || chosen == KERNEL_RANDOM) weight = random_range(0, 255);
     else weight = extreme_weight();
     word[191:184] = 8'(weight);
-    if (weight == 0) weight_zero_seen = 1;
-    if (weight == 255) weight_full_seen = 1;
+    record_limits(word);
+    return word;
+  endfunction
+
+  function automatic void record_limits(logic [191:0] word);
+    for (int t = 0; t < 20; t++) begin
+      if (word[8 * t +: 8] == 8'h80) tap_low_seen = 1;
+      if (word[8 * t +: 8] == 8'h7F) tap_high_seen = 1;
+    end
+    for (int field = 0; field < 4; field++) offset_seen[word[160 + 6 * field +: 6]] = 1;
+    if (word[191:184] == 8'd0) weight_zero_seen = 1;
+    if (word[191:184] == 8'd255) weight_full_seen = 1;
+  endfunction
+
+  // Directed beats at the limits, sent ahead of the drawn ones so that no draw can miss them
+  int limit_offsets [6] = '{-32, -17, -16, 16, 17, 31};
+  int limit_beats_left = 0;
+
+  function automatic logic [191:0] limit_kernel();
+    logic [191:0] word = '0;
+    int index = 6 - limit_beats_left;
+    bit high = index % 2 == 1;
+    limit_beats_left--;
+    for (int t = 0; t < 20; t++) word[8 * t +: 8] = high ? 8'h7F : 8'h80;
+    for (int field = 0; field < 4; field++) word[160 + 6 * field +: 6] = 6'(limit_offsets[index]);
+    word[191:184] = high ? 8'd255 : 8'd0;
+    record_limits(word);
     return word;
   endfunction
 
@@ -408,7 +430,7 @@
     else if (kern_current != null && chance(kern_valid_percent)) begin
       int p = kern_current.sent;
       kern_tvalid = 1;
-      kern_tdata = make_kernel(kern_current.style);
+      kern_tdata = (limit_beats_left > 0) ? limit_kernel() : make_kernel(kern_current.style);
       kern_tlast = (p == kern_current.pixels - 1);
       kern_tuser = {kern_current.frame_tag, kern_current.first_tile && p == 0};
       if (p == kern_current.override_pixel) begin
@@ -426,6 +448,8 @@
     kern_tuser = 3'(random32());
   endfunction
 
+  bit out_hold_closing = 0;
+
   function automatic void drive_out_ready();
     if (out_ready_on > 0) begin
       out_burst_count = (out_burst_count + 1) % (out_ready_on + out_ready_off);
@@ -434,6 +458,7 @@
     else begin
       out_tready = chance(out_ready_percent);
     end
+    if (out_hold_closing && out_tvalid && out_tuser[1]) out_tready = 0;
   endfunction
 
   // Reset requests from the runs, applied by the driver
@@ -516,6 +541,71 @@
     if (cfg_clk) drive_axil();
   endfunction
 
+  // FRAME_DONE as the register holds it
+  // A frame end taken at edge E sets the flag at the first cfg_clk edge after E, also when a
+  // clear lands at that edge. The cfg reset clears it.
+  bit frame_done = 0;
+  bit frame_done_clear = 0;
+  longint frame_end_edges [$];
+  longint last_frame_end_edge = -1000;
+  int frame_ends_seen = 0;
+  int frame_done_reads = 0;
+  int frame_done_reads_set = 0;
+  int frame_done_reads_before_end = 0;
+
+  // Bring the flag to the cfg_clk edge before this sample's edge, whose value a read landing now
+  // returns. The cfg logic shows its reset at this sample when that edge reset it.
+  function automatic void update_frame_done(longint clock_edge, bit in_reset);
+    bit set = 0;
+    while (frame_end_edges.size() > 0 && frame_end_edges[0] < clock_edge - 2) begin
+      void'(frame_end_edges.pop_front());
+      set = 1;
+    end
+    if (in_reset) frame_done = 0;
+    else frame_done = set | (frame_done & !frame_done_clear);
+    frame_done_clear = 0;
+  endfunction
+
+  function automatic bit closing_beat_pending();
+    foreach (model.beats[i]) if (model.beats[i].user[1]) return 1;
+    return 0;
+  endfunction
+
+  function automatic void check_status_read(axil_item item);
+    frame_done_reads++;
+    if (item.frame_done) frame_done_reads_set++;
+    else if (closing_beat_pending()) frame_done_reads_before_end++;
+    if (item.rdata[FRAME_DONE_BIT] !== item.frame_done) begin
+      fail($sformatf("STATUS %h has FRAME_DONE %0d, expected %0d (last frame end at edge %0d)",
+                     item.rdata, item.rdata[FRAME_DONE_BIT], item.frame_done,
+                     last_frame_end_edge));
+    end
+    if ((item.rdata & ~STATUS_FIELDS) !== 0) begin
+      fail($sformatf("STATUS %h has bits set outside its fields", item.rdata));
+    end
+  endfunction
+
+  // Reads of STATUS that the bench adds by itself near frame ends
+  bit status_poll = 0;
+  bit frame_done_autoclear = 0;
+
+  function automatic void poll_status(longint clock_edge);
+    if (clock_edge - last_frame_end_edge > 24 && !closing_beat_pending()) return;
+    if (read_queue.size() == 0 && read_active.size() == 0) begin
+      axil_item item = new();
+      item.addr = ADDR_STATUS;
+      read_queue.push_back(item);
+    end
+    if (frame_done_autoclear && frame_done && write_queue.size() == 0 &&
+        write_active.size() == 0) begin
+      axil_item item = new();
+      item.addr = ADDR_STATUS;
+      item.data = 32'(1) << FRAME_DONE_BIT;
+      item.strb = 4'b0010;
+      write_queue.push_back(item);
+    end
+  endfunction
+
   // Monitors, at the falling edge, for the transfers of the next rising edge
 
   bit [3:0] core_port_low = '0;
@@ -533,6 +623,8 @@
   logic [31:0] r_held_data;
   int core_resets_seen = 0;
   int cfg_resets_seen = 0;
+  longint core_reset_end_edge = -1;
+  longint cfg_reset_end_edge = -1;
 
   // Streams that replace the sources when the next core reset acts
   bit switch_on_reset = 0;
@@ -581,6 +673,11 @@
     beats_taken++;
     last_activity_edge = clock_edge;
     if (out_tuser[0]) frames_begun++;
+    if (out_tuser[1]) begin
+      frame_end_edges.push_back(clock_edge);
+      last_frame_end_edge = clock_edge;
+      frame_ends_seen++;
+    end
     if (model.beats.size() == 0) begin
       fail($sformatf("unexpected output beat data %h last %0d user %b", out_tdata, out_tlast,
                      out_tuser));
@@ -693,6 +790,7 @@
       fail($sformatf("after the core reset: fill_tready %0d kern_tready %0d out_tvalid %0d",
                      fill_tready, kern_tready, out_tvalid));
     end
+    if (!in_reset && core_was_in_reset) core_reset_end_edge = clock_edge;
 
     if (in_reset && !core_was_in_reset) begin
       core_resets_seen++;
@@ -743,6 +841,7 @@
           model.errors = model.errors & ~item.data[5:0];
           model.maybe_errors = model.maybe_errors & ~item.data[5:0];
         end
+        if (item.strb[1] && item.data[FRAME_DONE_BIT]) frame_done_clear = 1;
       end
       ADDR_FRAME_COUNT: model.frame_count = 0;
       default: ;
@@ -778,6 +877,7 @@
       end
       return;
     end
+    update_frame_done(clock_edge, in_reset);
 
     // Every cfg cycle
     if (axil_bresp !== 2'b00) fail($sformatf("axil_bresp is %b", axil_bresp));
@@ -841,6 +941,7 @@
           fail($sformatf("read of %h returned %h, expected %h", item.addr, axil_rdata,
                          item.expected));
         end
+        if (item.addr == ADDR_STATUS) check_status_read(item);
       end
     end
 
@@ -866,6 +967,7 @@
     foreach (read_active[i]) begin
       if (read_active[i].addr_done && clock_edge == read_active[i].land_edge) begin
         read_active[i].exact = exact_register(read_active[i].addr, read_active[i].expected);
+        read_active[i].frame_done = frame_done;
       end
     end
     foreach (write_active[i]) begin
@@ -911,6 +1013,8 @@
                                           axil_bvalid || axil_rvalid)) begin
       fail($sformatf("after the cfg reset: %s", axil_handshakes()));
     end
+    if (!in_reset && cfg_was_in_reset) cfg_reset_end_edge = clock_edge;
+    if (!in_reset && status_poll) poll_status(clock_edge);
 
     // Reset of the cfg logic: registers return to reset values, transfers in flight are lost
     if (in_reset && !cfg_was_in_reset) begin
@@ -1164,6 +1268,7 @@
   task automatic expect_register(bit [7:0] addr, bit [31:0] expected, string what,
                                  bit [31:0] mask = 32'hFFFF_FFFF);
     bit [31:0] value;
+    if (addr == ADDR_STATUS) mask[FRAME_DONE_BIT] = 0;
     axil_read(addr, value);
     if ((value & mask) !== (expected & mask)) begin
       fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value,
@@ -1175,6 +1280,7 @@
   task automatic check_quiet_registers(string what, bit pending);
     bit [31:0] status;
     bit [31:0] care = ~{26'b0, model.maybe_errors};
+    care[FRAME_DONE_BIT] = 0;
     axil_read(ADDR_STATUS, status);
     if ((status & care) !== ((32'(pending) << PENDING_BIT | 32'(model.errors)) & care)) begin
       fail($sformatf("%s: STATUS %h (%s, pending %0d), expected %s, pending %0d", what, status,
@@ -1190,6 +1296,99 @@
     axil_write(ADDR_STATUS, 32'h3F);
   endtask
 
+  // FRAME_DONE read back, against the scenario and against the bench's own copy
+  task automatic expect_frame_done(bit expected, string what);
+    bit [31:0] value;
+    axil_read(ADDR_STATUS, value);
+    if (value[FRAME_DONE_BIT] !== expected || frame_done !== expected) begin
+      fail($sformatf("%s: FRAME_DONE reads %0d, the bench holds %0d, expected %0d", what,
+                     value[FRAME_DONE_BIT], frame_done, expected));
+    end
+  endtask
+
+  task automatic clear_frame_done();
+    axil_write(ADDR_STATUS, 32'(1) << FRAME_DONE_BIT, 4'b0010);
+  endtask
+
+  // A clear of FRAME_DONE that lands at the cfg_clk edge where a frame end sets it. The closing
+  // beat is held at the port and taken at the cfg_clk edge before the clear lands (ahead 2) or
+  // at the core_clk edge between (ahead 1). A write pushed at a sample with cfg_clk low lands 5
+  // edges later, and out_tready released at a sample takes the beat 2 edges later.
+  task automatic clear_meets_frame_end(int number, int width, int height, int ahead);
+    axil_item item = new();
+    longint start = cycle;
+    int measured;
+    string what = $sformatf("clear landing %0d core_clk cycles after a frame end", ahead);
+    out_hold_closing = 1;
+    send_frame(number, width, height);
+    while (!(out_tvalid && out_tuser[1])) begin
+      tick();
+      if (cycle - start > 20000) begin
+        fail($sformatf("%s: the closing beat never came", what));
+        finish_run();
+      end
+    end
+    tick(10);
+    clear_frame_done();
+    expect_frame_done(0, {what, ", before"});
+    item.addr = ADDR_STATUS;
+    item.data = 32'(1) << FRAME_DONE_BIT;
+    item.strb = 4'b0010;
+    while (cfg_clk) tick();
+    write_queue.push_back(item);
+    tick(3 - ahead);
+    out_hold_closing = 0;
+    wait_for_item(item, what);
+    measured = int'(item.land_edge - last_frame_end_edge);
+    if (measured != ahead) begin
+      fail($sformatf("%s: the clear landed %0d edges after the frame end", what, measured));
+    end
+    expect_frame_done(1, what);
+    wait_idle(what);
+  endtask
+
+  // A read of STATUS in the first cycle after a reset ends
+  // For the core reset, the read is pushed so that its address is taken at the first edge out
+  // of reset. For the cfg reset it waits at the port and is taken at that edge.
+  task automatic status_read_after_reset(bit cfg_side, int length, bit expected, string what);
+    axil_item item = new();
+    longint reset_end;
+    item.addr = ADDR_STATUS;
+    if (cfg_side) begin
+      cfg_reset_request = 1;
+      while (!cfg_port_low[3]) tick();
+      read_queue.push_back(item);
+      tick(length);
+      cfg_reset_request = 0;
+      wait_for_item(item, what);
+      reset_end = cfg_reset_end_edge;
+    end
+    else begin
+      core_reset_request = 1;
+      tick(length);
+      while (cfg_clk) tick();
+      core_reset_request = 0;
+      tick(2);
+      read_queue.push_back(item);
+      wait_for_item(item, what);
+      reset_end = core_reset_end_edge;
+    end
+    if (item.lost || item.addr_edge != reset_end) begin
+      fail($sformatf("%s: read taken at edge %0d, the reset ended at edge %0d", what,
+                     item.addr_edge, reset_end));
+    end
+    if (item.rdata[FRAME_DONE_BIT] !== expected) begin
+      fail($sformatf("%s: FRAME_DONE reads %0d, expected %0d", what, item.rdata[FRAME_DONE_BIT],
+                     expected));
+    end
+  endtask
+
+  function automatic void report_frame_done();
+    note($sformatf("FRAME_DONE: %0d frame ends, %0d reads of STATUS, %0d with it set, %0d clear %s",
+                   frame_ends_seen, frame_done_reads, frame_done_reads_set,
+                   frame_done_reads_before_end, "while a closing beat was on its way"));
+  endfunction
+
   function automatic bit sources_empty();
     return fill_jobs.size() == 0 && fill_current == null && kern_jobs.size() == 0 &&
            kern_current == null;
@@ -1318,9 +1517,18 @@
     cycle_limit = 60000;
     set_rates(100, 100, 100);
     configure(96, 24);
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+    status_poll = 1;
+    frame_done_autoclear = 1;
     send_frame(0, 96, 24);
     send_frame(1, 96, 24);
     wait_idle("workload frames");
+    status_poll = 0;
+    frame_done_autoclear = 0;
+    report_frame_done();
+    if (frame_ends_seen != 2 || frame_done_reads_set < 2 || frame_done_reads_before_end < 2) begin
+      fail("FRAME_DONE was not read on both sides of each frame end");
+    end
 
     // Tiles 1 to 4 hold 512 + 512 + 256 + 256 pixels
     start = beat_edge(1, 1);
@@ -1333,6 +1541,7 @@
                      cycles_per_pixel));
     end
     check_quiet_registers("after the workload", 0);
+    expect_frame_done(0, "FRAME_DONE after its last clear");
   endtask
 
   task automatic run_latency();
@@ -1400,6 +1609,7 @@
     fill_user_junk = 1;
     set_rates(100, 100, 100);
     configure(64, 24);
+    limit_beats_left = 6;
     send_frame(0, 64, 24, CONTENT_EXTREME, KERNEL_EXTREME);
     send_frame(1, 64, 24, CONTENT_HIGH, KERNEL_CLAMP);
     send_frame(2, 64, 24, CONTENT_LOW, KERNEL_EXTREME);
@@ -1462,6 +1672,7 @@
     axil_read(8'hFC, value);
     expect_register(ADDR_ACTIVE_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT), "ACTIVE_SIZE at reset");
     expect_register(ADDR_STATUS, 0, "STATUS at reset");
+    expect_frame_done(0, "FRAME_DONE at reset");
     expect_register(ADDR_FRAME_COUNT, 0, "FRAME_COUNT at reset");
 
     note("FRAME_SIZE read back, byte strobes, address and data in either order");
@@ -1532,6 +1743,21 @@
     send_frame(0, 96, 16);
     wait_idle("first frame");
     check_quiet_registers("after the first frame", 0);
+
+    note("FRAME_DONE clears on a write of bit 9 with lane 1 alone");
+    expect_frame_done(1, "FRAME_DONE after the first frame");
+    axil_write(ADDR_STATUS, 32'(1) << FRAME_DONE_BIT, 4'b1101);
+    expect_frame_done(1, "FRAME_DONE after a write of bit 9 with lane 1 off");
+    axil_write(ADDR_STATUS, ~(32'(1) << FRAME_DONE_BIT));
+    expect_frame_done(1, "FRAME_DONE after a write of 0 to bit 9");
+    axil_write(ADDR_ID, 32'(1) << FRAME_DONE_BIT);
+    axil_write(ADDR_ACTIVE_SIZE, 32'(1) << FRAME_DONE_BIT);
+    axil_write(ADDR_FRAME_COUNT, 32'(1) << FRAME_DONE_BIT);
+    axil_write(8'h14, 32'(1) << FRAME_DONE_BIT);
+    expect_frame_done(1, "FRAME_DONE after writes of bit 9 to other addresses");
+    clear_frame_done();
+    expect_frame_done(0, "FRAME_DONE after its clear");
+    expect_register(ADDR_ID, ID_VALUE, "ID after the writes");
     axil_write(ADDR_ACTIVE_SIZE, 32'h0);
     expect_register(ADDR_ACTIVE_SIZE, size_word(96, 16), "ACTIVE_SIZE after a write to it");
 
@@ -1765,11 +1991,9 @@
     wait_frames_begun(2, "second frame");
     tick(200);
     expect_register(ADDR_ACTIVE_SIZE, size_word(64, 24), "ACTIVE_SIZE before the reset");
-    note("core_rst_n low for 12 cycles");
-    core_reset_request = 1;
-    tick(12);
-    core_reset_request = 0;
-    tick(4);
+    expect_frame_done(1, "FRAME_DONE before the core reset");
+    note("core_rst_n low for 12 cycles, STATUS read in the first cycle after");
+    status_read_after_reset(0, 12, 1, "STATUS read as the core reset ends");
     note("core_rst_n released, registers keep their values");
     expect_register(ADDR_ACTIVE_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT),
                     "ACTIVE_SIZE after the core reset");
@@ -1822,8 +2046,56 @@
       wait_idle("frame after the single-edge core reset", 40000);
       check_quiet_registers("after the single-edge core reset", 0);
     end
-    if (core_resets_seen != 5) begin
-      fail($sformatf("%0d core resets acted, expected 5", core_resets_seen));
+
+    // Core resets asserted from three cycles before to two cycles after out_tready rises for
+    // the last beat, in both cfg_clk phases. A beat that the port takes sets FRAME_DONE.
+    note("core resets asserted around the cycle in which the port takes the last beat");
+    axil_write(ADDR_FRAME_SIZE, size_word(96, 8));
+    begin
+      int taken = 0;
+      for (int trial = 0; trial < 12; trial++) begin
+        int lead = trial / 2 - 3;
+        int ends_before;
+        longint start = cycle;
+        string what = $sformatf("core reset %0d cycles after the last beat's release, phase %0d",
+                                lead, trial % 2);
+        out_hold_closing = 1;
+        send_frame(14 + trial, 96, 8);
+        while (!(out_tvalid && out_tuser[1])) begin
+          tick();
+          if (cycle - start > 20000) begin
+            fail($sformatf("%s: the closing beat never came", what));
+            finish_run();
+          end
+        end
+        tick(10);
+        clear_frame_done();
+        expect_frame_done(0, {what, ": FRAME_DONE with the last beat held"});
+        while (cfg_clk != 1'(trial % 2)) tick();
+        ends_before = frame_ends_seen;
+        if (lead < 0) begin
+          core_reset_request = 1;
+          tick(-lead);
+          out_hold_closing = 0;
+        end
+        else begin
+          out_hold_closing = 0;
+          tick(lead);
+          core_reset_request = 1;
+        end
+        tick(8);
+        core_reset_request = 0;
+        wait_idle(what);
+        taken += frame_ends_seen - ends_before;
+        note($sformatf("%s: last beat %s", what, (frame_ends_seen != ends_before) ? "taken" : "dropped"));
+        expect_frame_done(frame_ends_seen != ends_before, what);
+      end
+      note($sformatf("%0d of 12 last beats taken ahead of the core reset", taken));
+      if (taken < 6) fail("fewer than 6 last beats were taken ahead of the core reset");
+    end
+    report_frame_done();
+    if (core_resets_seen != 17) begin
+      fail($sformatf("%0d core resets acted, expected 17", core_resets_seen));
     end
   endtask
 
@@ -1838,6 +2110,7 @@
     tick(50);
     configure(32, 16);
     expect_register(ADDR_STATUS, 32'h100, "PENDING after a write in the frame");
+    expect_frame_done(1, "FRAME_DONE before the cfg reset");
 
     // Keep the master busy across the reset so that a transfer is offered in every cycle
     note("cfg_rst_n low for 10 cfg cycles with transfers offered throughout");
@@ -1860,6 +2133,7 @@
     expect_register(ADDR_FRAME_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT),
                     "FRAME_SIZE after the cfg reset");
     expect_register(ADDR_STATUS, 0, "STATUS after the cfg reset");
+    expect_frame_done(0, "FRAME_DONE after the cfg reset");
     expect_register(ADDR_FRAME_COUNT, 0, "FRAME_COUNT after the cfg reset");
     expect_register(ADDR_ACTIVE_SIZE, size_word(64, 24), "ACTIVE_SIZE after the cfg reset");
     if (cfg_resets_seen != 1) fail("the cfg reset did not act");
@@ -1896,6 +2170,22 @@
     send_frame(7, 96, 24);
     wait_idle("frame at the new size");
     check_quiet_registers("after the new size", 0);
+
+    note("cfg reset in a frame with FRAME_DONE set, STATUS read in the first cycle after");
+    begin
+      int ends_before = frame_ends_seen;
+      send_frame(8, 96, 24);
+      send_frame(9, 96, 24);
+      while (frame_ends_seen == ends_before) tick();
+      tick(300);
+    end
+    expect_frame_done(1, "FRAME_DONE in the frame after a finished one");
+    status_read_after_reset(1, 20, 0, "STATUS read as the cfg reset ends");
+    wait_idle("frame across the cfg reset");
+    check_quiet_registers("after the frame across the cfg reset", 0);
+    expect_frame_done(1, "FRAME_DONE after the frame across the cfg reset");
+    if (cfg_resets_seen != 3) fail("the cfg reset in a frame did not act");
+    report_frame_done();
   endtask
 
   // One framing error case: a bad frame and a good one behind it
@@ -1926,6 +2216,8 @@
     cycle_limit = 300000;
     set_rates(100, 100, 100);
     configure(width, height);
+    status_poll = 1;
+    frame_done_autoclear = 1;
     send_frame(number++, width, height);
     wait_idle("first frame");
 
@@ -2287,6 +2579,16 @@
       expect_case($sformatf("streams one frame apart after a core reset (%s ahead)", ahead),
                   6'b010000, 0, terminators_before);
     end
+
+    // Clears that meet a frame end, in both core_clk cycles of the cfg_clk cycle
+    status_poll = 0;
+    frame_done_autoclear = 0;
+    clear_meets_frame_end(number++, width, height, 2);
+    clear_meets_frame_end(number++, width, height, 1);
+    report_frame_done();
+    if (frame_done_reads_set == 0 || frame_done_reads_before_end == 0) begin
+      fail("FRAME_DONE was not read on both sides of the frame ends");
+    end
   endtask
 
   // Wait until the fill source offers a beat that the block has not taken for a while
diff -ruN a/tb/frc_tb_pkg.sv b/tb/frc_tb_pkg.sv
--- a/tb/frc_tb_pkg.sv
+++ b/tb/frc_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam bit [7:0] ADDR_ACTIVE_SIZE = 8'h08;
   localparam bit [7:0] ADDR_STATUS = 8'h0C;
   localparam bit [7:0] ADDR_FRAME_COUNT = 8'h10;
-  localparam bit [31:0] ID_VALUE = 32'h4652_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4652_4302;
   localparam bit [31:0] SIZE_MASK = 32'h0FF8_0FE0;
   localparam int RESET_WIDTH = 3840;
   localparam int RESET_HEIGHT = 2160;
@@ -27,6 +27,8 @@
   localparam int ERR_FRAME_NUMBER = 4;
   localparam int ERR_CONFIG = 5;
   localparam int PENDING_BIT = 8;
+  localparam int FRAME_DONE_BIT = 9;
+  localparam bit [31:0] STATUS_FIELDS = 32'h0000_033F;
 
   // Picture contents
   localparam int CONTENT_RANDOM = 0;
@@ -203,6 +205,7 @@
     bit [31:0] rdata = 0;
     bit exact = 0;
     bit [31:0] expected = 0;
+    bit frame_done = 0;
   endclass
 
   // Arithmetic
