--- a/design.json	2026-12-21 19:44:57.000000000 +0000
+++ b/design.json	2026-12-21 19:58:56.990613265 +0000
@@ -67,7 +67,8 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=framing",
-      "+test=cases"
+      "+test=cases",
+      "+test=realign"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/frc_sampler_tb.sv	2026-12-21 19:44:57.000000000 +0000
+++ b/tb/frc_sampler_tb.sv	2026-12-21 20:00:43.487828195 +0000
@@ -236,6 +236,8 @@
   longint kern_accepted = 0;
   longint beats_taken = 0;
   longint last_activity_edge = 0;
+  longint last_fill_edge = 0;
+  int mispaired_frame = -1;
   longint first_beat_edge [int];
   int frames_begun = 0;
   int terminators_seen = 0;
@@ -538,8 +540,10 @@
   kernel_job switch_kernels [$];
 
   function automatic void take_fill(longint clock_edge);
-    model.add_fill(fill_tdata, fill_tlast, fill_tuser, fill_beat_plan);
+    model.add_fill(fill_tdata, fill_tlast, fill_tuser, fill_beat_plan,
+                   replay_mode ? -1 : fill_current.source_frame);
     last_activity_edge = clock_edge;
+    last_fill_edge = clock_edge;
     fill_presenting = 0;
     if (replay_mode) begin
       replay_fill_index++;
@@ -553,7 +557,8 @@
   endfunction
 
   function automatic void take_kernel(longint clock_edge);
-    model.add_kernel(kern_tdata, kern_tlast, kern_tuser, clock_edge);
+    model.add_kernel(kern_tdata, kern_tlast, kern_tuser, clock_edge,
+                     replay_mode ? -1 : kern_current.source_frame);
     kern_accepted++;
     last_activity_edge = clock_edge;
     kern_presenting = 0;
@@ -595,6 +600,15 @@
     end
     beat = model.beats.pop_front();
     if (beat.terminator) terminators_seen++;
+
+    // Report a wrong pairing once for each frame of pixels
+    if (beat.mispaired && beat.pixel_frame != mispaired_frame) begin
+      string place = $sformatf("output beat of frame start %0d tile %0d pixel %0d",
+                               beat.frame_serial, beat.tile, beat.first_pixel);
+      mispaired_frame = beat.pixel_frame;
+      fail($sformatf("%s: kernel beats of frame %0d paired with the pixels of frame %0d", place,
+                     beat.kernel_frame, beat.pixel_frame));
+    end
     if (out_tdata !== beat.data || out_tlast !== beat.last || out_tuser !== beat.user) begin
       string pixels = "";
       string seen = $sformatf("data %h last %0d user %b", out_tdata, out_tlast, out_tuser);
@@ -1233,6 +1247,7 @@
       fill.beats = short_tile ? SHORT_FILL : FULL_FILL;
       fill.start = (t == 0);
       fill.frame_tag = 2'(plan.number);
+      fill.source_frame = plan.number;
       fill.content = content;
       fill.seed = 1000 * run_seed + plan.number;
       fill.plan = (t == 0) ? plan : null;
@@ -1240,6 +1255,7 @@
       kernels.pixels = short_tile ? 256 : 512;
       kernels.first_tile = (t == 0);
       kernels.frame_tag = 2'(plan.number);
+      kernels.source_frame = plan.number;
       kernels.style = style;
       frame_kernels.push_back(kernels);
     end
@@ -2191,6 +2207,109 @@
     end
   endtask
 
+  // Wait until the fill source offers a beat that the block has not taken for a while
+  task automatic wait_fill_stalled(string what, int quiet = 60, int limit = 20000);
+    longint start = cycle;
+    while (!(fill_current != null && cycle + 1 - last_fill_edge > quiet)) begin
+      tick();
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: the fill never stalled", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Frames of few tiles under core resets that leave the fill stream ahead
+  // The NPU holds back the next frame while the frame cache runs ahead until both tile buffers
+  // and the skid buffer are full. The first reset comes there. The second comes while the block
+  // discards the held frame's kernel beats, with the next tiles resident and the skid full again.
+  task automatic realign_case(int width, int height, int resets, ref int number);
+    int tiles = (width / TILE_WIDTH) * ((height + 15) / 16);
+    int held = number + 1;
+    string what = $sformatf("%0dx%0d frames (tiles %0d, core resets %0d)", width, height, tiles,
+                            resets);
+    kernel_job held_kernels;
+    longint start;
+    int frames_before;
+
+    note($sformatf("%s: frame %0d aligned first", what, number));
+    configure(width, height);
+    send_frame(number++, width, height);
+    wait_idle($sformatf("%s, aligned frame", what));
+    clear_status();
+    check_quiet_registers($sformatf("%s, before the resets", what), 0);
+
+    // Hold the NPU at the next frame and let the fill run ahead
+    frames_before = frames_begun;
+    for (int f = 0; f < 6; f++) begin
+      frame_plan plan = new(number++, width, height);
+      build_frame(plan);
+      if (f == 0) begin
+        held_kernels = frame_kernels[0];
+        held_kernels.hold = 1;
+      end
+      push_frame();
+    end
+    wait_fill_stalled(what);
+    note($sformatf("%s: fill stalled while the NPU holds frame %0d, core reset", what, held));
+    pulse_core_reset(8);
+    held_kernels.hold = 0;
+
+    // Reset again while the block discards the held frame's kernel beats
+    if (resets > 1) begin
+      start = cycle;
+      while (!model.errors[ERR_FRAME_NUMBER]) begin
+        tick();
+        if (cycle - start > 20000) begin
+          fail($sformatf("%s: no frame number mismatch after the first reset", what));
+          finish_run();
+        end
+      end
+      wait_fill_stalled(what);
+      if (kern_current == null || kern_current.source_frame != held) begin
+        fail($sformatf("%s: the NPU had left frame %0d before the second reset", what, held));
+      end
+      note($sformatf("%s: fill stalled again while kernel beats of frame %0d are discarded, %s",
+                     what, held, "core reset"));
+      pulse_core_reset(8);
+    end
+
+    // Let both sources drain, or flush them with a reset
+    start = cycle;
+    while (!(sources_empty() && model.beats.size() == 0 && cycle + 1 - last_activity_edge > 400))
+    begin
+      tick();
+      if (cycle - start > 20000) break;
+    end
+    if (!sources_empty() || model.beats.size() > 0) begin
+      fail($sformatf("%s: the sources did not drain, %0d kernel beats in the bench's model", what,
+                     model.kernels.size()));
+      switch_fill.delete();
+      switch_kernels.delete();
+      switch_on_reset = 1;
+      pulse_core_reset(8);
+      tick(400);
+    end
+    else begin
+      check_quiet_registers($sformatf("%s, after the resets", what), 0);
+    end
+    note($sformatf("%s: %0d frames of 6 started at the output after the held one", what,
+                   frames_begun - frames_before));
+    clear_status();
+  endtask
+
+  task automatic run_realign();
+    int number = 0;
+    note("realignment by frame numbers after core resets with the fill stream ahead");
+    cycle_limit = 400000;
+    set_rates(100, 100, 100);
+    realign_case(32, 8, 1, number);
+    realign_case(32, 16, 1, number);
+    realign_case(64, 8, 1, number);
+    realign_case(64, 8, 2, number);
+    realign_case(96, 8, 2, number);
+  endtask
+
   // Main
   initial begin : main
     int seed_value = 1;
@@ -2215,6 +2334,7 @@
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
       "framing": run_framing();
+      "realign": run_realign();
       "cases": run_cases();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/frc_tb_pkg.sv	2026-12-21 19:44:57.000000000 +0000
+++ b/tb/frc_tb_pkg.sv	2026-12-21 19:57:52.225167350 +0000
@@ -118,6 +118,7 @@
     int count = 0;
     bit start = 0;
     bit [1:0] frame = 0;
+    int source_frame = -1;
     frame_plan plan;
   endclass
 
@@ -125,6 +126,7 @@
     logic [191:0] data = '0;
     bit last = 0;
     bit [2:0] user = 0;
+    int source_frame = -1;
     longint accept_edge = 0;
   endclass
 
@@ -137,6 +139,9 @@
     int first_pixel = 0;
     int pixels = 0;
     bit terminator = 0;
+    bit mispaired = 0;
+    int kernel_frame = -1;
+    int pixel_frame = -1;
     longint accept_edge [4] = '{default: 0};
   endclass
 
@@ -148,6 +153,7 @@
     int beats = 0;
     bit start = 0;
     bit [1:0] frame_tag = 0;
+    int source_frame = -1;
     int content = 0;
     int seed = 0;
     frame_plan plan;
@@ -160,6 +166,7 @@
     int pixels = 0;
     bit first_tile = 0;
     bit [1:0] frame_tag = 0;
+    int source_frame = -1;
     int style = 0;
     int override_pixel = -1;
     bit override_user_enable = 0;
@@ -340,11 +347,13 @@
       notes.push_back($sformatf("may see %s: %s", error_names(6'(1 << index)), reason));
     endfunction
 
-    function void add_fill(logic [255:0] data, bit last, bit [2:0] user, frame_plan job_plan);
+    function void add_fill(logic [255:0] data, bit last, bit [2:0] user, frame_plan job_plan,
+                          int source_frame = -1);
       if (filling == null) begin
         filling = new();
         filling.start = user[0];
         filling.frame = user[2:1];
+        filling.source_frame = source_frame;
         filling.plan = job_plan;
         filling.count = 0;
       end
@@ -356,11 +365,13 @@
       end
     endfunction
 
-    function void add_kernel(logic [191:0] data, bit last, bit [2:0] user, longint clock_edge);
+    function void add_kernel(logic [191:0] data, bit last, bit [2:0] user, longint clock_edge,
+                            int source_frame = -1);
       kernel_record record = new();
       record.data = data;
       record.last = last;
       record.user = user;
+      record.source_frame = source_frame;
       record.accept_edge = clock_edge;
       kernels.push_back(record);
     endfunction
@@ -624,6 +635,11 @@
         partial.first_pixel = 32 * y + x;
       end
       slot = partial.pixels;
+      if (kernel.source_frame != current.source_frame && !partial.mispaired) begin
+        partial.mispaired = 1;
+        partial.kernel_frame = kernel.source_frame;
+        partial.pixel_frame = current.source_frame;
+      end
       partial.data[10 * slot +: 10] = 10'(clamp_pixel(value));
       partial.accept_edge[slot] = kernel.accept_edge;
       partial.pixels++;
