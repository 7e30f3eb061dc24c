// Sampler top-level testbench

`timescale 1ns / 1ps

module frc_sampler_tb;
  import frc_tb_pkg::*;

  // Ports
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  logic fill_tvalid = 0;
  wire fill_tready;
  logic [255:0] fill_tdata = '0;
  logic fill_tlast = 0;
  logic [2:0] fill_tuser = '0;

  logic kern_tvalid = 0;
  wire kern_tready;
  logic [191:0] kern_tdata = '0;
  logic kern_tlast = 0;
  logic [2:0] kern_tuser = '0;

  wire out_tvalid;
  logic out_tready = 0;
  wire [39:0] out_tdata;
  wire out_tlast;
  wire [1:0] out_tuser;

  logic axil_awvalid = 0;
  wire axil_awready;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 0;
  wire axil_arready;
  logic [7:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  frc_sampler dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready),
    .fill_tdata   (fill_tdata),
    .fill_tlast   (fill_tlast),
    .fill_tuser   (fill_tuser),
    .kern_tvalid  (kern_tvalid),
    .kern_tready  (kern_tready),
    .kern_tdata   (kern_tdata),
    .kern_tlast   (kern_tlast),
    .kern_tuser   (kern_tuser),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name = "workload";
  real period_ns = 0.941;
  longint cycle = 0;
  longint cycle_limit = 400000;
  int error_count = 0;
  string first_error = "";
  bit finished = 0;
  bit verbose = 0;
  event sampled;

  sampler_model model = new();

  function automatic real clock_period();
    real value = 0.941;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // Clocks: cfg_clk rises on every second core_clk rising edge
  initial begin : clocks
    real half;
    longint edges;
    period_ns = clock_period();
    half = period_ns / 2.0;
    edges = 0;
    forever begin
      edges++;
      #(edges * half - $realtime);
      if (edges % 2 == 1) begin
        core_clk = 1;
        cfg_clk = !cfg_clk;
      end
      else begin
        core_clk = 0;
      end
    end
  end

  // Reporting

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    while (model.issues.size() > 0) begin
      string issue = model.issues.pop_front();
      error_count++;
      if (first_error == "") first_error = issue;
      $display("ERROR [%0d] model: %s", cycle, issue);
    end
    if (error_count == 0) begin
      $display("[%0d] %s: %0d pixels checked, %0d output beats", cycle, test_name,
               model.pixels_issued, beats_taken);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    end
    $finish;
  endtask

  function automatic void fail(string text);
    error_count++;
    if (first_error == "") first_error = $sformatf("[%0d] %s", cycle, text);
    $display("ERROR [%0d] %s", cycle, text);
  endfunction

  // Random numbers, independent of the simulator's own generator
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Stimulus settings
  int fill_valid_percent = 100;
  int kern_valid_percent = 100;
  int kern_gap_cycles = 0;
  int fill_gap_cycles = 0;
  int kern_slip_at [$];
  int out_ready_percent = 100;
  int out_ready_on = 0;
  int out_ready_off = 0;
  bit fill_user_junk = 0;
  int run_seed = 1;

  // Committed cases of the reference model, replayed beat by beat
  logic [259:0] case_fill [16384];
  logic [195:0] case_kern [16384];
  logic [43:0] case_out [4096];
  logic [191:0] case_events [64];
  logic [31:0] case_counts [16];
  bit replay_mode = 0;
  bit replay_checking = 0;
  int replay_fill_index = 0;
  int replay_fill_limit = 0;
  int replay_kern_index = 0;
  int replay_kern_limit = 0;
  int case_out_index = 0;
  int case_out_count = 0;
  bit jump_on_reset = 0;
  int jump_fill_index = 0;
  int jump_kern_index = 0;
  int jump_out_index = 0;

  // Stream sources
  fill_job fill_jobs [$];
  fill_job fill_current;
  bit fill_presenting = 0;
  frame_plan fill_beat_plan;
  kernel_job kern_jobs [$];
  kernel_job kern_current;
  bit kern_presenting = 0;
  int kern_gap_left = 0;
  int fill_gap_left = 0;
  int out_burst_count = 0;

  // Coverage of the limits
  // Each offset is recorded by the six bits that the beat carries. An index cast from a negative
  // int keeps its sign and falls outside the array, which some simulators drop.
  bit offset_seen [64] = '{default: 0};
  bit weight_zero_seen = 0;
  bit weight_full_seen = 0;
  bit tap_low_seen = 0;
  bit tap_high_seen = 0;

  // Activity
  longint kern_accepted = 0;
  longint beats_taken = 0;
  longint last_activity_edge = 0;
  longint last_fill_edge = 0;
  int mispaired_frame = -1;
  longint first_beat_edge [int];
  int frames_begun = 0;
  int terminators_seen = 0;
  int latency_max = 0;
  int latency_first_max = 0;

  // Frames at the output and the sources' next frame starts at each core reset
  output_frame output_frames [$];
  output_frame open_frame;
  bit frame_notes = 0;
  int reset_count_base = 0;
  int resume_fill [$];
  int resume_kernel [$];

  // Kernel beat for one pixel
  function automatic void smooth_taps(output int taps [5]);
    taps[0] = random_range(-12, 20);
    taps[1] = random_range(-8, 40);
    taps[3] = random_range(-8, 40);
    taps[4] = random_range(-12, 20);
    taps[2] = 64 - taps[0] - taps[1] - taps[3] - taps[4];
    if (taps[2] < -128) taps[2] = -128;
    if (taps[2] > 127) taps[2] = 127;
  endfunction

  function automatic int extreme_offset();
    int choices [12] = '{-32, -31, -17, -16, -15, -1, 0, 1, 15, 16, 17, 31};
    return choices[random_range(0, 11)];
  endfunction

  function automatic int extreme_weight();
    int choices [6] = '{0, 1, 127, 128, 254, 255};
    return choices[random_range(0, 5)];
  endfunction

  function automatic logic [191:0] make_kernel(int style);
    logic [191:0] word = '0;
    int chosen = style;
    int weight;

    if (style == KERNEL_MIXED) begin
      int pick = random_range(0, 99);
      chosen = (pick < 70) ? KERNEL_SMOOTH : (pick < 90) ? KERNEL_RANDOM : KERNEL_EXTREME;
    end

    // Tap sets vA, hA, vB, hB
    for (int set = 0; set < 4; set++) begin
      int taps [5];
      case (chosen)
        KERNEL_SMOOTH: smooth_taps(taps);
        KERNEL_RANDOM: foreach (taps[t]) taps[t] = random_range(-128, 127);
        KERNEL_CLAMP: begin
          int value = chance(50) ? 127 : -128;
          foreach (taps[t]) taps[t] = value;
        end
        default: begin
          int pattern = random_range(0, 5);
          int values [5] = '{-128, 127, 0, 64, -1};
          foreach (taps[t]) begin
            case (pattern)
              0: taps[t] = 127;
              1: taps[t] = -128;
              2: taps[t] = (t == 2) ? 127 : 0;
              3: taps[t] = (t == 2) ? -128 : 0;
              4: taps[t] = (t % 2 == 0) ? 127 : -128;
              default: taps[t] = values[random_range(0, 4)];
            endcase
          end
        end
      endcase
      foreach (taps[t]) word[40 * set + 8 * t +: 8] = 8'(taps[t]);
    end

    // Offsets dxA, dyA, dxB, dyB
    for (int field = 0; field < 4; field++) begin
      int offset;
      case (chosen)
        KERNEL_SMOOTH: offset = chance(85) ? random_range(-16, 16) : random_range(-32, 31);
        KERNEL_RANDOM: offset = random_range(-32, 31);
        default: offset = extreme_offset();
      endcase
      word[160 + 6 * field +: 6] = 6'(offset);
    end

    // Weight of frame A
    if (chosen == KERNEL_SMOOTH || chosen == KERNEL_RANDOM) weight = random_range(0, 255);
    else weight = extreme_weight();
    word[191:184] = 8'(weight);
    record_limits(word);
    return word;
  endfunction

  function automatic void record_limits(logic [191:0] word);
    for (int t = 0; t < 20; t++) begin
      if (word[8 * t +: 8] == 8'h80) tap_low_seen = 1;
      if (word[8 * t +: 8] == 8'h7F) tap_high_seen = 1;
    end
    for (int field = 0; field < 4; field++) offset_seen[word[160 + 6 * field +: 6]] = 1;
    if (word[191:184] == 8'd0) weight_zero_seen = 1;
    if (word[191:184] == 8'd255) weight_full_seen = 1;
  endfunction

  // Directed beats at the limits, sent ahead of the drawn ones so that no draw can miss them
  int limit_offsets [6] = '{-32, -17, -16, 16, 17, 31};
  int limit_beats_left = 0;

  function automatic logic [191:0] limit_kernel();
    logic [191:0] word = '0;
    int index = 6 - limit_beats_left;
    bit high = index % 2 == 1;
    limit_beats_left--;
    for (int t = 0; t < 20; t++) word[8 * t +: 8] = high ? 8'h7F : 8'h80;
    for (int field = 0; field < 4; field++) word[160 + 6 * field +: 6] = 6'(limit_offsets[index]);
    word[191:184] = high ? 8'd255 : 8'd0;
    record_limits(word);
    return word;
  endfunction

  // Fill beat k of a tile
  function automatic logic [255:0] fill_data(fill_job job, int k);
    logic [255:0] word;
    int plane = k % 2;
    int block = (k / 2) % 9;
    int pair = k / 18;
    int top = job.origin_y - 18 + 2 * pair;
    int left = job.origin_x - 24 + 8 * block;
    for (int row = 0; row < 2; row++) begin
      for (int j = 0; j < 12; j++) begin
        word[120 * row + 10 * j +: 10] = 10'(picture_pixel(job.content, job.seed + plane, 0,
                                                           top + row, left + j, job.width,
                                                           job.height));
      end
    end
    word[255:240] = 16'(random32());
    return word;
  endfunction

  // Drivers, 1/4 period after the rising edge

  function automatic void drive_fill();
    if (fill_presenting) return;
    if (replay_mode) begin
      if (replay_fill_index < replay_fill_limit && chance(fill_valid_percent)) begin
        {fill_tuser, fill_tlast, fill_tdata} = case_fill[replay_fill_index];
        fill_tvalid = 1;
        fill_beat_plan = null;
        fill_presenting = 1;
      end
      else begin
        fill_tvalid = 0;
      end
      return;
    end
    if (fill_current == null && fill_jobs.size() > 0) begin
      if (!fill_jobs[0].hold) fill_current = fill_jobs.pop_front();
    end
    if (fill_gap_left > 0) begin
      fill_gap_left--;
      fill_tvalid = 0;
    end
    else if (fill_current != null && chance(fill_valid_percent)) begin
      int k = fill_current.sent;
      fill_tvalid = 1;
      fill_tdata = fill_data(fill_current, k);
      fill_tlast = (k == fill_current.beats - 1);
      if (k == 0) fill_tuser = {fill_current.frame_tag, fill_current.start};
      else fill_tuser = fill_user_junk ? 3'(random32()) : 3'b000;
      fill_beat_plan = (k == 0) ? fill_current.plan : null;
      fill_presenting = 1;
      return;
    end
    else begin
      fill_tvalid = 0;
    end
    fill_tdata = {random32(), random32(), random32(), random32(), random32(), random32(),
                  random32(), random32()};
    fill_tlast = random32() % 2 == 1;
    fill_tuser = 3'(random32());
  endfunction

  function automatic void drive_kernel();
    if (kern_presenting) return;
    if (replay_mode) begin
      if (replay_kern_index < replay_kern_limit && chance(kern_valid_percent)) begin
        {kern_tuser, kern_tlast, kern_tdata} = case_kern[replay_kern_index];
        kern_tvalid = 1;
        kern_presenting = 1;
      end
      else begin
        kern_tvalid = 0;
      end
      return;
    end
    if (kern_current == null && kern_jobs.size() > 0) begin
      if (!kern_jobs[0].hold) kern_current = kern_jobs.pop_front();
    end
    if (kern_gap_left > 0) begin
      kern_gap_left--;
      kern_tvalid = 0;
    end
    else if (kern_current != null && chance(kern_valid_percent)) begin
      int p = kern_current.sent;
      kern_tvalid = 1;
      kern_tdata = (limit_beats_left > 0) ? limit_kernel() : make_kernel(kern_current.style);
      kern_tlast = (p == kern_current.pixels - 1);
      kern_tuser = {kern_current.frame_tag, kern_current.first_tile && p == 0};
      if (p == kern_current.override_pixel) begin
        if (kern_current.override_user_enable) kern_tuser = kern_current.override_user;
        if (kern_current.override_last_enable) kern_tlast = kern_current.override_last;
      end
      kern_presenting = 1;
      return;
    end
    else begin
      kern_tvalid = 0;
    end
    kern_tdata = {random32(), random32(), random32(), random32(), random32(), random32()};
    kern_tlast = random32() % 2 == 1;
    kern_tuser = 3'(random32());
  endfunction

  bit out_hold_closing = 0;

  function automatic void drive_out_ready();
    if (out_ready_on > 0) begin
      out_burst_count = (out_burst_count + 1) % (out_ready_on + out_ready_off);
      out_tready = out_burst_count < out_ready_on;
    end
    else begin
      out_tready = chance(out_ready_percent);
    end
    if (out_hold_closing && out_tvalid && out_tuser[1]) out_tready = 0;
  endfunction

  // Reset requests from the runs, applied by the driver
  bit core_reset_request = 1;
  bit cfg_reset_request = 1;

  // AXI4-Lite master
  axil_item write_queue [$];
  axil_item write_active [$];
  axil_item read_queue [$];
  axil_item read_active [$];
  int axil_ready_percent = 100;
  bit [31:0] shadow_frame_size = size_word(RESET_WIDTH, RESET_HEIGHT);

  function automatic void drive_axil();
    axil_item write_item = null;
    axil_item read_item = null;

    // Admit the next write once the previous one is past its handshakes
    if (write_queue.size() > 0 && write_active.size() < 2) begin
      bit presenting = 0;
      foreach (write_active[i]) if (!(write_active[i].addr_done && write_active[i].data_done))
        presenting = 1;
      if (!presenting) write_active.push_back(write_queue.pop_front());
    end
    foreach (write_active[i]) begin
      if (write_item == null && !(write_active[i].addr_done && write_active[i].data_done))
        write_item = write_active[i];
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_awaddr = 8'(random32());
    axil_wdata = random32();
    axil_wstrb = 4'(random32());
    if (write_item != null) begin
      if (!write_item.addr_done) begin
        if (write_item.addr_delay > 0) write_item.addr_delay--;
        else begin
          axil_awvalid = 1;
          axil_awaddr = write_item.addr;
        end
      end
      if (!write_item.data_done) begin
        if (write_item.data_delay > 0) write_item.data_delay--;
        else begin
          axil_wvalid = 1;
          axil_wdata = write_item.data;
          axil_wstrb = write_item.strb;
        end
      end
    end
    axil_bready = chance(axil_ready_percent);

    if (read_queue.size() > 0 && read_active.size() < 2) begin
      bit presenting = 0;
      foreach (read_active[i]) if (!read_active[i].addr_done) presenting = 1;
      if (!presenting) read_active.push_back(read_queue.pop_front());
    end
    foreach (read_active[i]) begin
      if (read_item == null && !read_active[i].addr_done) read_item = read_active[i];
    end
    axil_arvalid = 0;
    axil_araddr = 8'(random32());
    if (read_item != null) begin
      if (read_item.addr_delay > 0) read_item.addr_delay--;
      else begin
        axil_arvalid = 1;
        axil_araddr = read_item.addr;
      end
    end
    axil_rready = chance(axil_ready_percent);
  endfunction

  function automatic void drive();
    core_rst_n = !core_reset_request;
    cfg_rst_n = !cfg_reset_request;
    drive_fill();
    drive_kernel();
    drive_out_ready();
    if (cfg_clk) drive_axil();
  endfunction

  // FRAME_DONE as the register holds it
  // A frame end taken at edge E sets the flag at the first cfg_clk edge after E, also when a
  // clear lands at that edge. The cfg reset clears it.
  bit frame_done = 0;
  bit frame_done_clear = 0;
  longint frame_end_edges [$];
  longint last_frame_end_edge = -1000;
  int frame_ends_seen = 0;
  int frame_done_reads = 0;
  int frame_done_reads_set = 0;
  int frame_done_reads_before_end = 0;

  // Bring the flag to the cfg_clk edge before this sample's edge, whose value a read landing now
  // returns. The cfg logic shows its reset at this sample when that edge reset it.
  function automatic void update_frame_done(longint clock_edge, bit in_reset);
    bit set = 0;
    while (frame_end_edges.size() > 0 && frame_end_edges[0] < clock_edge - 2) begin
      void'(frame_end_edges.pop_front());
      set = 1;
    end
    if (in_reset) frame_done = 0;
    else frame_done = set | (frame_done & !frame_done_clear);
    frame_done_clear = 0;
  endfunction

  function automatic bit closing_beat_pending();
    foreach (model.beats[i]) if (model.beats[i].user[1]) return 1;
    return 0;
  endfunction

  function automatic void check_status_read(axil_item item);
    frame_done_reads++;
    if (item.frame_done) frame_done_reads_set++;
    else if (closing_beat_pending()) frame_done_reads_before_end++;
    if (item.rdata[FRAME_DONE_BIT] !== item.frame_done) begin
      fail($sformatf("STATUS %h has FRAME_DONE %0d, expected %0d (last frame end at edge %0d)",
                     item.rdata, item.rdata[FRAME_DONE_BIT], item.frame_done,
                     last_frame_end_edge));
    end
    if ((item.rdata & ~STATUS_FIELDS) !== 0) begin
      fail($sformatf("STATUS %h has bits set outside its fields", item.rdata));
    end
  endfunction

  // Reads of STATUS that the bench adds by itself near frame ends
  bit status_poll = 0;
  bit frame_done_autoclear = 0;

  function automatic void poll_status(longint clock_edge);
    if (clock_edge - last_frame_end_edge > 24 && !closing_beat_pending()) return;
    if (read_queue.size() == 0 && read_active.size() == 0) begin
      axil_item item = new();
      item.addr = ADDR_STATUS;
      read_queue.push_back(item);
    end
    if (frame_done_autoclear && frame_done && write_queue.size() == 0 &&
        write_active.size() == 0) begin
      axil_item item = new();
      item.addr = ADDR_STATUS;
      item.data = 32'(1) << FRAME_DONE_BIT;
      item.strb = 4'b0010;
      write_queue.push_back(item);
    end
  endfunction

  // Monitors, at the falling edge, for the transfers of the next rising edge

  bit [3:0] core_port_low = '0;
  bit [3:0] cfg_port_low = '0;
  bit core_checks_on = 0;
  bit cfg_checks_on = 0;
  bit core_was_in_reset = 0;
  bit cfg_was_in_reset = 0;
  bit out_held = 0;
  logic [39:0] out_held_data;
  logic out_held_last;
  logic [1:0] out_held_user;
  bit b_held = 0;
  bit r_held = 0;
  logic [31:0] r_held_data;
  int core_resets_seen = 0;
  int cfg_resets_seen = 0;
  longint core_reset_end_edge = -1;
  longint cfg_reset_end_edge = -1;
  int cycles_out_of_reset = 0;

  // Positions that each stream has shown since the last core reset
  bit fill_fresh = 1;
  bit fill_boundary = 1;
  bit kern_boundary = 1;
  bit fill_shown = 0;
  bit kern_shown = 0;

  // Streams that replace the sources when the next core reset acts
  bit switch_on_reset = 0;
  fill_job switch_fill [$];
  kernel_job switch_kernels [$];

  function automatic void take_fill(longint clock_edge);
    model.add_fill(fill_tdata, fill_tlast, fill_tuser, fill_beat_plan,
                   replay_mode ? -1 : fill_current.source_frame);
    last_activity_edge = clock_edge;
    last_fill_edge = clock_edge;
    fill_presenting = 0;
    if (replay_mode) begin
      replay_fill_index++;
      return;
    end
    fill_gap_left = fill_gap_cycles;
    fill_current.sent++;
    if (fill_current.sent == fill_current.beats) begin
      fill_current.done = 1;
      fill_current = null;
    end
  endfunction

  function automatic void take_kernel(longint clock_edge);
    model.add_kernel(kern_tdata, kern_tlast, kern_tuser, clock_edge,
                     replay_mode ? -1 : kern_current.source_frame);
    kern_accepted++;
    last_activity_edge = clock_edge;
    kern_presenting = 0;
    if (replay_mode) begin
      replay_kern_index++;
      return;
    end
    if (kern_current.sent == 0) kern_current.first_accept_edge = clock_edge;
    kern_current.sent++;
    kern_gap_left = kern_gap_cycles;
    foreach (kern_slip_at[i]) if (kern_slip_at[i] == kern_accepted) kern_gap_left++;
    if (kern_current.sent == kern_current.pixels) begin
      kern_current.done = 1;
      kern_current = null;
    end
  endfunction

  function automatic void take_output(longint clock_edge);
    expected_beat beat;
    bit exact;
    beats_taken++;
    last_activity_edge = clock_edge;
    if (out_tuser[0]) frames_begun++;
    if (out_tuser[1]) begin
      frame_end_edges.push_back(clock_edge);
      last_frame_end_edge = clock_edge;
      frame_ends_seen++;
    end
    if (model.beats.size() == 0) begin
      fail($sformatf("unexpected output beat data %h last %0d user %b", out_tdata, out_tlast,
                     out_tuser));
      return;
    end
    if (replay_checking) begin
      if (case_out_index >= case_out_count) begin
        fail($sformatf("output beat %0d is beyond the case's %0d beats", case_out_index,
                       case_out_count));
      end
      else if ({1'b0, out_tuser, out_tlast, out_tdata} !== case_out[case_out_index]) begin
        fail($sformatf("output beat %0d: seen user %b last %0d data %h, the case expects %h",
                       case_out_index, out_tuser, out_tlast, out_tdata,
                       case_out[case_out_index]));
      end
      case_out_index++;
    end
    beat = model.beats.pop_front();
    if (beat.terminator) terminators_seen++;
    exact = out_tdata === beat.data && out_tlast === beat.last && out_tuser === beat.user;

    // Report a wrong pairing once for each frame of pixels
    if (beat.mispaired && beat.pixel_frame != mispaired_frame) begin
      string place = $sformatf("output beat of frame start %0d tile %0d pixel %0d",
                               beat.frame_serial, beat.tile, beat.first_pixel);
      mispaired_frame = beat.pixel_frame;
      fail($sformatf("%s: kernel beats of frame %0d paired with the pixels of frame %0d", place,
                     beat.kernel_frame, beat.pixel_frame));
    end
    if (!exact) begin
      string pixels = "";
      string seen = $sformatf("data %h last %0d user %b", out_tdata, out_tlast, out_tuser);
      string expected = $sformatf("data %h last %0d user %b", beat.data, beat.last, beat.user);
      string place = $sformatf("frame %0d tile %0d pixel %0d", beat.frame_serial, beat.tile,
                               beat.first_pixel);
      for (int k = 0; k < 4; k++) begin
        pixels = {pixels, $sformatf(" %0d/%0d", out_tdata[10 * k +: 10], beat.data[10 * k +: 10])};
      end
      if (beat.terminator) place = {place, " (closing beat)"};
      fail($sformatf("output beat of %s: seen %s, expected %s (pixels seen/expected%s)", place,
                     seen, expected, pixels));
    end
    if (beat.first_pixel == 0 && !beat.terminator) begin
      first_beat_edge[1000 * beat.frame_serial + beat.tile] = clock_edge;
    end
    record_output_frame(beat, exact, clock_edge);
    for (int k = 0; k < beat.pixels; k++) begin
      int latency = int'(clock_edge - beat.accept_edge[k]);
      if (latency > latency_max) latency_max = latency;
      if (k == 0 && latency > latency_first_max) latency_first_max = latency;
    end
  endfunction

  // Follow each frame from its first beat to its last, or to a closing beat or a core reset
  function automatic void record_output_frame(expected_beat beat, bit exact, longint clock_edge);
    if (beat.user[0] && !beat.terminator) begin
      open_frame = new();
      open_frame.pixel_source = beat.pixel_source;
      open_frame.kernel_source = beat.kernel_source;
      open_frame.resets = core_resets_seen;
      open_frame.start_edge = clock_edge;
      output_frames.push_back(open_frame);
      if (frame_notes) begin
        note($sformatf("output frame begins: pictures of frame %0d, kernels of frame %0d",
                       beat.pixel_source, beat.kernel_source));
      end
    end
    if (open_frame == null) return;
    open_frame.beats++;
    if (!exact || beat.mispaired || beat.terminator ||
        beat.pixel_source != open_frame.pixel_source ||
        beat.kernel_source != open_frame.kernel_source) begin
      open_frame.broken = 1;
    end
    if (beat.user[1]) begin
      open_frame.ended = 1;
      open_frame.closed = !beat.terminator;
      if (frame_notes) begin
        note($sformatf("output frame of frame %0d ends after %0d beats%s",
                       open_frame.pixel_source, open_frame.beats,
                       beat.terminator ? " with a closing beat" : ""));
      end
      open_frame = null;
    end
  endfunction

  // First frame start that the block has not taken from each source, -1 with none left
  function automatic int next_fill_start();
    if (fill_current != null && fill_current.start && fill_current.sent == 0) begin
      return fill_current.source_frame;
    end
    foreach (fill_jobs[i]) if (fill_jobs[i].start) return fill_jobs[i].source_frame;
    return -1;
  endfunction

  function automatic int next_kernel_start();
    if (kern_current != null && kern_current.first_tile && kern_current.sent == 0) begin
      return kern_current.source_frame;
    end
    foreach (kern_jobs[i]) if (kern_jobs[i].first_tile) return kern_jobs[i].source_frame;
    return -1;
  endfunction

  function automatic string fill_position();
    if (fill_current != null) begin
      return $sformatf("frame %0d tile %0d beat %0d", fill_current.source_frame,
                       fill_current.tile, fill_current.sent);
    end
    if (fill_jobs.size() > 0) begin
      return $sformatf("frame %0d tile %0d beat 0", fill_jobs[0].source_frame, fill_jobs[0].tile);
    end
    return "its end";
  endfunction

  function automatic string kernel_position();
    if (kern_current != null) begin
      return $sformatf("frame %0d tile %0d beat %0d", kern_current.source_frame,
                       kern_current.tile, kern_current.sent);
    end
    if (kern_jobs.size() > 0) begin
      return $sformatf("frame %0d tile %0d beat 0", kern_jobs[0].source_frame, kern_jobs[0].tile);
    end
    return "its end";
  endfunction

  function automatic void apply_switch();
    fill_jobs.delete();
    kern_jobs.delete();
    fill_current = null;
    kern_current = null;
    fill_presenting = 0;
    kern_presenting = 0;
    foreach (switch_fill[i]) fill_jobs.push_back(switch_fill[i]);
    foreach (switch_kernels[i]) kern_jobs.push_back(switch_kernels[i]);
    switch_fill.delete();
    switch_kernels.delete();
    switch_on_reset = 0;
  endfunction

  // After a core reset neither port takes a frame start before the other stream has shown
  // where it is: any kernel beat, or a fill beat with fill_tuser[0] or after a fill_tlast.
  function automatic void check_start_rule(bit in_reset);
    if (in_reset) begin
      fill_fresh = 1;
      fill_boundary = 1;
      kern_boundary = 1;
      fill_shown = 0;
      kern_shown = 0;
      return;
    end
    if (fill_tvalid && fill_tready && fill_boundary && fill_tuser[0] && !kern_shown) begin
      fail($sformatf("fill frame start of frame %0d taken after a core reset %s", fill_tuser[2:1],
                     "before any kernel beat was offered"));
    end
    if (kern_tvalid && kern_tready && kern_boundary && kern_tuser[0] && !fill_shown) begin
      fail($sformatf("kernel frame start of frame %0d taken after a core reset %s", kern_tuser[2:1],
                     "before the fill showed its position"));
    end
    if (kern_tvalid) kern_shown = 1;
    if (fill_tvalid && fill_boundary && (!fill_fresh || fill_tuser[0])) fill_shown = 1;
    if (fill_tvalid && fill_tready) begin
      fill_boundary = fill_tlast;
      fill_fresh = 0;
    end
    if (kern_tvalid && kern_tready) kern_boundary = kern_tlast;
  endfunction

  function automatic void sample_core(longint clock_edge);
    bit in_reset;
    core_port_low = {core_port_low[2:0], !core_rst_n};
    in_reset = core_port_low[3];

    // Judge the outputs only after the reset has acted once
    if (!core_checks_on) begin
      if (in_reset) begin
        core_checks_on = 1;
        core_was_in_reset = 1;
        model.core_reset();
      end
      return;
    end

    if (scan_out !== '0) fail($sformatf("scan_out is %h", scan_out));
    if (!out_tvalid && (out_tdata !== '0 || out_tlast !== 0 || out_tuser !== '0)) begin
      fail($sformatf("out_tvalid low with data %h last %0d user %b", out_tdata, out_tlast,
                     out_tuser));
    end
    if (in_reset && (fill_tready || kern_tready || out_tvalid)) begin
      fail($sformatf("core logic in reset but fill_tready %0d kern_tready %0d out_tvalid %0d",
                     fill_tready, kern_tready, out_tvalid));
    end
    if (out_held && !in_reset) begin
      if (!out_tvalid) fail("out_tvalid fell before out_tready");
      else if (out_tdata !== out_held_data || out_tlast !== out_held_last ||
               out_tuser !== out_held_user) begin
        fail($sformatf("output beat changed while stalled: %h/%0d/%b to %h/%0d/%b",
                       out_held_data, out_held_last, out_held_user, out_tdata, out_tlast,
                       out_tuser));
      end
    end
    out_held = out_tvalid && !out_tready;
    out_held_data = out_tdata;
    out_held_last = out_tlast;
    out_held_user = out_tuser;

    check_start_rule(in_reset);
    if (fill_tvalid && fill_tready) take_fill(clock_edge);
    if (kern_tvalid && kern_tready) take_kernel(clock_edge);
    if (out_tvalid && out_tready) take_output(clock_edge);

    // Check that both stream readies stay low for the first two cycles out of reset
    // Each port looks at its first beat for one cycle before it decides on it, so no beat is
    // taken before the third cycle.
    if (in_reset) cycles_out_of_reset = 0;
    else if (cycles_out_of_reset < 3) cycles_out_of_reset++;
    if ((cycles_out_of_reset == 1 || cycles_out_of_reset == 2) &&
        (fill_tready || kern_tready || out_tvalid)) begin
      fail($sformatf("cycle %0d after the core reset: fill_tready %0d kern_tready %0d %s %0d",
                     cycles_out_of_reset, fill_tready, kern_tready, "out_tvalid", out_tvalid));
    end
    if (!in_reset && core_was_in_reset) core_reset_end_edge = clock_edge;

    if (in_reset && !core_was_in_reset) begin
      core_resets_seen++;
      model.core_reset();
      out_held = 0;
      open_frame = null;
      if (!replay_mode) begin
        resume_fill.push_back(next_fill_start());
        resume_kernel.push_back(next_kernel_start());
        if (frame_notes) begin
          note($sformatf("core reset %0d acts: fill goes on at %s, kernels at %s",
                         core_resets_seen - reset_count_base, fill_position(), kernel_position()));
        end
      end
      if (switch_on_reset) apply_switch();
      if (jump_on_reset) begin
        fill_presenting = 0;
        kern_presenting = 0;
        replay_fill_index = jump_fill_index;
        replay_kern_index = jump_kern_index;
        case_out_index = jump_out_index;
        jump_on_reset = 0;
      end
    end
    core_was_in_reset = in_reset;
    model.step();
    while (model.issues.size() > 0) fail({"model: ", model.issues.pop_front()});
    while (model.notes.size() > 0) begin
      string text = model.notes.pop_front();
      if (verbose) note(text);
    end
  endfunction

  // Register values that the cfg domain alone decides
  function automatic bit exact_register(bit [7:0] addr, output bit [31:0] value);
    value = 0;
    case (addr)
      ADDR_ID: value = ID_VALUE;
      ADDR_FRAME_SIZE: value = shadow_frame_size;
      ADDR_ACTIVE_SIZE, ADDR_STATUS, ADDR_FRAME_COUNT: return 0;
      default: value = 0;
    endcase
    return 1;
  endfunction

  function automatic void land_write(axil_item item);
    case (item.addr)
      ADDR_FRAME_SIZE: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (item.strb[lane]) shadow_frame_size[8 * lane +: 8] = item.data[8 * lane +: 8];
        end
        shadow_frame_size = shadow_frame_size & SIZE_MASK;
        model.write_size(shadow_frame_size);
      end
      ADDR_STATUS: begin
        if (item.strb[0]) begin
          model.errors = model.errors & ~item.data[5:0];
          model.maybe_errors = model.maybe_errors & ~item.data[5:0];
        end
        if (item.strb[1] && item.data[FRAME_DONE_BIT]) frame_done_clear = 1;
      end
      ADDR_FRAME_COUNT: model.frame_count = 0;
      default: ;
    endcase
  endfunction

  function automatic string axil_handshakes();
    return $sformatf("awready %0d wready %0d arready %0d bvalid %0d rvalid %0d", axil_awready,
                     axil_wready, axil_arready, axil_bvalid, axil_rvalid);
  endfunction

  function automatic bit write_waits_response();
    if (write_active.size() == 0) return 0;
    return write_active[0].addr_done && write_active[0].data_done;
  endfunction

  function automatic bit read_waits_response();
    if (read_active.size() == 0) return 0;
    return read_active[0].addr_done;
  endfunction

  function automatic void sample_cfg(longint clock_edge);
    bit in_reset;
    cfg_port_low = {cfg_port_low[2:0], !cfg_rst_n};
    in_reset = cfg_port_low[3];

    if (!cfg_checks_on) begin
      if (in_reset) begin
        cfg_checks_on = 1;
        cfg_was_in_reset = 1;
        shadow_frame_size = size_word(RESET_WIDTH, RESET_HEIGHT);
        model.cfg_reset();
      end
      return;
    end
    update_frame_done(clock_edge, in_reset);

    // Every cfg cycle
    if (axil_bresp !== 2'b00) fail($sformatf("axil_bresp is %b", axil_bresp));
    if (axil_rresp !== 2'b00) fail($sformatf("axil_rresp is %b", axil_rresp));
    if (!axil_rvalid && axil_rdata !== '0) begin
      fail($sformatf("axil_rvalid low with rdata %h", axil_rdata));
    end
    if (in_reset && (axil_awready || axil_wready || axil_arready || axil_bvalid ||
                     axil_rvalid)) begin
      fail($sformatf("cfg logic in reset but %s", axil_handshakes()));
    end
    if (b_held && !in_reset && !axil_bvalid) fail("axil_bvalid fell before axil_bready");
    if (r_held && !in_reset) begin
      if (!axil_rvalid) fail("axil_rvalid fell before axil_rready");
      else if (axil_rdata !== r_held_data) begin
        fail($sformatf("axil_rdata changed while stalled: %h to %h", r_held_data, axil_rdata));
      end
    end
    b_held = axil_bvalid && !axil_bready;
    r_held = axil_rvalid && !axil_rready;
    r_held_data = axil_rdata;

    // Ready stays low from the address handshake to the response
    foreach (write_active[i]) begin
      axil_item item = write_active[i];
      if (item.addr_done && clock_edge > item.addr_edge && axil_awready) begin
        fail($sformatf("axil_awready high while the write to %h waits for its response",
                       item.addr));
      end
      if (item.data_done && clock_edge > item.data_edge && axil_wready) begin
        fail($sformatf("axil_wready high while the write to %h waits for its response",
                       item.addr));
      end
    end
    foreach (read_active[i]) begin
      axil_item item = read_active[i];
      if (item.addr_done && clock_edge > item.addr_edge && axil_arready) begin
        fail($sformatf("axil_arready high while the read of %h waits for its data", item.addr));
      end
    end

    // Responses
    if (axil_bvalid && axil_bready) begin
      if (!write_waits_response()) begin
        fail("write response without a write");
      end
      else begin
        axil_item item = write_active.pop_front();
        item.done = 1;
      end
    end
    if (axil_rvalid && axil_rready) begin
      if (!read_waits_response()) begin
        fail($sformatf("read data %h without a read", axil_rdata));
      end
      else begin
        axil_item item = read_active.pop_front();
        item.rdata = axil_rdata;
        item.done = 1;
        if (item.exact && axil_rdata !== item.expected) begin
          fail($sformatf("read of %h returned %h, expected %h", item.addr, axil_rdata,
                         item.expected));
        end
        if (item.addr == ADDR_STATUS) check_status_read(item);
      end
    end

    // Response timing: bvalid and rvalid rise with the edge after the handshakes
    if (write_waits_response()) begin
      if (clock_edge == write_active[0].land_edge && axil_bvalid) begin
        fail("axil_bvalid rose before the write strobe cycle");
      end
      if (clock_edge == write_active[0].land_edge + 2 && !axil_bvalid && !in_reset) begin
        fail($sformatf("axil_bvalid did not rise with the write of %h", write_active[0].addr));
      end
    end
    if (read_waits_response()) begin
      if (clock_edge == read_active[0].land_edge && axil_rvalid) begin
        fail("axil_rvalid rose before the read data edge");
      end
      if (clock_edge == read_active[0].land_edge + 2 && !axil_rvalid && !in_reset) begin
        fail($sformatf("axil_rvalid did not rise after the read of %h", read_active[0].addr));
      end
    end

    // Read data is taken from the registers before this edge, then writes land
    foreach (read_active[i]) begin
      if (read_active[i].addr_done && clock_edge == read_active[i].land_edge) begin
        read_active[i].exact = exact_register(read_active[i].addr, read_active[i].expected);
        read_active[i].frame_done = frame_done;
      end
    end
    foreach (write_active[i]) begin
      if (write_active[i].addr_done && write_active[i].data_done &&
          clock_edge == write_active[i].land_edge) begin
        land_write(write_active[i]);
      end
    end

    // Address and data handshakes
    if (axil_awvalid && axil_awready) begin
      foreach (write_active[i]) begin
        if (!write_active[i].addr_done) begin
          write_active[i].addr_done = 1;
          write_active[i].addr_edge = clock_edge;
          if (write_active[i].data_done) write_active[i].land_edge = clock_edge + 2;
          break;
        end
      end
    end
    if (axil_wvalid && axil_wready) begin
      foreach (write_active[i]) begin
        if (!write_active[i].data_done) begin
          write_active[i].data_done = 1;
          write_active[i].data_edge = clock_edge;
          if (write_active[i].addr_done) write_active[i].land_edge = clock_edge + 2;
          break;
        end
      end
    end
    if (axil_arvalid && axil_arready) begin
      foreach (read_active[i]) begin
        if (!read_active[i].addr_done) begin
          read_active[i].addr_done = 1;
          read_active[i].addr_edge = clock_edge;
          read_active[i].land_edge = clock_edge + 2;
          break;
        end
      end
    end

    if (!in_reset && cfg_was_in_reset && (!axil_awready || !axil_wready || !axil_arready ||
                                          axil_bvalid || axil_rvalid)) begin
      fail($sformatf("after the cfg reset: %s", axil_handshakes()));
    end
    if (!in_reset && cfg_was_in_reset) cfg_reset_end_edge = clock_edge;
    if (!in_reset && status_poll) poll_status(clock_edge);

    // Reset of the cfg logic: registers return to reset values, transfers in flight are lost
    if (in_reset && !cfg_was_in_reset) begin
      cfg_resets_seen++;
      shadow_frame_size = size_word(RESET_WIDTH, RESET_HEIGHT);
      model.cfg_reset();
      for (int i = write_active.size() - 1; i >= 0; i--) begin
        if (write_active[i].addr_done || write_active[i].data_done) begin
          write_active[i].lost = 1;
          write_active[i].done = 1;
          write_active.delete(i);
        end
      end
      for (int i = read_active.size() - 1; i >= 0; i--) begin
        if (read_active[i].addr_done) begin
          read_active[i].lost = 1;
          read_active[i].done = 1;
          read_active.delete(i);
        end
      end
      b_held = 0;
      r_held = 0;
    end
    cfg_was_in_reset = in_reset;
  endfunction

  // Sources go on from the event's beats once the core reset has acted
  function automatic void replay_jump(int fill_index, int kernel_index, int out_index);
    jump_fill_index = fill_index;
    jump_kern_index = kernel_index;
    jump_out_index = out_index;
    jump_on_reset = 1;
  endfunction

  // Find the cases beside the bench's own sources
  // A patched copy of the sources runs from the project root too, and must replay its own cases.
  function automatic string case_root();
    string source = `__FILE__;
    int cut = -1;
    int slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") begin
        slashes++;
        if (slashes == 2) begin
          cut = i;
          break;
        end
      end
    end
    if (cut < 0) return "tests/cases/";
    return {source.substr(0, cut), "/tests/cases/"};
  endfunction

  // Replay of a committed case: the output is checked against the case and the bench's own model
  task automatic replay_case(string name);
    string folder = {case_root(), name, "/"};
    int events;
    int previous_out = 0;
    bit [31:0] status;
    bit [31:0] value;

    note($sformatf("case %s", name));
    foreach (case_counts[i]) case_counts[i] = 'x;
    $readmemh({folder, "fill.hex"}, case_fill);
    $readmemh({folder, "kern.hex"}, case_kern);
    $readmemh({folder, "out_taps5.hex"}, case_out);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "counts.hex"}, case_counts);
    if ($isunknown(case_counts[11])) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
    events = int'(case_counts[2]);
    case_out_count = int'(case_counts[3]);

    // Start from both resets
    reset_both();
    replay_mode = 1;
    replay_checking = 1;
    replay_fill_index = 0;
    replay_kern_index = 0;
    case_out_index = 0;

    for (int e = 0; e <= events; e++) begin
      int kind = (e < events) ? int'(case_events[e][191:160]) : 0;
      int kernel_index = (e < events) ? int'(case_events[e][159:128]) : int'(case_counts[1]);
      int fill_index = (e < events) ? int'(case_events[e][127:96]) : int'(case_counts[0]);
      int out_index = (e < events) ? int'(case_events[e][95:64]) : case_out_count;
      longint start = cycle;
      replay_fill_limit = fill_index;
      replay_kern_limit = kernel_index;

      if (kind == 4) begin
        // Reset halfway through the segment's output
        while (case_out_index < (previous_out + out_index) / 2) begin
          tick();
          if (cycle - start > 40000) begin
            fail($sformatf("case %s: segment before event %0d stalled", name, e));
            finish_run();
          end
        end
        note($sformatf("event %0d: core reset in traffic after output beat %0d", e,
                       case_out_index));
        replay_jump(fill_index, kernel_index, out_index);
        pulse_core_reset(8);
      end
      else begin
        while (!(case_out_index >= out_index && cycle + 1 - last_activity_edge > 100 &&
                 model.beats.size() == 0)) begin
          tick();
          if (cycle - start > 60000) begin
            fail($sformatf("case %s: %0d of %0d output beats before event %0d", name,
                           case_out_index, out_index, e));
            finish_run();
          end
        end
        if (e == events) break;
        case (kind)
          1: begin
            note($sformatf("event %0d: FRAME_SIZE %h with strobes %b", e,
                           case_events[e][63:32], case_events[e][3:0]));
            axil_write(ADDR_FRAME_SIZE, case_events[e][63:32], case_events[e][3:0]);
          end
          2: begin
            note($sformatf("event %0d: cfg reset", e));
            cfg_reset_request = 1;
            tick(12);
            cfg_reset_request = 0;
            tick(10);
          end
          3: begin
            note($sformatf("event %0d: core reset", e));
            replay_jump(fill_index, kernel_index, out_index);
            pulse_core_reset(8);
          end
          default: fail($sformatf("case %s: unknown event kind %0d", name, kind));
        endcase
      end

      previous_out = out_index;
    end

    // Registers at the end
    axil_read(ADDR_STATUS, status);
    if ((status[5:0] & case_counts[5][5:0]) != case_counts[5][5:0] ||
        (status[5:0] & ~(case_counts[5][5:0] | case_counts[6][5:0])) != 0) begin
      fail($sformatf("case %s: STATUS %s, the case requires %s and allows %s", name,
                     error_names(status[5:0]), error_names(case_counts[5][5:0]),
                     error_names(case_counts[6][5:0])));
    end
    if (status[PENDING_BIT] !== case_counts[11][0]) begin
      fail($sformatf("case %s: PENDING %0d, the case expects %0d", name, status[PENDING_BIT],
                     case_counts[11][0]));
    end
    if ((model.errors & case_counts[5][5:0]) != case_counts[5][5:0] ||
        (model.errors & ~(case_counts[5][5:0] | case_counts[6][5:0] | model.maybe_errors)) != 0)
    begin
      fail($sformatf("case %s: the bench's model raised %s, the case requires %s", name,
                     error_names(model.errors), error_names(case_counts[5][5:0])));
    end
    axil_read(ADDR_FRAME_COUNT, value);
    if (value < case_counts[7] || value > case_counts[8]) begin
      fail($sformatf("case %s: FRAME_COUNT %0d outside %0d to %0d", name, value, case_counts[7],
                     case_counts[8]));
    end
    expect_register(ADDR_ACTIVE_SIZE, case_counts[9], {name, ": ACTIVE_SIZE"});
    expect_register(ADDR_FRAME_SIZE, case_counts[10], {name, ": FRAME_SIZE"});
    if (32'(model.active_size_word()) !== case_counts[9]) begin
      fail($sformatf("case %s: the bench's model ends at size %h, the case at %h", name,
                     model.active_size_word(), case_counts[9]));
    end
    if (case_out_index != case_out_count) begin
      fail($sformatf("case %s: %0d of %0d output beats", name, case_out_index, case_out_count));
    end
    note($sformatf("case %s: %0d output beats match, STATUS %s", name, case_out_index,
                   error_names(status[5:0])));
    replay_mode = 0;
    replay_checking = 0;
  endtask

  task automatic run_cases();
    cycle_limit = 300000;
    set_rates(100, 100, 100);
    replay_case("small_frame");
    replay_case("extremes");
    set_rates(80, 70, 60);
    replay_case("framing");
    replay_case("tile_start");
    set_rates(100, 100, 100);
    replay_case("commit");
  endtask

  // Main schedule: rising edge, drive at 1/4 period, sample at 1/2 period
  initial begin : schedule
    real quarter = clock_period() / 4.0;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(quarter);
      drive();
      #(quarter);
      sample_core(cycle + 1);
      if (!cfg_clk) sample_cfg(cycle + 1);
      if (cycle > cycle_limit && !finished) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
      if (error_count >= 25 && !finished) finish_run();
      -> sampled;
    end
  end

  // Common run tasks

  task automatic tick(int count = 1);
    repeat (count) @(sampled);
  endtask

  task automatic wait_for_item(axil_item item, string what);
    longint start = cycle;
    while (!item.done) begin
      tick();
      if (cycle - start > 2000) begin
        fail($sformatf("no response to the %s", what));
        finish_run();
      end
    end
  endtask

  task automatic axil_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                            int addr_delay = 0, int data_delay = 0);
    axil_item item = new();
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    item.addr_delay = addr_delay;
    item.data_delay = data_delay;
    write_queue.push_back(item);
    wait_for_item(item, $sformatf("write of %h to %h", data, addr));
  endtask

  task automatic axil_read(bit [7:0] addr, output bit [31:0] data, input int addr_delay = 0);
    axil_item item = new();
    item.addr = addr;
    item.addr_delay = addr_delay;
    read_queue.push_back(item);
    wait_for_item(item, $sformatf("read of %h", addr));
    data = item.rdata;
  endtask

  task automatic expect_register(bit [7:0] addr, bit [31:0] expected, string what,
                                 bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    if (addr == ADDR_STATUS) mask[FRAME_DONE_BIT] = 0;
    axil_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value,
                     expected, mask));
    end
  endtask

  // Registers after the streams have gone quiet
  task automatic check_quiet_registers(string what, bit pending);
    bit [31:0] status;
    bit [31:0] care = ~{26'b0, model.maybe_errors};
    care[FRAME_DONE_BIT] = 0;
    axil_read(ADDR_STATUS, status);
    if ((status & care) !== ((32'(pending) << PENDING_BIT | 32'(model.errors)) & care)) begin
      fail($sformatf("%s: STATUS %h (%s, pending %0d), expected %s, pending %0d", what, status,
                     error_names(status[5:0]), status[PENDING_BIT], error_names(model.errors),
                     pending));
    end
    expect_register(ADDR_FRAME_COUNT, 32'(model.frame_count), {what, ": FRAME_COUNT"});
    expect_register(ADDR_ACTIVE_SIZE, 32'(model.active_size_word()), {what, ": ACTIVE_SIZE"});
    expect_register(ADDR_FRAME_SIZE, shadow_frame_size, {what, ": FRAME_SIZE"});
  endtask

  task automatic clear_status();
    axil_write(ADDR_STATUS, 32'h3F);
  endtask

  // FRAME_DONE read back, against the scenario and against the bench's own copy
  task automatic expect_frame_done(bit expected, string what);
    bit [31:0] value;
    axil_read(ADDR_STATUS, value);
    if (value[FRAME_DONE_BIT] !== expected || frame_done !== expected) begin
      fail($sformatf("%s: FRAME_DONE reads %0d, the bench holds %0d, expected %0d", what,
                     value[FRAME_DONE_BIT], frame_done, expected));
    end
  endtask

  task automatic clear_frame_done();
    axil_write(ADDR_STATUS, 32'(1) << FRAME_DONE_BIT, 4'b0010);
  endtask

  // A clear of FRAME_DONE that lands at the cfg_clk edge where a frame end sets it. The closing
  // beat is held at the port and taken at the cfg_clk edge before the clear lands (ahead 2) or
  // at the core_clk edge between (ahead 1). A write pushed at a sample with cfg_clk low lands 5
  // edges later, and out_tready released at a sample takes the beat 2 edges later.
  task automatic clear_meets_frame_end(int number, int width, int height, int ahead);
    axil_item item = new();
    longint start = cycle;
    int measured;
    string what = $sformatf("clear landing %0d core_clk cycles after a frame end", ahead);
    out_hold_closing = 1;
    send_frame(number, width, height);
    while (!(out_tvalid && out_tuser[1])) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("%s: the closing beat never came", what));
        finish_run();
      end
    end
    tick(10);
    clear_frame_done();
    expect_frame_done(0, {what, ", before"});
    item.addr = ADDR_STATUS;
    item.data = 32'(1) << FRAME_DONE_BIT;
    item.strb = 4'b0010;
    while (cfg_clk) tick();
    write_queue.push_back(item);
    tick(3 - ahead);
    out_hold_closing = 0;
    wait_for_item(item, what);
    measured = int'(item.land_edge - last_frame_end_edge);
    if (measured != ahead) begin
      fail($sformatf("%s: the clear landed %0d edges after the frame end", what, measured));
    end
    expect_frame_done(1, what);
    wait_idle(what);
  endtask

  // A read of STATUS in the first cycle after a reset ends
  // For the core reset, the read is pushed so that its address is taken at the first edge out
  // of reset. For the cfg reset it waits at the port and is taken at that edge.
  task automatic status_read_after_reset(bit cfg_side, int length, bit expected, string what);
    axil_item item = new();
    longint reset_end;
    item.addr = ADDR_STATUS;
    if (cfg_side) begin
      cfg_reset_request = 1;
      while (!cfg_port_low[3]) tick();
      read_queue.push_back(item);
      tick(length);
      cfg_reset_request = 0;
      wait_for_item(item, what);
      reset_end = cfg_reset_end_edge;
    end
    else begin
      core_reset_request = 1;
      tick(length);
      while (cfg_clk) tick();
      core_reset_request = 0;
      tick(2);
      read_queue.push_back(item);
      wait_for_item(item, what);
      reset_end = core_reset_end_edge;
    end
    if (item.lost || item.addr_edge != reset_end) begin
      fail($sformatf("%s: read taken at edge %0d, the reset ended at edge %0d", what,
                     item.addr_edge, reset_end));
    end
    if (item.rdata[FRAME_DONE_BIT] !== expected) begin
      fail($sformatf("%s: FRAME_DONE reads %0d, expected %0d", what, item.rdata[FRAME_DONE_BIT],
                     expected));
    end
  endtask

  function automatic void report_frame_done();
    note($sformatf("FRAME_DONE: %0d frame ends, %0d reads of STATUS, %0d with it set, %0d clear %s",
                   frame_ends_seen, frame_done_reads, frame_done_reads_set,
                   frame_done_reads_before_end, "while a closing beat was on its way"));
  endfunction

  function automatic bit sources_empty();
    return fill_jobs.size() == 0 && fill_current == null && kern_jobs.size() == 0 &&
           kern_current == null;
  endfunction

  // Wait for the sources to drain, every expected beat to come out and the ports to go quiet
  task automatic wait_idle(string what, int limit = 60000, int quiet = 400);
    longint start = cycle;
    while (!(sources_empty() && model.beats.size() == 0 && cycle + 1 - last_activity_edge > quiet))
    begin
      tick();
      if (cycle - start > limit) begin
        string sources = $sformatf("%0d fill jobs and %0d kernel jobs left",
                                   fill_jobs.size() + (fill_current != null),
                                   kern_jobs.size() + (kern_current != null));
        string internal = $sformatf("%0d expected beats, %0d tiles and %0d kernel beats",
                                    model.beats.size(), model.tiles.size(),
                                    model.kernels.size());
        fail($sformatf("%s: no progress, %s, %s in the model", what, sources, internal));
        finish_run();
      end
    end
  endtask

  task automatic wait_frames_begun(int count, string what, int limit = 20000);
    longint start = cycle;
    while (frames_begun < count) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s: frame %0d never began at the output", what, count));
        finish_run();
      end
    end
  endtask

  task automatic pulse_core_reset(int length);
    core_reset_request = 1;
    tick(length);
    core_reset_request = 0;
    tick(4);
  endtask

  task automatic reset_both();
    core_reset_request = 1;
    cfg_reset_request = 1;
    tick(10);
    core_reset_request = 0;
    cfg_reset_request = 0;
    tick(10);
  endtask

  task automatic configure(int width, int height);
    axil_write(ADDR_FRAME_SIZE, size_word(width, height));
  endtask

  // Frame stimulus: jobs are built here, altered by the run, then pushed
  fill_job frame_fill [$];
  kernel_job frame_kernels [$];

  function automatic void build_frame(frame_plan plan, int content = CONTENT_RANDOM,
                                      int style = KERNEL_MIXED);
    int across = plan.width / TILE_WIDTH;
    int rows = (plan.height + 15) / 16;
    frame_fill.delete();
    frame_kernels.delete();
    for (int t = 0; t < across * rows; t++) begin
      fill_job fill = new();
      kernel_job kernels = new();
      bit short_tile = (t / across == rows - 1) && (plan.height % 16 == 8);
      fill.tile = t;
      kernels.tile = t;
      fill.origin_x = TILE_WIDTH * (t % across);
      fill.origin_y = 16 * (t / across);
      fill.width = plan.width;
      fill.height = plan.height;
      fill.beats = short_tile ? SHORT_FILL : FULL_FILL;
      fill.start = (t == 0);
      fill.frame_tag = 2'(plan.number);
      fill.source_frame = plan.number;
      fill.content = content;
      fill.seed = 1000 * run_seed + plan.number;
      fill.plan = (t == 0) ? plan : null;
      frame_fill.push_back(fill);
      kernels.pixels = short_tile ? 256 : 512;
      kernels.first_tile = (t == 0);
      kernels.frame_tag = 2'(plan.number);
      kernels.source_frame = plan.number;
      kernels.style = style;
      frame_kernels.push_back(kernels);
    end
  endfunction

  function automatic void push_frame(bit fill = 1, bit kernels = 1);
    if (fill) foreach (frame_fill[i]) fill_jobs.push_back(frame_fill[i]);
    if (kernels) foreach (frame_kernels[i]) kern_jobs.push_back(frame_kernels[i]);
  endfunction

  function automatic void send_frame(int number, int width, int height,
                                     int content = CONTENT_RANDOM, int style = KERNEL_MIXED);
    frame_plan plan = new(number, width, height);
    build_frame(plan, content, style);
    push_frame();
  endfunction

  function automatic void set_rates(int fill, int kernels, int out);
    fill_valid_percent = fill;
    kern_valid_percent = kernels;
    out_ready_percent = out;
    out_ready_on = 0;
    out_ready_off = 0;
  endfunction

  function automatic longint beat_edge(int serial, int tile);
    if (!first_beat_edge.exists(1000 * serial + tile)) begin
      fail($sformatf("no first beat seen for frame %0d tile %0d", serial, tile));
      return 0;
    end
    return first_beat_edge[1000 * serial + tile];
  endfunction

  // Runs

  task automatic run_workload();
    longint start;
    longint stop;
    real cycles_per_pixel;
    note("six-tile 96x24 frames back to back, fill at full rate, kernels offered every cycle");
    cycle_limit = 60000;
    set_rates(100, 100, 100);
    configure(96, 24);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    status_poll = 1;
    frame_done_autoclear = 1;
    send_frame(0, 96, 24);
    send_frame(1, 96, 24);
    wait_idle("workload frames");
    status_poll = 0;
    frame_done_autoclear = 0;
    report_frame_done();
    if (frame_ends_seen != 2 || frame_done_reads_set < 2 || frame_done_reads_before_end < 2) begin
      fail("FRAME_DONE was not read on both sides of each frame end");
    end

    // Tiles 1 to 4 hold 512 + 512 + 256 + 256 pixels
    start = beat_edge(1, 1);
    stop = beat_edge(1, 5);
    cycles_per_pixel = real'(stop - start) / 1536.0;
    note($sformatf("first beats of tiles 1 and 5 at edges %0d and %0d", start, stop));
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    if (cycles_per_pixel > 2.0) begin
      fail($sformatf("%0.4f cycles per pixel with kernels offered every cycle, expected 2",
                     cycles_per_pixel));
    end
    check_quiet_registers("after the workload", 0);
    expect_frame_done(0, "FRAME_DONE after its last clear");
  endtask

  // The measured frame follows a whole frame, because after a core reset the block takes no
  // tile 0 before the NPU offers a kernel beat. Between frames the fill loads tiles 0 and 1.
  task automatic run_latency();
    frame_plan plan;
    note({"96x16 frame after a whole one, tiles 0 and 1 resident before the kernels, ",
          "one kernel per two cycles"});
    cycle_limit = 30000;
    set_rates(100, 100, 100);
    kern_gap_cycles = 1;
    configure(96, 16);
    send_frame(0, 96, 16, CONTENT_RANDOM, KERNEL_SMOOTH);
    wait_idle("frame ahead of the latency frame");
    plan = new(1, 96, 16);
    build_frame(plan, CONTENT_RANDOM, KERNEL_SMOOTH);
    frame_kernels[0].hold = 1;
    push_frame();
    while (!frame_fill[1].done) tick();
    tick(40);
    note("tiles 0 and 1 of frame 1 resident, queue empty, kernels start");
    latency_max = 0;
    latency_first_max = 0;
    kern_slip_at = '{kern_accepted + 301, kern_accepted + 777};
    frame_kernels[0].hold = 0;
    wait_idle("latency frame");
    note($sformatf("largest latency %0d cycles, %0d for the first pixel of a beat", latency_max,
                   latency_first_max));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 26) fail($sformatf("latency of %0d cycles is over 26", latency_max));
    check_quiet_registers("after the latency frame", 0);
  endtask

  task automatic run_backpressure();
    note("random out_tready, fill and kernel gaps, 64x24");
    cycle_limit = 200000;
    fill_user_junk = 1;
    set_rates(70, 60, 50);
    axil_ready_percent = 60;
    configure(64, 24);
    send_frame(0, 64, 24);
    send_frame(1, 64, 24);
    wait_idle("first frames", 40000);
    check_quiet_registers("after 64x24 frames", 0);

    note("out_tready rarely high, sparse fill, 32x48");
    set_rates(30, 90, 15);
    configure(32, 48);
    send_frame(2, 32, 48);
    wait_idle("sparse frame", 40000);

    note("out_tready in bursts, 96x8 short tile row only");
    set_rates(100, 100, 100);
    out_ready_on = 5;
    out_ready_off = 17;
    configure(96, 8);
    send_frame(3, 96, 8);
    send_frame(4, 96, 8);
    wait_idle("burst frames", 40000);

    note("kernels sparse, output free, 96x16");
    set_rates(100, 35, 100);
    configure(96, 16);
    send_frame(5, 96, 16, CONTENT_RAMP, KERNEL_SMOOTH);
    wait_idle("kernel-starved frame", 40000);
    check_quiet_registers("after the backpressure frames", 0);
  endtask

  task automatic run_limits();
    note("extreme pictures and kernels, 64x24 with edge extension on every side");
    cycle_limit = 100000;
    fill_user_junk = 1;
    set_rates(100, 100, 100);
    configure(64, 24);
    limit_beats_left = 6;
    send_frame(0, 64, 24, CONTENT_EXTREME, KERNEL_EXTREME);
    send_frame(1, 64, 24, CONTENT_HIGH, KERNEL_CLAMP);
    send_frame(2, 64, 24, CONTENT_LOW, KERNEL_EXTREME);
    send_frame(3, 64, 24, CONTENT_EXTREME, KERNEL_RANDOM);
    wait_idle("limit frames", 40000);
    note($sformatf("%0d pixels clamped at 0, %0d at 1023", model.clamped_low,
                   model.clamped_high));

    // Bench coverage of the limits
    if (model.clamped_low == 0 || model.clamped_high == 0) fail("clamp not reached at both ends");
    foreach (offset_seen[code]) begin
      int value = int'($signed(6'(code)));
      if ((value == -32 || value == -17 || value == -16 || value == 16 || value == 17 ||
           value == 31) && !offset_seen[code]) begin
        fail($sformatf("offset %0d never sent", value));
      end
    end
    if (!weight_zero_seen || !weight_full_seen) fail("weights 0 and 255 not both sent");
    if (!tap_low_seen || !tap_high_seen) fail("taps -128 and 127 not both sent");
    check_quiet_registers("after the limit frames", 0);
  endtask

  task automatic run_size_change();
    int widths [8] = '{64, 96, 64, 32, 64, 32, 96, 64};
    int heights [8] = '{24, 32, 24, 40, 40, 48, 8, 24};
    note("frame size changes at frame starts, frames back to back");
    cycle_limit = 100000;
    set_rates(100, 100, 100);
    configure(widths[0], heights[0]);
    send_frame(0, widths[0], heights[0]);
    for (int i = 1; i < 8; i++) begin
      send_frame(i, widths[i], heights[i]);
      wait_frames_begun(i, "size change");
      note($sformatf("frame %0d running, %0dx%0d written for frame %0d", i - 1, widths[i],
                     heights[i], i));
      configure(widths[i], heights[i]);
    end
    wait_idle("size change frames", 40000);
    check_quiet_registers("after the size changes", 0);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] sizes [4];
    axil_item write_item;
    axil_item read_item;

    note("identification, unused addresses, read-only registers");
    cycle_limit = 120000;
    set_rates(100, 100, 100);
    axil_read(ADDR_ID, value);
    axil_read(8'h14, value);
    axil_read(8'h40, value);
    axil_read(8'hFC, value);
    axil_write(ADDR_ID, 32'hFFFF_FFFF);
    axil_write(8'h14, 32'hFFFF_FFFF);
    axil_write(8'hFC, 32'h1234_5678);
    axil_read(ADDR_ID, value);
    axil_read(8'h14, value);
    axil_read(8'hFC, value);
    expect_register(ADDR_ACTIVE_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT), "ACTIVE_SIZE at reset");
    expect_register(ADDR_STATUS, 0, "STATUS at reset");
    expect_frame_done(0, "FRAME_DONE at reset");
    expect_register(ADDR_FRAME_COUNT, 0, "FRAME_COUNT at reset");

    note("FRAME_SIZE read back, byte strobes, address and data in either order");
    axil_read(ADDR_FRAME_SIZE, value);
    axil_write(ADDR_FRAME_SIZE, 32'hFFFF_FFFF);
    axil_read(ADDR_FRAME_SIZE, value);
    for (int lane = 0; lane < 4; lane++) begin
      axil_write(ADDR_FRAME_SIZE, 32'h0, 4'(1 << lane));
      axil_read(ADDR_FRAME_SIZE, value);
    end
    axil_write(ADDR_FRAME_SIZE, size_word(2048, 1024), 4'hF, 0, 3);
    axil_read(ADDR_FRAME_SIZE, value);
    axil_write(ADDR_FRAME_SIZE, size_word(1920, 1080), 4'hF, 4, 0);
    axil_read(ADDR_FRAME_SIZE, value);
    axil_ready_percent = 40;
    for (int i = 0; i < 6; i++) begin
      axil_write(ADDR_FRAME_SIZE, random32(), 4'(random32()), random_range(0, 3),
                 random_range(0, 3));
      axil_read(ADDR_FRAME_SIZE, value, random_range(0, 2));
    end
    axil_ready_percent = 100;
    expect_register(ADDR_ACTIVE_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT),
                    "ACTIVE_SIZE before any frame");

    note("read and write of FRAME_SIZE in the same cycle");
    axil_write(ADDR_FRAME_SIZE, size_word(32, 16));
    write_item = new();
    write_item.addr = ADDR_FRAME_SIZE;
    write_item.data = size_word(64, 16);
    read_item = new();
    read_item.addr = ADDR_FRAME_SIZE;
    while (cfg_clk) tick();
    write_queue.push_back(write_item);
    read_queue.push_back(read_item);
    wait_for_item(write_item, "write beside a read");
    wait_for_item(read_item, "read beside a write");
    if (write_item.addr_edge != read_item.addr_edge || write_item.data_edge != read_item.addr_edge)
    begin
      fail("the read and the write were not taken at the same edge");
    end
    if (read_item.rdata !== size_word(32, 16)) begin
      fail($sformatf("read beside a write returned %h, expected the old value %h",
                     read_item.rdata, size_word(32, 16)));
    end
    expect_register(ADDR_FRAME_SIZE, size_word(64, 16), "FRAME_SIZE after the same-cycle write");

    // A read taken one cfg cycle after the write's handshakes loads at the edge after the write
    note("read of FRAME_SIZE one cfg cycle behind a write");
    for (int i = 0; i < 2; i++) begin
      write_item = new();
      write_item.addr = ADDR_FRAME_SIZE;
      write_item.data = size_word(96 - 32 * i, 24 + 8 * i);
      read_item = new();
      read_item.addr = ADDR_FRAME_SIZE;
      write_queue.push_back(write_item);
      while (!(write_item.addr_done && write_item.data_done)) tick();
      read_queue.push_back(read_item);
      wait_for_item(read_item, "read behind a write");
      wait_for_item(write_item, "write ahead of a read");
      if (read_item.addr_edge != write_item.land_edge) begin
        fail("the read was not taken at the edge that writes FRAME_SIZE");
      end
    end
    axil_write(ADDR_FRAME_SIZE, size_word(96, 16));
    expect_register(ADDR_STATUS, 32'h100, "PENDING after the writes");

    note("first frame commits 96x16");
    send_frame(0, 96, 16);
    wait_idle("first frame");
    check_quiet_registers("after the first frame", 0);

    note("FRAME_DONE clears on a write of bit 9 with lane 1 alone");
    expect_frame_done(1, "FRAME_DONE after the first frame");
    axil_write(ADDR_STATUS, 32'(1) << FRAME_DONE_BIT, 4'b1101);
    expect_frame_done(1, "FRAME_DONE after a write of bit 9 with lane 1 off");
    axil_write(ADDR_STATUS, ~(32'(1) << FRAME_DONE_BIT));
    expect_frame_done(1, "FRAME_DONE after a write of 0 to bit 9");
    axil_write(ADDR_ID, 32'(1) << FRAME_DONE_BIT);
    axil_write(ADDR_ACTIVE_SIZE, 32'(1) << FRAME_DONE_BIT);
    axil_write(ADDR_FRAME_COUNT, 32'(1) << FRAME_DONE_BIT);
    axil_write(8'h14, 32'(1) << FRAME_DONE_BIT);
    expect_frame_done(1, "FRAME_DONE after writes of bit 9 to other addresses");
    clear_frame_done();
    expect_frame_done(0, "FRAME_DONE after its clear");
    expect_register(ADDR_ID, ID_VALUE, "ID after the writes");
    axil_write(ADDR_ACTIVE_SIZE, 32'h0);
    expect_register(ADDR_ACTIVE_SIZE, size_word(96, 16), "ACTIVE_SIZE after a write to it");

    note("out-of-range sizes are refused at the frame start");
    sizes = '{size_word(0, 16), size_word(3872, 16), size_word(64, 0), size_word(64, 2168)};
    for (int i = 0; i < 4; i++) begin
      frame_plan plan = new(1 + i, 96, 16);
      plan.config_error = 1;
      axil_write(ADDR_FRAME_SIZE, sizes[i]);
      build_frame(plan);
      push_frame();
      wait_idle("frame after an out-of-range size");
      check_quiet_registers($sformatf("after the size %h", sizes[i]), 0);
      axil_write(ADDR_STATUS, 32'h20, 4'b1110);
      expect_register(ADDR_STATUS, 32'h20, "STATUS after a clear with lane 0 off");
      clear_status();
      check_quiet_registers("after the clear", 0);
    end
    axil_write(ADDR_FRAME_SIZE, size_word(4064, 16));
    expect_register(ADDR_FRAME_SIZE, size_word(4064, 16), "widest FRAME_SIZE");
    axil_write(ADDR_FRAME_SIZE, size_word(96, 8));
    send_frame(5, 96, 8);
    wait_idle("frame after a valid size");
    check_quiet_registers("after the return to a valid size", 0);

    note("FRAME_COUNT clears on a write with any strobe and counts frame starts");
    axil_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'b0001);
    check_quiet_registers("after clearing FRAME_COUNT", 0);
    send_frame(6, 96, 8);
    send_frame(7, 96, 8);
    wait_idle("counted frames");
    check_quiet_registers("after two counted frames", 0);
    axil_write(ADDR_FRAME_COUNT, 32'h0, 4'b1000);
    expect_register(ADDR_FRAME_COUNT, 0, "FRAME_COUNT after a write to lane 3");
    model.frame_count = 0;

    note("sticky flag cleared while its error repeats, and after it stops");
    for (int i = 0; i < 4; i++) begin
      frame_plan plan = new(8 + i, 96, 8);
      build_frame(plan);
      frame_kernels[1].override_pixel = 40;
      frame_kernels[1].override_last_enable = 1;
      frame_kernels[1].override_last = 1;
      push_frame();
    end
    send_frame(12, 96, 8);
    send_frame(13, 96, 8);
    while (terminators_seen < 2) tick();
    clear_status();
    while (terminators_seen < 3) tick();
    tick(20);
    expect_register(ADDR_STATUS, 32'h04, "STATUS after an error that follows a clear", 32'h3F);
    while (terminators_seen < 4) tick();
    tick(40);
    clear_status();
    expect_register(ADDR_STATUS, 0, "STATUS after the clear once the errors stopped", 32'h3F);
    wait_idle("frames after the errors");
    expect_register(ADDR_STATUS, 0, "STATUS one frame after the clear", 32'h3F);
    model.errors = 0;
    check_quiet_registers("after the repeated errors", 0);
  endtask

  // Land a register write a given number of cycles before the first kernel beat of a frame
  // is taken. A write pushed at a sample with cfg_clk low lands 5 edges later, and a released
  // kernel beat is taken 2 edges after its release.
  task automatic write_near_start(axil_item item, kernel_job first_kernels, int delta,
                                  output int measured);
    if (delta >= -3) begin
      while (cfg_clk) tick();
      write_queue.push_back(item);
      tick(3 + delta);
      first_kernels.hold = 0;
    end
    else begin
      int lead = -3 - delta;
      while (cfg_clk != 1'(lead % 2)) tick();
      first_kernels.hold = 0;
      tick(lead);
      write_queue.push_back(item);
    end
    wait_for_item(item, "write near a frame start");
    while (first_kernels.first_accept_edge < 0) tick();
    measured = int'(first_kernels.first_accept_edge - item.land_edge);
    if (measured != delta) begin
      fail($sformatf("kernel beat taken %0d cycles after the write, %0d intended", measured,
                     delta));
    end
  endtask

  // Each outcome must hold for every later write as well
  function automatic void check_monotonic(string what, int measured [$], int outcome [$]);
    foreach (measured[i]) begin
      foreach (measured[j]) begin
        if (measured[i] < measured[j] && outcome[i] && !outcome[j]) begin
          fail($sformatf("%s: a write %0d cycles ahead took effect, one %0d cycles ahead did not",
                         what, measured[i], measured[j]));
        end
      end
    end
  endfunction

  task automatic run_commit();
    int widths [2] = '{96, 128};
    int heights [2] = '{8, 8};
    int deltas [$] = '{-40, -26, -14, -12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2,
                       4};
    int count_deltas [$] = '{-30, -9, -7, -6, -5, -4, -3, -2, -1, 0, 2};
    int outcome [$];
    int measured [$];
    int current = 0;
    int number = 1;

    note("writes of FRAME_SIZE landing near a frame start, 96x8 and 128x8 in turn");
    cycle_limit = 300000;
    set_rates(100, 100, 100);
    configure(widths[0], heights[0]);
    send_frame(0, widths[0], heights[0]);
    wait_idle("first frame");

    foreach (deltas[d]) begin
      int next = 1 - current;
      frame_plan plan = new(number, widths[current], heights[current]);
      axil_item item = new();
      int delta;
      bit [31:0] active;
      bit took_new;
      kernel_job first_kernels;

      // Tile 0 is alike in both sizes, so it is sent before the outcome is known
      plan.resolved = 0;
      build_frame(plan);
      first_kernels = frame_kernels[0];
      first_kernels.hold = 1;
      fill_jobs.push_back(frame_fill[0]);
      kern_jobs.push_back(first_kernels);
      while (!frame_fill[0].done) tick();
      tick(30);
      item.addr = ADDR_FRAME_SIZE;
      item.data = size_word(widths[next], heights[next]);
      write_near_start(item, first_kernels, deltas[d], delta);
      tick(400);
      axil_read(ADDR_ACTIVE_SIZE, active);
      if (active == size_word(widths[next], heights[next])) took_new = 1;
      else if (active == size_word(widths[current], heights[current])) took_new = 0;
      else begin
        fail($sformatf("ACTIVE_SIZE %h is neither size", active));
        finish_run();
      end
      if (took_new) note($sformatf("frame start %0d cycles after the write: new size", delta));
      else note($sformatf("frame start %0d cycles after the write: old size", delta));
      if (delta >= 0 && !took_new) begin
        fail($sformatf("a write %0d cycles before the frame start was missed", delta));
      end
      if (delta <= -26 && took_new) begin
        fail($sformatf("a write %0d cycles after the frame start was taken", -delta));
      end
      measured.push_back(delta);
      outcome.push_back(took_new);

      // Send the rest of the frame at the size it took
      if (took_new) begin
        plan.width = widths[next];
        plan.height = heights[next];
      end
      plan.resolved = 1;
      begin
        frame_plan shape = new(number, plan.width, plan.height);
        build_frame(shape);
        for (int t = 1; t < frame_fill.size(); t++) begin
          fill_jobs.push_back(frame_fill[t]);
          kern_jobs.push_back(frame_kernels[t]);
        end
      end
      number++;
      wait_idle("frame after the write");
      check_quiet_registers("after the frame", !took_new);

      // A missed write must be taken at the next frame start
      if (!took_new) begin
        send_frame(number, widths[next], heights[next]);
        number++;
        wait_idle("frame after a missed write");
        check_quiet_registers("after the next frame", 0);
      end
      current = next;
    end
    check_monotonic("FRAME_SIZE", measured, outcome);

    // FRAME_COUNT reads 1 when the write came first and 0 when the frame start did
    note("writes of FRAME_COUNT landing near a frame start");
    measured.delete();
    outcome.delete();
    foreach (count_deltas[d]) begin
      frame_plan plan = new(number++, widths[current], heights[current]);
      axil_item item = new();
      int delta;
      bit [31:0] count;
      build_frame(plan);
      frame_kernels[0].hold = 1;
      push_frame();
      while (!frame_fill[0].done) tick();
      tick(30);
      item.addr = ADDR_FRAME_COUNT;
      item.data = random32();
      write_near_start(item, frame_kernels[0], count_deltas[d], delta);
      wait_idle("frame after the FRAME_COUNT write");
      axil_read(ADDR_FRAME_COUNT, count);
      note($sformatf("frame start %0d cycles after the write: FRAME_COUNT %0d", delta, count));
      if (count > 1) fail($sformatf("FRAME_COUNT %0d after a write near a frame start", count));
      if (delta >= 0 && count != 1) begin
        fail($sformatf("FRAME_COUNT %0d, but the write came first", count));
      end
      if (delta <= -26 && count != 0) begin
        fail($sformatf("FRAME_COUNT %0d, but the frame start came first", count));
      end
      measured.push_back(delta);
      outcome.push_back(count == 1);
      model.frame_count = count;
      check_quiet_registers("after the FRAME_COUNT write", 0);
    end
    check_monotonic("FRAME_COUNT", measured, outcome);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    note("core reset in the middle of frame 1 with every source offering in every cycle");
    cycle_limit = 120000;
    set_rates(100, 100, 90);
    configure(64, 24);
    for (int f = 0; f < 4; f++) send_frame(f, 64, 24);
    wait_frames_begun(2, "second frame");
    tick(200);
    expect_register(ADDR_ACTIVE_SIZE, size_word(64, 24), "ACTIVE_SIZE before the reset");
    expect_frame_done(1, "FRAME_DONE before the core reset");
    note("core_rst_n low for 12 cycles, STATUS read in the first cycle after");
    status_read_after_reset(0, 12, 1, "STATUS read as the core reset ends");
    note("core_rst_n released, registers keep their values");
    expect_register(ADDR_ACTIVE_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT),
                    "ACTIVE_SIZE after the core reset");
    expect_register(ADDR_FRAME_COUNT, 2, "FRAME_COUNT after the core reset");
    expect_register(ADDR_STATUS, 0, "STATUS after the core reset");
    axil_read(ADDR_FRAME_SIZE, value);
    wait_idle("frames after the core reset", 40000);
    check_quiet_registers("after realignment", 0);

    note("core reset while the output is stalled and the queue is full");
    set_rates(100, 100, 0);
    for (int f = 4; f < 7; f++) send_frame(f, 64, 24);
    tick(1500);
    core_reset_request = 1;
    tick(6);
    set_rates(100, 100, 100);
    tick(6);
    core_reset_request = 0;
    wait_idle("frames after the second core reset", 40000);
    check_quiet_registers("after the second core reset", 0);

    note("short core reset during the fill of the next frame's tile 0");
    set_rates(100, 100, 100);
    axil_write(ADDR_FRAME_SIZE, size_word(96, 8));
    for (int f = 7; f < 9; f++) send_frame(f, 96, 8);
    wait_frames_begun(frames_begun + 1, "frame 7");
    begin
      longint base = beats_taken;
      while (beats_taken - base < 135) tick();
    end
    core_reset_request = 1;
    tick(3);
    core_reset_request = 0;
    send_frame(9, 96, 8);
    wait_idle("frames after the third core reset", 40000);
    check_quiet_registers("after the third core reset", 0);

    // One edge of reset clears every pipeline stage that holds a pixel, in either phase
    note("core reset seen at a single edge while pixels are in flight");
    set_rates(100, 100, 100);
    axil_write(ADDR_FRAME_SIZE, size_word(96, 16));
    for (int offset = 0; offset < 2; offset++) begin
      send_frame(10 + 2 * offset, 96, 16);
      wait_frames_begun(frames_begun + 1, "frame before the single-edge reset");
      tick(301 + offset);
      core_reset_request = 1;
      tick();
      core_reset_request = 0;
      send_frame(11 + 2 * offset, 96, 16);
      wait_idle("frame after the single-edge core reset", 40000);
      check_quiet_registers("after the single-edge core reset", 0);
    end

    // Core resets asserted from three cycles before to two cycles after out_tready rises for
    // the last beat, in both cfg_clk phases. A beat that the port takes sets FRAME_DONE.
    note("core resets asserted around the cycle in which the port takes the last beat");
    axil_write(ADDR_FRAME_SIZE, size_word(96, 8));
    begin
      int taken = 0;
      for (int trial = 0; trial < 12; trial++) begin
        int lead = trial / 2 - 3;
        int ends_before;
        longint start = cycle;
        string what = $sformatf("core reset %0d cycles after the last beat's release, phase %0d",
                                lead, trial % 2);
        out_hold_closing = 1;
        send_frame(14 + trial, 96, 8);
        while (!(out_tvalid && out_tuser[1])) begin
          tick();
          if (cycle - start > 20000) begin
            fail($sformatf("%s: the closing beat never came", what));
            finish_run();
          end
        end
        tick(10);
        clear_frame_done();
        expect_frame_done(0, {what, ": FRAME_DONE with the last beat held"});
        while (cfg_clk != 1'(trial % 2)) tick();
        ends_before = frame_ends_seen;
        if (lead < 0) begin
          core_reset_request = 1;
          tick(-lead);
          out_hold_closing = 0;
        end
        else begin
          out_hold_closing = 0;
          tick(lead);
          core_reset_request = 1;
        end
        tick(8);
        core_reset_request = 0;
        wait_idle(what);
        taken += frame_ends_seen - ends_before;
        note($sformatf("%s: last beat %s", what, (frame_ends_seen != ends_before) ? "taken" : "dropped"));
        expect_frame_done(frame_ends_seen != ends_before, what);
      end
      note($sformatf("%0d of 12 last beats taken ahead of the core reset", taken));
      if (taken < 6) fail("fewer than 6 last beats were taken ahead of the core reset");
    end
    report_frame_done();
    if (core_resets_seen != 17) begin
      fail($sformatf("%0d core resets acted, expected 17", core_resets_seen));
    end
  endtask

  task automatic run_cfg_reset();
    bit [31:0] value;
    note("cfg reset alone while frames run at 64x24");
    cycle_limit = 120000;
    set_rates(100, 100, 100);
    configure(64, 24);
    for (int f = 0; f < 6; f++) send_frame(f, 64, 24);
    wait_frames_begun(2, "second frame");
    tick(50);
    configure(32, 16);
    expect_register(ADDR_STATUS, 32'h100, "PENDING after a write in the frame");
    expect_frame_done(1, "FRAME_DONE before the cfg reset");

    // Keep the master busy across the reset so that a transfer is offered in every cycle
    note("cfg_rst_n low for 10 cfg cycles with transfers offered throughout");
    for (int i = 0; i < 40; i++) begin
      axil_item read = new();
      axil_item write = new();
      read.addr = (i % 2 == 0) ? ADDR_FRAME_SIZE : ADDR_ID;
      read_queue.push_back(read);
      write.addr = 8'h40;
      write.data = random32();
      write_queue.push_back(write);
    end
    tick(30);
    cfg_reset_request = 1;
    tick(20);
    cfg_reset_request = 0;
    while (read_queue.size() > 0 || write_queue.size() > 0 || read_active.size() > 0 ||
           write_active.size() > 0) tick();
    note("cfg_rst_n released, the core keeps its size");
    expect_register(ADDR_FRAME_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT),
                    "FRAME_SIZE after the cfg reset");
    expect_register(ADDR_STATUS, 0, "STATUS after the cfg reset");
    expect_frame_done(0, "FRAME_DONE after the cfg reset");
    expect_register(ADDR_FRAME_COUNT, 0, "FRAME_COUNT after the cfg reset");
    expect_register(ADDR_ACTIVE_SIZE, size_word(64, 24), "ACTIVE_SIZE after the cfg reset");
    if (cfg_resets_seen != 1) fail("the cfg reset did not act");
    wait_idle("frames after the cfg reset", 60000);
    check_quiet_registers("after the frames that follow the cfg reset", 0);

    // A cfg reset seen at one cfg edge, with a read and a write in flight
    note("cfg reset seen at a single cfg edge with accesses in flight");
    for (int i = 0; i < 6; i++) begin
      axil_item read = new();
      axil_item write = new();
      read.addr = ADDR_FRAME_SIZE;
      read_queue.push_back(read);
      write.addr = ADDR_FRAME_SIZE;
      write.data = size_word(32 * (i + 1), 8 * (i + 1));
      write_queue.push_back(write);
    end
    tick(7);
    cfg_reset_request = 1;
    tick(2);
    cfg_reset_request = 0;
    while (read_queue.size() > 0 || write_queue.size() > 0 || read_active.size() > 0 ||
           write_active.size() > 0) tick();
    if (cfg_resets_seen != 2) fail("the single-edge cfg reset did not act");
    axil_write(ADDR_FRAME_SIZE, size_word(64, 24));
    clear_status();
    axil_write(ADDR_FRAME_COUNT, 0);
    send_frame(6, 64, 24);
    wait_idle("frame after the single-edge cfg reset");
    check_quiet_registers("after the single-edge cfg reset", 0);

    note("a new size after the cfg reset commits at the next frame start");
    configure(96, 24);
    send_frame(7, 96, 24);
    wait_idle("frame at the new size");
    check_quiet_registers("after the new size", 0);

    note("cfg reset in a frame with FRAME_DONE set, STATUS read in the first cycle after");
    begin
      int ends_before = frame_ends_seen;
      send_frame(8, 96, 24);
      send_frame(9, 96, 24);
      while (frame_ends_seen == ends_before) tick();
      tick(300);
    end
    expect_frame_done(1, "FRAME_DONE in the frame after a finished one");
    status_read_after_reset(1, 20, 0, "STATUS read as the cfg reset ends");
    wait_idle("frame across the cfg reset");
    check_quiet_registers("after the frame across the cfg reset", 0);
    expect_frame_done(1, "FRAME_DONE after the frame across the cfg reset");
    if (cfg_resets_seen != 3) fail("the cfg reset in a frame did not act");
    report_frame_done();
  endtask

  // One framing error case: a bad frame and a good one behind it
  int case_number = 0;

  task automatic expect_case(string what, bit [5:0] expected, int closing, int terminators_before);
    if (model.errors !== expected) begin
      fail($sformatf("%s: the scenario should raise %s, the reference raised %s", what,
                     error_names(expected), error_names(model.errors)));
    end
    if (model.terminators - terminators_before != closing) begin
      fail($sformatf("%s: %0d closing beats, expected %0d", what,
                     model.terminators - terminators_before, closing));
    end
    check_quiet_registers(what, 0);
    clear_status();
    check_quiet_registers({what, ", cleared"}, 0);
  endtask

  task automatic run_framing();
    int number = 0;
    int width = 64;
    int height = 24;
    int terminators_before;
    frame_plan plan;

    note("framing errors on 64x24 frames, each followed by a good frame");
    cycle_limit = 300000;
    set_rates(100, 100, 100);
    configure(width, height);
    status_poll = 1;
    frame_done_autoclear = 1;
    send_frame(number++, width, height);
    wait_idle("first frame");

    // Fill count one short on a full tile row
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[1].beats = FULL_FILL - 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("short fill");
    expect_case("tile 1 with 467 fill beats", 6'b000001, 1, terminators_before);

    // Fill count one long on a short tile row
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[2].beats = SHORT_FILL + 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("long fill");
    expect_case("tile 2 with 397 fill beats", 6'b000001, 1, terminators_before);

    // Full-height fill on a short tile row
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[3].beats = FULL_FILL;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("full fill on a short row");
    expect_case("tile 3 with 468 fill beats", 6'b000001, 1, terminators_before);

    // fill_tuser[0] missing on tile 0
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[0].start = 0;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("missing fill start");
    expect_case("tile 0 without fill_tuser[0]", 6'b010010, 0, terminators_before);

    // fill_tuser[0] on tile 2
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[2].start = 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("extra fill start");
    expect_case("tile 2 with fill_tuser[0]", 6'b010010, 1, terminators_before);

    // Wrong frame number on tile 1
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[1].frame_tag = 2'(plan.number + 2);
    push_frame();
    send_frame(number++, width, height);
    wait_idle("fill frame number");
    expect_case("tile 1 with a wrong frame number", 6'b000010, 1, terminators_before);

    // Fill count one short on tile 1 and kern_tlast on its first kernel beat
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[1].beats = FULL_FILL - 1;
    frame_kernels[1].override_pixel = 0;
    frame_kernels[1].override_last_enable = 1;
    frame_kernels[1].override_last = 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("short fill under a wrong kernel beat");
    expect_case("tile 1 with 467 fill beats and kern_tlast on its first pixel", 6'b000001, 1,
                terminators_before);

    // Both streams start the next frame at tile 1
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    while (frame_fill.size() > 1) void'(frame_fill.pop_back());
    while (frame_kernels.size() > 1) void'(frame_kernels.pop_back());
    push_frame();
    send_frame(number++, width, height);
    wait_idle("both streams restarted");
    expect_case("tile 1 and its kernel beat from the next frame", 6'b000010, 1,
                terminators_before);

    // Fill count one short on tile 1 while its kernel beats are held back
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_fill[1].beats = FULL_FILL - 1;
    frame_kernels[1].hold = 1;
    push_frame();
    begin
      longint start = cycle;
      while (model.terminators == terminators_before || model.beats.size() > 0) begin
        tick();
        if (cycle - start > 20000) begin
          fail("no closing beat for a short tile checked before its kernel beats");
          break;
        end
      end
    end
    note("closing beat out with the kernel beats of tile 1 still held");
    tick(50);
    frame_kernels[1].hold = 0;
    send_frame(number++, width, height);
    wait_idle("short fill ahead of its kernel beats");
    expect_case("tile 1 with 467 fill beats before its kernel beats", 6'b000001, 1,
                terminators_before);

    // kern_tuser[0] missing on the first beat
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[0].override_pixel = 0;
    frame_kernels[0].override_user_enable = 1;
    frame_kernels[0].override_user = {2'(plan.number), 1'b0};
    push_frame();
    send_frame(number++, width, height);
    wait_idle("missing kernel start");
    expect_case("first kernel beat without kern_tuser[0]", 6'b011000, 0, terminators_before);

    // Both heads without the frame-start flag after a frame
    // Right behind a frame both heads wait at its end and are checked in one slot, which sets
    // both flags. Held apart, only the head that comes first sets its flag, and RESYNC drops the
    // other. The bench's model checks the kernel head first and may only allow the tile's flag.
    for (int order = 0; order < 3; order++) begin
      string what;
      bit [5:0] expected;
      bit [31:0] status;
      kernel_job first_kernels;
      fill_job first_tile;
      terminators_before = model.terminators;
      if (order == 0) send_frame(number++, width, height);
      plan = new(number++, width, height);
      build_frame(plan);
      first_tile = frame_fill[0];
      first_kernels = frame_kernels[0];
      first_tile.start = 0;
      first_kernels.override_pixel = 0;
      first_kernels.override_user_enable = 1;
      first_kernels.override_user = {2'(plan.number), 1'b0};
      case (order)
        0: begin
          what = "both heads without a frame start, right behind a frame";
          expected = 6'b001010;
        end
        1: begin
          what = "both heads without a frame start, kernel beat first";
          expected = 6'b001000;
          first_tile.hold = 1;
        end
        default: begin
          what = "both heads without a frame start, tile first";
          expected = 6'b000010;
          first_kernels.hold = 1;
        end
      endcase
      push_frame();
      if (order == 1) begin
        while (first_kernels.sent == 0) tick();
        tick(100);
        first_tile.hold = 0;
      end
      if (order == 2) begin
        while (!first_tile.done) tick();
        tick(100);
        first_kernels.hold = 0;
      end
      send_frame(number++, width, height);
      wait_idle(what);
      axil_read(ADDR_STATUS, status);
      note($sformatf("%s: STATUS %s", what, error_names(status[5:0])));
      if (status[5:0] != expected) begin
        fail($sformatf("%s: STATUS %s, expected %s", what, error_names(status[5:0]),
                       error_names(expected)));
      end
      if (model.errors == 0 || (model.errors & ~expected) != 0 ||
          ((model.errors | model.maybe_errors) & expected) != expected) begin
        fail($sformatf("%s: the reference raised %s and allows %s", what,
                       error_names(model.errors), error_names(model.maybe_errors)));
      end
      expect_case(what, model.errors, 0, terminators_before);
    end

    // kern_tuser[0] in the middle of tile 1
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[1].override_pixel = 102;
    frame_kernels[1].override_user_enable = 1;
    frame_kernels[1].override_user = {2'(plan.number), 1'b1};
    push_frame();
    send_frame(number++, width, height);
    wait_idle("extra kernel start");
    expect_case("kern_tuser[0] at tile 1 pixel 102", 6'b011000, 1, terminators_before);

    // kern_tlast early
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[1].override_pixel = 201;
    frame_kernels[1].override_last_enable = 1;
    frame_kernels[1].override_last = 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("early kernel last");
    expect_case("kern_tlast at tile 1 pixel 201", 6'b000100, 1, terminators_before);

    // kern_tlast missing at the end of a short tile
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[2].override_pixel = 255;
    frame_kernels[2].override_last_enable = 1;
    frame_kernels[2].override_last = 0;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("missing kernel last");
    expect_case("tile 2 without kern_tlast", 6'b000100, 1, terminators_before);

    // Wrong frame number on a kernel beat
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[1].override_pixel = 50;
    frame_kernels[1].override_user_enable = 1;
    frame_kernels[1].override_user = {2'(plan.number + 1), 1'b0};
    push_frame();
    send_frame(number++, width, height);
    wait_idle("kernel frame number");
    expect_case("kernel beat with a wrong frame number", 6'b001000, 0 + 1, terminators_before);

    // Early kern_tlast at the start of an output beat while the output is stalled
    terminators_before = model.terminators;
    set_rates(100, 100, 20);
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[1].override_pixel = 64;
    frame_kernels[1].override_last_enable = 1;
    frame_kernels[1].override_last = 1;
    push_frame();
    send_frame(number++, width, height);
    wait_idle("error under backpressure");
    set_rates(100, 100, 100);
    expect_case("kern_tlast at tile 1 pixel 64, out_tready mostly low", 6'b000100, 1,
                terminators_before);

    // Discards go on while out_tready is low, so neither source is held up
    terminators_before = model.terminators;
    set_rates(100, 100, 0);
    plan = new(number++, width, height);
    build_frame(plan);
    frame_kernels[0].override_pixel = 14;
    frame_kernels[0].override_last_enable = 1;
    frame_kernels[0].override_last = 1;
    push_frame();
    begin
      longint start = cycle;
      bit sent = 0;
      while (!sent) begin
        sent = 1;
        foreach (frame_fill[i]) if (!frame_fill[i].done) sent = 0;
        foreach (frame_kernels[i]) if (!frame_kernels[i].done) sent = 0;
        tick();
        if (cycle - start > 8000) begin
          fail("the sources were held up while the block discarded a frame with out_tready low");
          break;
        end
      end
      note($sformatf("discarded frame taken in %0d cycles with out_tready low", cycle - start));
    end
    tick(50);
    set_rates(100, 100, 100);
    send_frame(number++, width, height);
    wait_idle("discards with the output stalled");
    expect_case("kern_tlast at tile 0 pixel 14, out_tready low", 6'b000100, 1, terminators_before);

    // Tile 0 without fill_tlast runs into tile 1 while the last tile of the frame before is read
    terminators_before = model.terminators;
    configure(64, 32);
    send_frame(number++, 64, 32, CONTENT_RANDOM, KERNEL_EXTREME);
    plan = new(number++, 64, 32);
    build_frame(plan);
    frame_fill[0].beats = 2 * FULL_FILL;
    frame_fill.delete(1);
    push_frame();
    send_frame(number++, 64, 32);
    wait_idle("over-long tile");
    expect_case("tile 0 of 936 beats after a frame", 6'b000001, 0, terminators_before);
    configure(width, height);

    // Kernel stream skips a frame: the tile is older and is released
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    push_frame(1, 0);
    send_frame(number++, width, height);
    wait_idle("kernel stream ahead");
    expect_case("kernel stream one frame ahead", 6'b010000, 0, terminators_before);

    // Fill stream skips a frame: the kernel beat is older and is dropped
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    push_frame(0, 1);
    send_frame(number++, width, height);
    wait_idle("fill stream ahead");
    expect_case("fill stream one frame ahead", 6'b010000, 0, terminators_before);

    // Fill stream two frames ahead
    terminators_before = model.terminators;
    plan = new(number++, width, height);
    build_frame(plan);
    push_frame(0, 1);
    plan = new(number++, width, height);
    build_frame(plan);
    push_frame(0, 1);
    send_frame(number++, width, height);
    wait_idle("fill stream two ahead");
    expect_case("fill stream two frames ahead", 6'b010000, 0, terminators_before);

    // Core reset near a frame end, streams resume one frame apart
    for (int direction = 0; direction < 2; direction++) begin
      int resume = number + 1;
      longint base;
      string ahead = (direction == 0) ? "fill" : "kernel";
      terminators_before = model.terminators;
      send_frame(number, width, height);
      wait_frames_begun(frames_begun + 1, "frame before the reset");
      base = beats_taken;
      while (beats_taken - base < 300) tick();

      // Fill ahead drops the kernel frame, kernels ahead drop the tile frame
      switch_fill.delete();
      switch_kernels.delete();
      for (int f = resume; f < resume + 3; f++) begin
        frame_plan shape = new(f, width, height);
        build_frame(shape);
        if (!(direction == 0 && f == resume)) begin
          foreach (frame_fill[i]) switch_fill.push_back(frame_fill[i]);
        end
        if (!(direction == 1 && f == resume)) begin
          foreach (frame_kernels[i]) switch_kernels.push_back(frame_kernels[i]);
        end
      end
      switch_on_reset = 1;
      note($sformatf("core reset near the end of frame %0d, %s stream resumes a frame ahead",
                     number, ahead));
      core_reset_request = 1;
      tick(10);
      core_reset_request = 0;
      number = resume + 3;
      wait_idle("frames after the reset");
      expect_case($sformatf("streams one frame apart after a core reset (%s ahead)", ahead),
                  6'b010000, 0, terminators_before);
    end

    // Clears that meet a frame end, in both core_clk cycles of the cfg_clk cycle
    status_poll = 0;
    frame_done_autoclear = 0;
    clear_meets_frame_end(number++, width, height, 2);
    clear_meets_frame_end(number++, width, height, 1);
    report_frame_done();
    if (frame_done_reads_set == 0 || frame_done_reads_before_end == 0) begin
      fail("FRAME_DONE was not read on both sides of the frame ends");
    end

    kernel_hold(number);
  endtask

  // Empty the sources, as a run of its own or behind another
  function automatic void drop_sources();
    fill_jobs.delete();
    kern_jobs.delete();
    fill_current = null;
    kern_current = null;
    fill_presenting = 0;
    kern_presenting = 0;
    fill_gap_left = 0;
    kern_gap_left = 0;
  endfunction

  // Wait until the kernel port has refused an offered beat for a number of cycles in a row
  task automatic wait_kernel_stalled(string what, int quiet = 60, int limit = 20000);
    longint start = cycle;
    int refused = 0;
    while (refused < quiet) begin
      tick();
      refused = (kern_tvalid && !kern_tready) ? refused + 1 : 0;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: the kernel port never stalled", what));
        finish_run();
      end
    end
  endtask

  // Check the frames that began at the output after an edge, in order of their pictures
  // Every frame must come out whole and exact, except the one named as cut, which must end early
  // with a closing beat.
  task automatic expect_output_frames(string what, longint since, int sources [$],
                                      int frame_beats, int cut = -1);
    int found = 0;
    foreach (output_frames[i]) begin
      output_frame frame = output_frames[i];
      int expected;
      if (frame.start_edge <= since) continue;
      expected = (found < sources.size()) ? sources[found] : -1;
      found++;
      if (frame.pixel_source != expected || frame.kernel_source != expected) begin
        fail($sformatf("%s: output frame %0d has the pictures of frame %0d and the %s %0d, %s %0d",
                       what, found, frame.pixel_source, "kernels of frame", frame.kernel_source,
                       "expected frame", expected));
      end
      else if (expected == cut) begin
        if (!frame.ended || frame.closed || frame.beats >= frame_beats) begin
          fail($sformatf("%s: frame %0d came out with %0d beats and no closing beat", what,
                         expected, frame.beats));
        end
      end
      else if (!frame.closed || frame.broken || frame.beats != frame_beats) begin
        fail($sformatf("%s: frame %0d came out with %0d of %0d beats%s%s", what, expected,
                       frame.beats, frame_beats, frame.closed ? "" : ", not closed",
                       frame.broken ? ", not exact" : ""));
      end
    end
    if (found != sources.size()) begin
      fail($sformatf("%s: %0d frames began at the output, expected %0d", what, found,
                     sources.size()));
    end
  endtask

  // First kernel beat of a frame with kern_tlast, taken while the block resynchronizes
  // The port holds kern_tready low for two cycles behind that beat, and the queue writes the beat
  // in one of them. Holding the fill back 0 to 3 cycles moves the frame start between the phases.
  task automatic kernel_last_start(ref int number);
    int frame_beats = 96 * 16 / 4;
    bit [1:0] parities = 0;

    for (int variant = 0; variant < 6; variant++) begin
      bit last_start = variant != 4;
      bit stall = variant >= 4;
      int delay = stall ? 0 : variant;
      string what;
      frame_plan plan;
      fill_job first_tile;
      kernel_job first_kernels;
      longint reset_end;
      longint beats_before;
      longint kernels_before;
      int terminators_before;
      int outputs [$];
      bit [5:0] expected;

      if (stall) begin
        what = $sformatf("%s frame %0d, fill stopped after its first beat",
                         last_start ? "kern_tlast on the start of" : "ordinary start of",
                         number + 1);
      end
      else begin
        what = $sformatf("kern_tlast on the start of frame %0d, fill %0d cycles behind",
                         number + 1, delay);
      end

      // Frame 0 from both resets
      drop_sources();
      reset_both();
      set_rates(100, 100, 100);
      configure(96, 16);
      send_frame(number, 96, 16);
      wait_idle({what, ", frame before the reset"});
      clear_frame_done();

      // Frames 1 and 2 wait while core_rst_n is low for 3 cycles
      plan = new(number + 1, 96, 16);
      build_frame(plan);
      first_tile = frame_fill[0];
      first_kernels = frame_kernels[0];
      first_tile.hold = 1;
      first_kernels.hold = 1;
      if (last_start) begin
        first_kernels.override_pixel = 0;
        first_kernels.override_last_enable = 1;
        first_kernels.override_last = 1;
      end
      push_frame();
      send_frame(number + 2, 96, 16);
      note($sformatf("%s: core_rst_n low for 3 cycles", what));
      core_reset_request = 1;
      tick(3);
      core_reset_request = 0;
      tick(3);
      beats_before = beats_taken;
      kernels_before = kern_accepted;
      terminators_before = model.terminators;

      // Offer the kernels from the first cycle out of reset and the fill after the delay
      first_kernels.hold = 0;
      first_tile.hold = delay > 0;
      tick();
      reset_end = core_reset_end_edge;
      if (cycles_out_of_reset != 1 || !kern_tvalid) begin
        fail($sformatf("%s: first kernel beat offered %0d cycles after the core reset", what,
                       cycles_out_of_reset));
      end
      if (delay > 0) begin
        tick(delay - 1);
        first_tile.hold = 0;
      end

      // Stop the fill after the first beat of tile 0 until the kernel port stalls
      // The kernel port takes no frame start before the fill has shown its own, so the frame
      // cache offers that one beat.
      if (stall) begin
        longint start = cycle;
        int taken;
        while (first_tile.sent == 0) begin
          tick();
          if (cycle - start > 200) begin
            fail($sformatf("%s: the first fill beat was not taken", what));
            finish_run();
          end
        end
        fill_valid_percent = 0;
        wait_kernel_stalled(what);
        taken = int'(kern_accepted - kernels_before);
        note($sformatf("%s: the kernel port stalled after %0d beats", what, taken));
        if (taken != 129) begin
          fail($sformatf("%s: the kernel port took %0d beats before kern_tready stayed low, %s",
                         what, taken, "expected 129"));
        end
        fill_valid_percent = 100;
      end

      // Frame 1 ends without output
      if (last_start) begin
        longint start = cycle;
        while (!model.errors[ERR_KERN_LAST]) begin
          tick();
          if (cycle - start > 20000) begin
            fail($sformatf("%s: frame %0d never started", what, number + 1));
            finish_run();
          end
        end
        note($sformatf("%s: kernel frame start taken %0d cycles after the core reset, %s", what,
                       first_kernels.first_accept_edge - reset_end, "pixel 0 failed"));
        if (!stall) parities[(first_kernels.first_accept_edge - reset_end) % 2] = 1;
        tick(50);
        expect_frame_done(0, {what, ": FRAME_DONE after the failed frame start"});
        if (beats_taken != beats_before) begin
          fail($sformatf("%s: %0d output beats for a frame whose pixel 0 failed", what,
                         beats_taken - beats_before));
        end
      end
      wait_idle(what);

      // Flags, frame count and the frames at the output
      expected = last_start ? 6'(1 << ERR_KERN_LAST) : 6'b0;
      if (model.errors !== expected || model.frame_count != 3) begin
        fail($sformatf("%s: the scenario should raise %s and count 3 frame starts, %s %s and %0d",
                       what, error_names(expected), "the reference gives",
                       error_names(model.errors), model.frame_count));
      end
      expect_register(ADDR_STATUS, 32'(expected), {what, ": STATUS"});
      check_quiet_registers(what, 0);
      if (model.terminators != terminators_before) begin
        fail($sformatf("%s: %0d closing beats, expected none", what,
                       model.terminators - terminators_before));
      end
      outputs.delete();
      if (!last_start) outputs.push_back(number + 1);
      outputs.push_back(number + 2);
      expect_output_frames(what, reset_end, outputs, frame_beats);
      if (beats_taken - beats_before != longint'(outputs.size() * frame_beats)) begin
        fail($sformatf("%s: %0d output beats after the core reset, expected %0d", what,
                       beats_taken - beats_before, outputs.size() * frame_beats));
      end
      note($sformatf("%s: %0d output beats after the core reset", what,
                     beats_taken - beats_before));
      number += 3;
    end
    if (parities != 2'b11) begin
      fail("the kernel frame start with kern_tlast was taken in one phase only");
    end
  endtask

  // Beat with kern_tuser[0] inside a frame, kept at the queue head as a frame-start candidate
  // The NPU sends a beat every four cycles so that the error is found before the end of tile 1,
  // and then pauses, so that the port waits in front of tile 2 with the kern_tlast beat in its
  // register.
  task automatic kernel_user_start(ref int number);
    int frame_beats = 96 * 16 / 4;
    int pixel = 500;
    string what = $sformatf("kern_tuser[0] at tile 1 pixel %0d of frame %0d, NPU pausing after %s",
                            pixel, number + 1, "the tile");
    frame_plan plan;
    kernel_job flagged_tile;
    kernel_job next_tile;
    fill_job next_start;
    longint since;
    longint kernels_before;
    longint start;
    int taken;
    int terminators_before;

    // Frame 0 from both resets
    drop_sources();
    reset_both();
    set_rates(100, 100, 100);
    configure(96, 16);
    send_frame(number, 96, 16);
    wait_idle({what, ", frame before"});
    since = cycle;
    terminators_before = model.terminators;

    // Frame 1 with the flagged beat, frame 2 held at tile 0
    kern_gap_cycles = 3;
    plan = new(number + 1, 96, 16);
    build_frame(plan);
    flagged_tile = frame_kernels[1];
    next_tile = frame_kernels[2];
    flagged_tile.override_pixel = pixel;
    flagged_tile.override_user_enable = 1;
    flagged_tile.override_user = {2'(plan.number), 1'b1};
    next_tile.hold = 1;
    push_frame();
    plan = new(number + 2, 96, 16);
    build_frame(plan);
    next_start = frame_fill[0];
    next_start.hold = 1;
    push_frame();
    start = cycle;
    while (flagged_tile.sent < pixel) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("%s: the flagged beat was never offered", what));
        finish_run();
      end
    end
    kernels_before = kern_accepted;
    while (!flagged_tile.done) begin
      tick();
      if (cycle - start > 20000) begin
        fail($sformatf("%s: tile 1 of the kernels was not taken", what));
        finish_run();
      end
    end
    if (!model.errors[ERR_KERN_USER]) begin
      fail($sformatf("%s: the reference raised no error before the end of tile 1", what));
    end
    note($sformatf("%s: kernels of tile 1 taken, NPU pauses for 200 cycles", what));
    tick(200);
    next_tile.hold = 0;
    wait_kernel_stalled(what);
    taken = int'(kern_accepted - kernels_before);
    note($sformatf("%s: the kernel port stalled after %0d beats", what, taken));
    if (taken != 129) begin
      fail($sformatf("%s: the kernel port took %0d beats before kern_tready stayed low, %s", what,
                     taken, "expected 129"));
    end
    next_start.hold = 0;
    kern_gap_cycles = 0;
    wait_idle(what);

    // Flags, the closing beat and the frames at the output
    if (model.errors !== 6'b011000 || model.terminators - terminators_before != 1) begin
      fail($sformatf("%s: the scenario should raise %s with one closing beat, %s %s and %0d", what,
                     error_names(6'b011000), "the reference gives", error_names(model.errors),
                     model.terminators - terminators_before));
    end
    expect_register(ADDR_STATUS, 32'b011000, {what, ": STATUS"});
    check_quiet_registers(what, 0);
    expect_output_frames(what, since, {number + 1, number + 2}, frame_beats, number + 1);
    number += 3;
  endtask

  // Kernel beats behind which the port holds kern_tready low while it resynchronizes
  task automatic kernel_hold(int number);
    bit running_notes = frame_notes;
    note("kernel beats held in the port register while the block resynchronizes, 96x16 frames");
    cycle_limit = cycle + 120000;
    status_poll = 0;
    frame_done_autoclear = 0;
    frame_notes = 1;
    kernel_last_start(number);
    kernel_user_start(number);
    frame_notes = running_notes;
  endtask

  task automatic run_kernel_hold();
    kernel_hold(0);
  endtask

  // Wait until the fill source offers a beat that the block has not taken for a while
  task automatic wait_fill_stalled(string what, int quiet = 60, int limit = 20000);
    longint start = cycle;
    while (!(fill_current != null && cycle + 1 - last_fill_edge > quiet)) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%s: the fill never stalled", what));
        finish_run();
      end
    end
  endtask

  // Refuse a size at the next frame start, which runs at the size before it
  task automatic refuse_size(int width, int height, ref int number);
    frame_plan plan = new(number++, model.active_width, model.active_height);
    string what = $sformatf("%0dx%0d refused at the start of frame %0d", width, height,
                            plan.number);
    plan.config_error = 1;
    axil_write(ADDR_FRAME_SIZE, size_word(width, height));
    expect_register(ADDR_STATUS, 32'h100, {what, ": PENDING before the frame"});
    build_frame(plan);
    push_frame();
    wait_idle(what);
    note($sformatf("%s, frame ran at %0dx%0d", what, plan.width, plan.height));
    check_quiet_registers(what, 0);
    clear_status();
  endtask

  // Frames under core resets that leave the fill stream ahead
  // The NPU holds back the next frame while the frame cache runs ahead until both tile buffers
  // and the skid buffer are full. The first reset comes there. The second comes while the block
  // discards the held frame's kernel beats, with the next tiles resident and the skid full again.
  // A size of fewer than three tiles is refused first, and the frames then keep the size before.
  task automatic realign_case(int width, int height, int resets, ref int number);
    int tiles = tile_count(width, height);
    int held;
    string what = $sformatf("%0dx%0d frames (tiles %0d, core resets %0d)", width, height, tiles,
                            resets);
    kernel_job held_kernels;
    longint start;
    int frames_before;

    // Align on one frame
    if (tiles < MIN_TILES) begin
      int running_width = model.active_width;
      int running_height = model.active_height;
      refuse_size(width, height, number);
      width = running_width;
      height = running_height;
      configure(width, height);
      note($sformatf("%s: size refused, the frames go on at %0dx%0d", what, width, height));
    end
    else begin
      note($sformatf("%s: frame %0d aligned first", what, number));
      configure(width, height);
      send_frame(number++, width, height);
      wait_idle($sformatf("%s, aligned frame", what));
    end
    clear_status();
    check_quiet_registers($sformatf("%s, before the resets", what), tiles < MIN_TILES);

    // Hold the NPU at the next frame and let the fill run ahead
    held = number;
    frames_before = frames_begun;
    for (int f = 0; f < 6; f++) begin
      frame_plan plan = new(number++, width, height);
      build_frame(plan);
      if (f == 0) begin
        held_kernels = frame_kernels[0];
        held_kernels.hold = 1;
      end
      push_frame();
    end
    wait_fill_stalled(what);
    note($sformatf("%s: fill stalled while the NPU holds frame %0d, core reset", what, held));
    pulse_core_reset(8);
    held_kernels.hold = 0;

    // Reset again while the block discards the held frame's kernel beats
    if (resets > 1) begin
      start = cycle;
      while (!model.errors[ERR_FRAME_NUMBER]) begin
        tick();
        if (cycle - start > 20000) begin
          fail($sformatf("%s: no frame number mismatch after the first reset", what));
          finish_run();
        end
      end
      wait_fill_stalled(what);
      if (kern_current == null || kern_current.source_frame != held) begin
        fail($sformatf("%s: the NPU had left frame %0d before the second reset", what, held));
      end
      note($sformatf("%s: fill stalled again while kernel beats of frame %0d are discarded, %s",
                     what, held, "core reset"));
      pulse_core_reset(8);
    end

    // Let both sources drain, or flush them with a reset
    start = cycle;
    while (!(sources_empty() && model.beats.size() == 0 && cycle + 1 - last_activity_edge > 400))
    begin
      tick();
      if (cycle - start > 40000) break;
    end
    if (!sources_empty() || model.beats.size() > 0) begin
      fail($sformatf("%s: the sources did not drain, %0d kernel beats in the bench's model", what,
                     model.kernels.size()));
      switch_fill.delete();
      switch_kernels.delete();
      switch_on_reset = 1;
      pulse_core_reset(8);
      tick(400);
    end
    else begin
      check_quiet_registers($sformatf("%s, after the resets", what), 0);
    end
    note($sformatf("%s: %0d frames of 6 started at the output after the held one", what,
                   frames_begun - frames_before));
    clear_status();
  endtask

  task automatic run_realign();
    int number = 0;
    int widths [2] = '{64, 32};
    int heights [2] = '{24, 40};
    note("frames of fewer than three tiles refused, realignment after core resets");
    cycle_limit = 400000;
    set_rates(100, 100, 100);
    configure(32, 40);
    send_frame(number++, 32, 40);
    wait_idle("first frame");
    realign_case(32, 8, 1, number);
    realign_case(32, 16, 1, number);
    realign_case(64, 8, 1, number);
    realign_case(64, 8, 2, number);
    realign_case(96, 8, 2, number);

    note("the other sizes of fewer than three tiles, and the smallest sizes taken");
    refuse_size(32, 24, number);
    refuse_size(32, 32, number);
    refuse_size(64, 16, number);
    for (int i = 0; i < 2; i++) begin
      configure(widths[i], heights[i]);
      send_frame(number++, widths[i], heights[i]);
      wait_idle($sformatf("%0dx%0d frame", widths[i], heights[i]));
      check_quiet_registers($sformatf("after a %0dx%0d frame", widths[i], heights[i]), 0);
    end

    // Repeat core resets with either stream ahead, each case from both resets
    resets_ahead(1);
    resets_ahead(0);
  endtask

  // Push frames on demand, so that neither source runs dry before the last one
  int feed_number = 0;
  int feed_last = 1 << 30;
  int feed_width = 96;
  int feed_height = 16;

  function automatic void feed_frames();
    while ((fill_jobs.size() < 3 || kern_jobs.size() < 3) && feed_number <= feed_last) begin
      send_frame(feed_number++, feed_width, feed_height);
    end
  endfunction

  // Check that the sources' next frame starts stay within one frame of each other
  bit distance_check = 0;
  bit distance_failed = 0;

  task automatic tick_feeding(int count = 1);
    repeat (count) begin
      feed_frames();
      tick();
      if (distance_check && !distance_failed) begin
        int fill_next = next_fill_start();
        int kernel_next = next_kernel_start();
        if (fill_next >= 0 && kernel_next >= 0 &&
            (fill_next - kernel_next > 1 || kernel_next - fill_next > 1)) begin
          distance_failed = 1;
          fail($sformatf("next frame starts two or more frames apart: fill %0d, %s %0d, %s %0d",
                         fill_next, "kernels", kernel_next, "after core reset",
                         core_resets_seen - reset_count_base));
        end
      end
    end
  endtask

  // Repeated core resets while one stream runs ahead of the other
  // A block that takes a frame start without knowing where the other stream is drops the leading
  // stream's start at each reset and moves that stream on by one frame, until a distance of four
  // frames reads as none.
  task automatic resets_ahead(bit fill_ahead);
    int resets = 5;
    int spacing = fill_ahead ? 1600 : 2000;
    int frame_beats;
    int frames_before;
    int resets_before;
    int positions_before;
    int resume;
    int last;
    int expected;
    int found = 0;
    longint start;
    string what = fill_ahead ? "fill ahead" : "kernels ahead";

    // Start from both resets with empty sources, as a run of its own or behind another
    drop_sources();
    mispaired_frame = -1;
    reset_both();
    feed_number = 0;
    feed_last = 1 << 30;
    feed_width = 96;
    feed_height = fill_ahead ? 16 : 8;
    frame_beats = feed_width * feed_height / 4;
    frames_before = frames_begun;
    resets_before = core_resets_seen;
    reset_count_base = resets_before;
    positions_before = resume_fill.size();
    cycle_limit = cycle + (fill_ahead ? 160000 : 240000);
    set_rates(100, 100, 100);
    fill_gap_cycles = fill_ahead ? 0 : 7;
    kern_gap_cycles = fill_ahead ? 3 : 0;
    frame_notes = 1;
    distance_check = 1;
    distance_failed = 0;
    note($sformatf("%0dx%0d frames, %s, a fill beat every %0d cycles and a kernel beat every %0d",
                   feed_width, feed_height, what, fill_gap_cycles + 1, kern_gap_cycles + 1));
    configure(feed_width, feed_height);

    // Run frame 0 and wait for frame 1 at the output
    start = cycle;
    while (frames_begun < frames_before + 2) begin
      tick_feeding();
      if (cycle - start > 40000) begin
        fail($sformatf("%s: frame 1 never began at the output", what));
        finish_run();
      end
    end
    note($sformatf("%s: frame 1 begins at the output, %0d frames sent so far", what, feed_number));
    tick_feeding(99);

    // Space the resets from the release before (fill ahead) or from the assertion before
    for (int r = 1; r <= resets; r++) begin
      note($sformatf("%s: core_rst_n low for 3 cycles, reset %0d of %0d", what, r, resets));
      core_reset_request = 1;
      tick_feeding(3);
      core_reset_request = 0;
      if (r < resets) tick_feeding(fill_ahead ? spacing : spacing - 3);
    end
    start = cycle;
    while (core_resets_seen < resets_before + resets) begin
      tick_feeding();
      if (cycle - start > 20) begin
        fail($sformatf("%s: %0d of %0d core resets acted", what, core_resets_seen - resets_before,
                       resets));
        finish_run();
      end
    end

    // Expect output to resume at the later of the two next frame starts at the last reset
    if (resume_fill.size() != positions_before + resets || resume_fill[$] < 0 ||
        resume_kernel[$] < 0) begin
      fail($sformatf("%s: no frame start left in a source at the last reset", what));
      finish_run();
    end
    resume = (resume_fill[$] > resume_kernel[$]) ? resume_fill[$] : resume_kernel[$];
    last = (resume + 1 > feed_number - 1) ? resume + 1 : feed_number - 1;
    feed_last = last;
    note($sformatf("%s: next frame starts after the last reset: fill %0d, %s %0d, %s %0d %s %0d",
                   what, resume_fill[$], "kernels", resume_kernel[$],
                   "so output must resume with frame", resume, "and go on to frame", last));

    // Wait for both streams to drain within the limit
    start = cycle;
    while (!(sources_empty() && feed_number > feed_last && model.beats.size() == 0 &&
             cycle + 1 - last_activity_edge > 400)) begin
      tick_feeding();
      if (cycle - start > 120000) begin
        fail($sformatf("%s: the streams did not drain, fill at %s, kernels at %s, %0d %s", what,
                       fill_position(), kernel_position(), model.beats.size(),
                       "expected beats left"));
        break;
      end
    end

    // Check the frames after the last reset, in order from the resume frame and each whole
    expected = resume;
    foreach (output_frames[i]) begin
      output_frame frame = output_frames[i];
      if (frame.resets != resets_before + resets) continue;
      if (found == 0) begin
        note($sformatf("%s: output resumed at edge %0d with the pictures of frame %0d and %s %0d",
                       what, frame.start_edge, frame.pixel_source, "the kernels of frame",
                       frame.kernel_source));
      end
      if (frame.pixel_source != expected || frame.kernel_source != expected) begin
        fail($sformatf("%s: output frame %0d after the last reset %s %0d %s %0d, %s %0d", what,
                       found, "has the pictures of frame", frame.pixel_source,
                       "and the kernels of frame", frame.kernel_source, "expected frame",
                       expected));
      end
      else if (!frame.closed || frame.broken || frame.beats != frame_beats) begin
        fail($sformatf("%s: frame %0d came out with %0d of %0d beats%s%s", what, expected,
                       frame.beats, frame_beats, frame.closed ? "" : ", not closed",
                       frame.broken ? ", not exact" : ""));
      end
      else begin
        note($sformatf("%s: frame %0d came out whole, %0d beats", what, expected, frame.beats));
      end
      found++;
      expected = frame.pixel_source + 1;
    end
    if (found < 2 || expected != last + 1) begin
      fail($sformatf("%s: frames %0d to %0d expected after the last reset, %0d %s %0d", what,
                     resume, last, found, "came out, the last with the pictures of frame",
                     expected - 1));
    end
    check_quiet_registers($sformatf("%s, after the frames", what), 0);
    note($sformatf("%s: %0d frames sent, %0d began at the output, %0d after the last reset", what,
                   feed_number, frames_begun - frames_before, found));
    frame_notes = 0;
    distance_check = 0;
    fill_gap_cycles = 0;
    kern_gap_cycles = 0;
  endtask

  task automatic run_resets_fill_ahead();
    resets_ahead(1);
  endtask

  task automatic run_resets_kernels_ahead();
    resets_ahead(0);
  endtask

  // Main
  initial begin : main
    int seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    period_ns = clock_period();
    if ($value$plusargs("seed=%d", seed_value)) run_seed = seed_value;
    random_state = random_state ^ (64'(run_seed) * 64'h9E37_79B9_7F4A_7C15);
    note($sformatf("core_clk period %0.3f ns, seed %0d", period_ns, run_seed));

    // Both resets from time 0
    reset_both();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "limits": run_limits();
      "size_change": run_size_change();
      "registers": run_registers();
      "commit": run_commit();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "framing": run_framing();
      "realign": run_realign();
      "resets_fill_ahead": run_resets_fill_ahead();
      "resets_kernels_ahead": run_resets_kernels_ahead();
      "kernel_hold": run_kernel_hold();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.beats.size() > 0) begin
      fail($sformatf("%0d expected beats never came out", model.beats.size()));
    end
    finish_run();
  end

endmodule
