// Sampler testbench package

package frc_tb_pkg;

  localparam int TAPS = 5;
  localparam int FULL_FILL = 468;
  localparam int SHORT_FILL = 396;
  localparam int COUNT_LIMIT = 511;
  localparam int TILE_WIDTH = 32;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_FRAME_SIZE = 8'h04;
  localparam bit [7:0] ADDR_ACTIVE_SIZE = 8'h08;
  localparam bit [7:0] ADDR_STATUS = 8'h0C;
  localparam bit [7:0] ADDR_FRAME_COUNT = 8'h10;
  localparam bit [31:0] ID_VALUE = 32'h4652_4302;
  localparam bit [31:0] SIZE_MASK = 32'h0FF8_0FE0;
  localparam int RESET_WIDTH = 3840;
  localparam int RESET_HEIGHT = 2160;

  // STATUS bits
  localparam int ERR_FILL_COUNT = 0;
  localparam int ERR_FILL_USER = 1;
  localparam int ERR_KERN_LAST = 2;
  localparam int ERR_KERN_USER = 3;
  localparam int ERR_FRAME_NUMBER = 4;
  localparam int ERR_CONFIG = 5;
  localparam int PENDING_BIT = 8;
  localparam int FRAME_DONE_BIT = 9;
  localparam bit [31:0] STATUS_FIELDS = 32'h0000_033F;

  // Picture contents
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_EXTREME = 1;
  localparam int CONTENT_RAMP = 2;
  localparam int CONTENT_HIGH = 3;
  localparam int CONTENT_LOW = 4;

  // Kernel styles
  localparam int KERNEL_SMOOTH = 0;
  localparam int KERNEL_RANDOM = 1;
  localparam int KERNEL_EXTREME = 2;
  localparam int KERNEL_MIXED = 3;
  localparam int KERNEL_CLAMP = 4;

  function automatic bit [31:0] size_word(int width, int height);
    bit [31:0] word;
    word[11:0] = 12'(width);
    word[27:16] = 12'(height);
    return word;
  endfunction

  localparam int MIN_TILES = 3;

  function automatic int tile_count(int width, int height);
    return (width / TILE_WIDTH) * ((height + 15) / 16);
  endfunction

  // A frame start takes a size in range that holds at least three tiles
  function automatic bit size_accepted(bit [31:0] word);
    int width = int'(word[11:0]);
    int height = int'(word[27:16]);
    if (width == 0 || width > 3840 || height == 0 || height > 2160) return 0;
    return tile_count(width, height) >= MIN_TILES;
  endfunction

  function automatic string error_names(bit [5:0] bits);
    string text = "";
    string names [6] = '{"FILL_COUNT", "FILL_USER", "KERN_LAST", "KERN_USER", "FRAME_NUMBER",
                         "CONFIG"};
    for (int i = 0; i < 6; i++) begin
      if (bits[i]) text = {text, (text == "") ? "" : "|", names[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

  // Integer hash for synthetic pictures
  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Pixel of frame A (plane 0) or B (plane 1) with edge extension
  function automatic int picture_pixel(int content, int seed, int plane, int row, int column,
                                       int width, int height);
    bit [31:0] hash;
    if (row < 0) row = 0;
    if (row > height - 1) row = height - 1;
    if (column < 0) column = 0;
    if (column > width - 1) column = width - 1;
    hash = mix32(mix32(32'(seed) ^ (32'(plane) << 30)) ^ (32'(row) << 12) ^ 32'(column));
    case (content)
      CONTENT_EXTREME: begin
        if (hash[3:0] == 0) return 1;
        if (hash[3:0] == 1) return 1022;
        return hash[4] ? 1023 : 0;
      end
      CONTENT_RAMP: return (7 * row + 3 * column + 300 * plane) % 1024;
      CONTENT_HIGH: return 1023;
      CONTENT_LOW: return 0;
      default: return int'(hash[9:0]);
    endcase
  endfunction

  // Bookkeeping classes

  class frame_plan;
    int number = 0;
    int width = 0;
    int height = 0;
    bit config_error = 0;
    bit resolved = 1;

    function new(int number, int width, int height);
      this.number = number;
      this.width = width;
      this.height = height;
    endfunction
  endclass

  class tile_record;
    logic [255:0] beat [FULL_FILL];
    int count = 0;
    bit start = 0;
    bit [1:0] frame = 0;
    int source_frame = -1;
    frame_plan plan;
  endclass

  class kernel_record;
    logic [191:0] data = '0;
    bit last = 0;
    bit [2:0] user = 0;
    int source_frame = -1;
    longint accept_edge = 0;
  endclass

  class expected_beat;
    logic [39:0] data = '0;
    bit last = 0;
    bit [1:0] user = 0;
    int frame_serial = 0;
    int tile = 0;
    int first_pixel = 0;
    int pixels = 0;
    bit terminator = 0;
    bit mispaired = 0;
    int kernel_frame = -1;
    int pixel_frame = -1;
    int pixel_source = -1;
    int kernel_source = -1;
    longint accept_edge [4] = '{default: 0};
  endclass

  // Frame as it came out of the block
  class output_frame;
    int pixel_source = -1;
    int kernel_source = -1;
    int beats = 0;
    int resets = 0;
    bit ended = 0;
    bit closed = 0;
    bit broken = 0;
    longint start_edge = 0;
  endclass

  class fill_job;
    int tile = 0;
    int origin_x = 0;
    int origin_y = 0;
    int width = 0;
    int height = 0;
    int beats = 0;
    bit start = 0;
    bit [1:0] frame_tag = 0;
    int source_frame = -1;
    int content = 0;
    int seed = 0;
    frame_plan plan;
    bit hold = 0;
    int sent = 0;
    bit done = 0;
  endclass

  class kernel_job;
    int tile = 0;
    int pixels = 0;
    bit first_tile = 0;
    bit [1:0] frame_tag = 0;
    int source_frame = -1;
    int style = 0;
    int override_pixel = -1;
    bit override_user_enable = 0;
    bit [2:0] override_user = 0;
    bit override_last_enable = 0;
    bit override_last = 0;
    bit hold = 0;
    int sent = 0;
    bit done = 0;
    longint first_accept_edge = -1;
  endclass

  class axil_item;
    bit [7:0] addr = 0;
    bit [31:0] data = 0;
    bit [3:0] strb = 4'hF;
    int addr_delay = 0;
    int data_delay = 0;
    bit addr_done = 0;
    bit data_done = 0;
    bit done = 0;
    bit lost = 0;
    longint addr_edge = -1;
    longint data_edge = -1;
    longint land_edge = -1;
    bit [31:0] rdata = 0;
    bit exact = 0;
    bit [31:0] expected = 0;
    bit frame_done = 0;
  endclass

  // Arithmetic

  function automatic longint wrap_signed(longint value, int bits);
    longint modulus = longint'(1) << bits;
    longint result = value & (modulus - 1);
    if (result >= (modulus >>> 1)) result = result - modulus;
    return result;
  endfunction

  function automatic int clamp_offset(logic [5:0] field);
    int value = int'($signed(field));
    if (value < -16) return -16;
    if (value > 16) return 16;
    return value;
  endfunction

  function automatic int tap(logic [191:0] kernel, int offset);
    logic [7:0] field = kernel[offset +: 8];
    return int'($signed(field));
  endfunction

  // Horizontal sum H of one frame, read through the bank view of the tile
  function automatic longint frame_sum(tile_record tile, logic [191:0] kernel, int plane, int x,
                                       int y);
    int base = 80 * plane;
    int dx = clamp_offset(kernel[160 + 12 * plane +: 6]);
    int dy = clamp_offset(kernel[166 + 12 * plane +: 6]);
    int r = y + dy + 16;
    int c = x + dx + 22;
    int block = c >> 3;
    int shift = c & 7;
    longint vertical [TAPS];
    longint horizontal = 0;

    for (int j = 0; j < TAPS; j++) begin
      longint sum = 0;
      for (int i = 0; i < TAPS; i++) begin
        int row = r + i;
        logic [255:0] word = tile.beat[18 * (row >> 1) + 2 * block + plane];
        logic [9:0] pixel = word[120 * (row & 1) + 10 * (shift + j) +: 10];
        sum += longint'(tap(kernel, base + 8 * i)) * longint'(pixel);
      end
      vertical[j] = wrap_signed(sum, 21);
    end
    for (int j = 0; j < TAPS; j++) begin
      horizontal += longint'(tap(kernel, base + 40 + 8 * j)) * vertical[j];
    end
    return wrap_signed(horizontal, 32);
  endfunction

  // Output pixel before the clamp, so that callers can see which end was hit
  function automatic longint unclamped_pixel(tile_record tile, logic [191:0] kernel, int x,
                                             int y);
    longint sum_a = frame_sum(tile, kernel, 0, x, y);
    longint sum_b = frame_sum(tile, kernel, 1, x, y);
    longint weight = longint'(kernel[191:184]);
    longint blend = wrap_signed(256 * sum_b + weight * (sum_a - sum_b), 42);
    return (blend + (longint'(1) << 19)) >>> 20;
  endfunction

  function automatic int clamp_pixel(longint value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return int'(value);
  endfunction

  // Reference model of the sequencer, the datapath and the packer, in transfer order
  class sampler_model;
    typedef enum {RESYNC, WAIT_FRAME, RUN} state_e;

    state_e state = RESYNC;
    tile_record tiles [$];
    tile_record filling;
    kernel_record kernels [$];
    expected_beat beats [$];
    expected_beat partial;
    string issues [$];
    string notes [$];

    // Running frame
    int active_width = RESET_WIDTH;
    int active_height = RESET_HEIGHT;
    frame_plan plan;
    tile_record current;
    bit [1:0] frame_number = 0;
    int tile_index = 0;
    int x = 0;
    int y = 0;
    bit tile_checked = 0;
    int issued = 0;
    int frame_serial = 0;
    bit first_after_reset = 1;
    bit kernel_first_after_frame = 0;
    bit tile_first_after_frame = 0;

    // Configuration side, used when a frame has no plan
    bit [31:0] pending_size = size_word(RESET_WIDTH, RESET_HEIGHT);
    bit dirty = 0;

    // Registers in the cfg domain
    bit [5:0] errors = 0;
    bit [5:0] maybe_errors = 0;
    longint frame_count = 0;

    // Statistics
    int pixels_issued = 0;
    int clamped_low = 0;
    int clamped_high = 0;
    int terminators = 0;

    function void core_reset();
      tiles.delete();
      kernels.delete();
      beats.delete();
      filling = null;
      partial = null;
      current = null;
      plan = null;
      state = RESYNC;
      active_width = RESET_WIDTH;
      active_height = RESET_HEIGHT;
      first_after_reset = 1;
      kernel_first_after_frame = 0;
      tile_first_after_frame = 0;
      notes.push_back("core reset: tiles, kernel beats and output beats dropped");
    endfunction

    function void cfg_reset();
      pending_size = size_word(RESET_WIDTH, RESET_HEIGHT);
      dirty = 0;
      errors = 0;
      maybe_errors = 0;
      frame_count = 0;
    endfunction

    function void write_size(bit [31:0] word);
      pending_size = word;
      dirty = 1;
    endfunction

    function void flag(int index, string reason);
      errors[index] = 1;
      notes.push_back($sformatf("expect %s: %s", error_names(6'(1 << index)), reason));
    endfunction

    function void flag_maybe(int index, string reason);
      maybe_errors[index] = 1;
      notes.push_back($sformatf("may see %s: %s", error_names(6'(1 << index)), reason));
    endfunction

    function void add_fill(logic [255:0] data, bit last, bit [2:0] user, frame_plan job_plan,
                          int source_frame = -1);
      if (filling == null) begin
        filling = new();
        filling.start = user[0];
        filling.frame = user[2:1];
        filling.source_frame = source_frame;
        filling.plan = job_plan;
        filling.count = 0;
      end
      if (filling.count < FULL_FILL) filling.beat[filling.count] = data;
      if (filling.count < COUNT_LIMIT) filling.count++;
      if (last) begin
        tiles.push_back(filling);
        filling = null;
      end
    endfunction

    function void add_kernel(logic [191:0] data, bit last, bit [2:0] user, longint clock_edge,
                            int source_frame = -1);
      kernel_record record = new();
      record.data = data;
      record.last = last;
      record.user = user;
      record.source_frame = source_frame;
      record.accept_edge = clock_edge;
      kernels.push_back(record);
    endfunction

    function int tiles_across();
      return active_width / TILE_WIDTH;
    endfunction

    function int tile_rows();
      return (active_height + 15) / 16;
    endfunction

    function int tile_height(int index);
      int row = index / tiles_across();
      return (row == tile_rows() - 1 && active_height % 16 == 8) ? 8 : 16;
    endfunction

    function void step();
      int guard = 0;
      while (advance()) begin
        guard++;
        if (guard > 100000) begin
          issues.push_back("model made no progress");
          break;
        end
      end
    endfunction

    function bit advance();
      if (state == RUN) return run_pixel();
      return frame_boundary();
    endfunction

    // Head flags: -1 with no head
    function int kernel_head_starts();
      if (kernels.size() == 0) return -1;
      return int'(kernels[0].user[0]);
    endfunction

    function int tile_head_starts();
      if (tiles.size() == 0) return -1;
      return int'(tiles[0].start);
    endfunction

    // WAIT_FRAME and RESYNC
    function bit frame_boundary();
      if (kernel_head_starts() == 0) begin
        if (state == WAIT_FRAME) begin
          flag(ERR_KERN_USER, "frame must start with kern_tuser[0]");
          state = RESYNC;
        end
        else if (kernel_first_after_frame) begin
          flag_maybe(ERR_KERN_USER, "both streams wrong after a frame");
        end
        kernel_first_after_frame = 0;
        void'(kernels.pop_front());
        return 1;
      end
      if (kernels.size() > 0) kernel_first_after_frame = 0;

      if (tile_head_starts() == 0) begin
        if (state == WAIT_FRAME) begin
          flag(ERR_FILL_USER, "frame must start with fill_tuser[0]");
          state = RESYNC;
        end
        else if (tile_first_after_frame) begin
          flag_maybe(ERR_FILL_USER, "both streams wrong after a frame");
        end
        tile_first_after_frame = 0;
        void'(tiles.pop_front());
        return 1;
      end
      if (tiles.size() > 0) tile_first_after_frame = 0;

      if (kernels.size() == 0 || tiles.size() == 0) return 0;

      if (kernels[0].user[2:1] != tiles[0].frame) begin
        bit [1:0] distance = tiles[0].frame - kernels[0].user[2:1];
        flag(ERR_FRAME_NUMBER, $sformatf("tile frame %0d, kernel frame %0d", tiles[0].frame,
                                         kernels[0].user[2:1]));
        if (distance == 1 || distance == 2) void'(kernels.pop_front());
        else void'(tiles.pop_front());
        state = RESYNC;
        return 1;
      end

      start_frame();
      return 1;
    endfunction

    function void start_frame();
      tile_record tile = tiles.pop_front();
      int expected_count;

      // Commit
      plan = tile.plan;
      if (plan != null) begin
        active_width = plan.width;
        active_height = plan.height;
        if (plan.config_error) flag(ERR_CONFIG, "size out of range at the commit");
        dirty = 0;
      end
      else if (dirty || first_after_reset) begin
        if (size_accepted(pending_size)) begin
          active_width = int'(pending_size[11:0]);
          active_height = int'(pending_size[27:16]);
        end
        else begin
          flag(ERR_CONFIG, "size out of range at the commit");
        end
        dirty = 0;
      end
      first_after_reset = 0;
      frame_count++;
      frame_serial++;
      notes.push_back($sformatf("frame start %0d, frame number %0d, %0dx%0d", frame_serial,
                                tile.frame, active_width, active_height));

      // Pixel 0 is checked in the same slot, and a failure there drops both heads
      expected_count = (active_height == 8) ? SHORT_FILL : FULL_FILL;
      if (tile.count != expected_count || kernels[0].last) begin
        if (tile.count != expected_count) begin
          flag(ERR_FILL_COUNT, $sformatf("tile 0 with %0d beats", tile.count));
        end
        if (kernels[0].last) flag(ERR_KERN_LAST, "kern_tlast on pixel 0");
        void'(kernels.pop_front());
        current = null;
        state = RESYNC;
        return;
      end
      current = tile;
      frame_number = tile.frame;
      tile_index = 0;
      x = 0;
      y = 0;
      tile_checked = 1;
      issued = 0;
      state = RUN;
    endfunction

    // Close the frame on an error, with a terminator when a pixel went out
    function void close_frame();
      if (issued > 0) begin
        terminators++;
        if (partial == null) begin
          partial = new();
          partial.data = 0;
          partial.user = 0;
          partial.pixels = 0;
          partial.frame_serial = frame_serial;
          partial.tile = tile_index;
          partial.first_pixel = 32 * y + x;
        end
        partial.last = 1;
        partial.user[1] = 1;
        partial.terminator = 1;
        beats.push_back(partial);
        partial = null;
      end
      current = null;
      state = RESYNC;
    endfunction

    function bit run_pixel();
      kernel_record kernel;
      int height;
      bit first;
      bit last_of_tile;
      bit last_of_frame;
      bit kernel_user_bad;
      bit kernel_last_bad;

      // Tile start: the tile is checked on its own, before the kernel beat of its first pixel
      // A failing tile closes the frame, so that beat is never checked and sets no flag.
      if (!tile_checked) begin
        tile_record tile;
        int expected_count;
        bit count_bad;
        bit user_bad;
        if (plan != null) begin
          if (!plan.resolved) return 0;
          active_width = plan.width;
          active_height = plan.height;
        end
        if (tiles.size() == 0) return 0;
        tile = tiles[0];
        expected_count = (tile_height(tile_index) == 8) ? SHORT_FILL : FULL_FILL;
        count_bad = tile.count != expected_count;
        user_bad = tile.start || tile.frame != frame_number;
        if (count_bad || user_bad) begin
          if (count_bad) flag(ERR_FILL_COUNT, $sformatf("tile %0d with %0d beats", tile_index,
                                                        tile.count));
          if (user_bad) flag(ERR_FILL_USER, $sformatf("tile %0d start %0d frame %0d",
                                                      tile_index, tile.start, tile.frame));
          close_frame();
          if (!tile.start) void'(tiles.pop_front());
          return 1;
        end
        void'(tiles.pop_front());
        current = tile;
        tile_checked = 1;
      end

      if (kernels.size() == 0) return 0;
      kernel = kernels[0];
      height = tile_height(tile_index);
      first = tile_index == 0 && x == 0 && y == 0;
      last_of_tile = x == TILE_WIDTH - 1 && y == height - 1;
      last_of_frame = last_of_tile && tile_index == tiles_across() * tile_rows() - 1;
      kernel_user_bad = kernel.user[0] != first || kernel.user[2:1] != frame_number;
      kernel_last_bad = kernel.last != last_of_tile;
      if (kernel_user_bad || kernel_last_bad) begin
        if (kernel_user_bad) flag(ERR_KERN_USER, $sformatf("tile %0d pixel (%0d,%0d) user %0d",
                                                           tile_index, x, y, kernel.user));
        if (kernel_last_bad) flag(ERR_KERN_LAST, $sformatf("tile %0d pixel (%0d,%0d) last %0d",
                                                           tile_index, x, y, kernel.last));
        close_frame();
        if (!kernel.user[0]) void'(kernels.pop_front());
        return 1;
      end

      void'(kernels.pop_front());
      issue(kernel, first, last_of_tile, last_of_frame);
      issued++;
      if (last_of_frame) begin
        state = WAIT_FRAME;
        current = null;
        kernel_first_after_frame = 1;
        tile_first_after_frame = 1;
      end
      else if (last_of_tile) begin
        tile_index++;
        x = 0;
        y = 0;
        tile_checked = 0;
      end
      else if (x == TILE_WIDTH - 1) begin
        x = 0;
        y++;
      end
      else begin
        x++;
      end
      return 1;
    endfunction

    function void issue(kernel_record kernel, bit first, bit last_of_tile, bit last_of_frame);
      longint value = unclamped_pixel(current, kernel.data, x, y);
      int slot;
      if (value < 0) clamped_low++;
      if (value > 1023) clamped_high++;
      pixels_issued++;
      if (partial == null) begin
        partial = new();
        partial.data = 0;
        partial.user = 0;
        partial.last = 0;
        partial.pixels = 0;
        partial.frame_serial = frame_serial;
        partial.tile = tile_index;
        partial.first_pixel = 32 * y + x;
      end
      slot = partial.pixels;
      if (slot == 0) begin
        partial.pixel_source = current.source_frame;
        partial.kernel_source = kernel.source_frame;
      end
      if (kernel.source_frame != current.source_frame && !partial.mispaired) begin
        partial.mispaired = 1;
        partial.kernel_frame = kernel.source_frame;
        partial.pixel_frame = current.source_frame;
      end
      partial.data[10 * slot +: 10] = 10'(clamp_pixel(value));
      partial.accept_edge[slot] = kernel.accept_edge;
      partial.pixels++;
      if (first) partial.user[0] = 1;
      if (last_of_frame) partial.user[1] = 1;
      if (last_of_tile) partial.last = 1;
      if (partial.pixels == 4) begin
        beats.push_back(partial);
        partial = null;
      end
    endfunction

    function int active_size_word();
      return int'(size_word(active_width, active_height));
    endfunction
  endclass

endpackage
