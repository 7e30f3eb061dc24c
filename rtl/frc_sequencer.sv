// Pixel sequencer
module frc_sequencer (
    input  logic       clock,
    input  logic       rst_n,
    input  logic       scan_en,
    output logic       phase,
    output logic       resync,
    output logic       kernel_held,
    output logic       tile_held,

    // Kernel queue
    input  logic       queue_not_empty,
    output logic       queue_rd_en,
    output logic       queue_pop,
    input  logic       queue_rd_last,
    input  logic [2:0] queue_rd_user,

    // Tile loader
    input  logic [1:0] tile_ready,
    input  logic [8:0] tile_count_0,
    input  logic [8:0] tile_count_1,
    input  logic [1:0] tile_start,
    input  logic [1:0] tile_frame_0,
    input  logic [1:0] tile_frame_1,
    output logic       tile_release,
    output logic       tile_release_half,

    // Output packer
    input  logic       beat_popped,

    // Issue to the address unit
    output logic       iss_valid,
    output logic       iss_allowed,
    output logic [4:0] iss_x,
    output logic [3:0] iss_y,
    output logic       iss_half,
    output logic       iss_first_of_frame,
    output logic       iss_last_of_tile,
    output logic       iss_last_of_frame,
    output logic       iss_terminator,

    // Configuration
    input  logic [6:0] cfg_width,
    input  logic [8:0] cfg_height,
    input  logic       cfg_dirty,
    input  logic [3:0] cfg_seq,
    output logic [6:0] active_width,
    output logic [8:0] active_height,
    output logic [3:0] commit_seq,
    output logic       event_commit,
    output logic       event_frame_start,
    output logic [5:0] event_error
);

    typedef enum logic [1:0] {
        RESYNC     = 2'd0,
        WAIT_FRAME = 2'd1,
        RUN        = 2'd2
    } state_t;

    localparam int ERR_FILL_COUNT   = 0;
    localparam int ERR_FILL_USER    = 1;
    localparam int ERR_KERN_LAST    = 2;
    localparam int ERR_KERN_USER    = 3;
    localparam int ERR_FRAME_NUMBER = 4;
    localparam int ERR_CONFIG       = 5;

    localparam logic [8:0] FULL_TILE_BEATS  = 9'd468;
    localparam logic [8:0] SHORT_TILE_BEATS = 9'd396;
    localparam logic [6:0] MAX_WIDTH        = 7'd120;
    localparam logic [8:0] MAX_HEIGHT       = 9'd270;
    localparam logic [7:0] MAX_LAST_ROW     = 8'd134;

    state_t     state;
    logic       tile_open;
    logic       half;
    logic [1:0] frame_number;
    logic       first_after_reset;
    logic [4:0] pixel_x;
    logic [3:0] pixel_y;
    logic [6:0] tile_col;
    logic [7:0] tile_row;
    logic [6:0] last_col;
    logic [7:0] last_row;
    logic       short_last;
    logic [2:0] credits;
    logic [1:0] blocked;
    logic [3:0] release_valid;
    logic [3:0] release_half;

    // Free-running phase
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end
        else begin
            phase <= !phase;
        end
    end

    // Position flags
    logic row_short;
    logic at_last_x;
    logic at_last_y;
    logic at_last_col;
    logic at_last_row;
    logic head_free;

    assign row_short   = (tile_row == last_row) && short_last;
    assign at_last_x   = (pixel_x == 5'd31);
    assign at_last_y   = row_short ? (pixel_y == 4'd7) : (pixel_y == 4'd15);
    assign at_last_col = (tile_col == last_col);
    assign at_last_row = (tile_row == last_row);
    assign head_free   = tile_ready[half] && !blocked[half];

    // Read the queue head in phase 0
    logic credit_ok;
    logic slot_allowed;

    assign credit_ok    = (pixel_x[1:0] != 2'd0) || (credits != 3'd0);
    assign slot_allowed = (state != RUN) || ((tile_open || head_free) && credit_ok);
    assign queue_rd_en  = !phase && queue_not_empty && slot_allowed;

    // Register the checks for the phase-1 decision
    logic       slot;
    logic       head_ready_q;
    logic       head_start_q;
    logic [1:0] head_frame_q;
    logic       head_full_q;
    logic       head_short_q;
    logic       row_short_q;
    logic       last_of_tile_q;
    logic       last_of_frame_q;
    logic       at_last_col_q;
    logic [8:0] head_count;
    logic [1:0] head_frame;

    assign head_count = half ? tile_count_1 : tile_count_0;
    assign head_frame = half ? tile_frame_1 : tile_frame_0;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            slot         <= 1'b0;
            head_ready_q <= 1'b0;
        end
        else begin
            slot         <= queue_rd_en;
            head_ready_q <= !tile_open && head_free;
        end
    end

    // Mark the phase-1 cycles in which a pixel can issue
    // Every issue needs slot, or head_ready_q with a credit in RUN, in phase 1, so this flop
    // holds their next state for the clock gate of the address unit, which must not wait for the
    // late decision. State and tile_open change only in phase 1, and credits fall only then.
    logic issue_allowed;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            issue_allowed <= 1'b0;
        end
        else begin
            issue_allowed <= queue_rd_en
                             || (!phase && (state == RUN) && !tile_open && head_free && ((credits != 3'd0) || beat_popped));
        end
    end

    always_ff @(posedge clock) begin
        head_start_q    <= tile_start[half];
        head_frame_q    <= head_frame;
        head_full_q     <= (head_count == FULL_TILE_BEATS);
        head_short_q    <= (head_count == SHORT_TILE_BEATS);
        row_short_q     <= row_short;
        last_of_tile_q  <= at_last_x && at_last_y;
        last_of_frame_q <= at_last_x && at_last_y && at_last_col && at_last_row;
        at_last_col_q   <= at_last_col;
    end

    // Sample the pending configuration one cycle before the decision
    // Size, dirty flag and sequence number are taken at one edge, so a write at
    // that edge leaves dirty set and the next frame start copies the new size.
    logic       cfg_size_ok;
    logic       sampled_dirty;
    logic       sampled_size_ok;
    logic [6:0] sampled_width;
    logic [8:0] sampled_height;
    logic [3:0] sampled_seq;
    logic       sampled_tile0_short;

    // Refuse frames of fewer than three tiles as well
    // The tile buffers and the fill port's skid then never hold a second frame start behind the
    // one that waits here, which the ports' start rule in RESYNC relies on.
    logic cfg_tiles_ok;

    assign cfg_tiles_ok = (cfg_width >= 7'd3) || (cfg_height >= 9'd5)
                       || ((cfg_width == 7'd2) && (cfg_height >= 9'd3));

    assign cfg_size_ok = (cfg_width != 7'd0) && (cfg_width <= MAX_WIDTH)
                      && (cfg_height != 9'd0) && (cfg_height <= MAX_HEIGHT) && cfg_tiles_ok;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            sampled_dirty <= 1'b0;
        end
        else begin
            sampled_dirty <= cfg_dirty;
        end
    end

    // Sample only ahead of a phase-1 cycle outside RUN, the only cycles that read the samples
    logic sample_enable;
    logic sampled_clock;

    assign sample_enable = !phase && (state != RUN);

    frc_clock_gate u_sample_gate (
        .clock       (clock),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clock (sampled_clock)
    );

    always_ff @(posedge sampled_clock) begin
        sampled_size_ok <= cfg_size_ok;
        sampled_width   <= cfg_size_ok ? cfg_width : active_width;
        sampled_height  <= cfg_size_ok ? cfg_height : active_height;
        sampled_seq     <= cfg_seq;
        if ((cfg_dirty || first_after_reset) && cfg_size_ok) begin
            sampled_tile0_short <= (cfg_height == 9'd1);
        end
        else begin
            sampled_tile0_short <= (active_height == 9'd1);
        end
    end

    // Beat and tile heads
    logic       kern_first;
    logic [1:0] kern_frame;
    logic       candidate_kernel;
    logic       candidate_tile;
    logic [1:0] frame_distance;
    logic       tile_check;
    logic       fill_count_bad;
    logic       fill_user_bad;

    assign kern_first       = queue_rd_user[0];
    assign kern_frame       = queue_rd_user[2:1];
    assign candidate_kernel = slot && kern_first;
    assign candidate_tile   = head_ready_q && head_start_q;
    assign frame_distance   = head_frame_q - kern_frame;

    assign tile_check     = !tile_open && head_ready_q && (credits != 3'd0);
    assign fill_count_bad = !(row_short_q ? head_short_q : head_full_q);
    assign fill_user_bad  = head_start_q || (head_frame_q != frame_number);

    // Decide in phase 1
    logic       issue;
    logic       terminator;
    logic       first_pixel;
    logic       release_now;
    logic       advance;
    logic       clear_position;
    logic       frame_start;
    logic       commit_take;
    logic       credit_take;
    logic [5:0] error;
    state_t     state_next;
    logic       tile_open_next;
    logic [1:0] frame_number_next;

    always_comb begin
        issue             = 1'b0;
        terminator        = 1'b0;
        first_pixel       = 1'b0;
        queue_pop         = 1'b0;
        release_now       = 1'b0;
        advance           = 1'b0;
        clear_position    = 1'b0;
        frame_start       = 1'b0;
        commit_take       = 1'b0;
        credit_take       = 1'b0;
        error             = '0;
        state_next        = state;
        tile_open_next    = tile_open;
        frame_number_next = frame_number;

        if (phase) begin
            if (state == RUN) begin
                if (tile_check && (fill_count_bad || fill_user_bad)) begin
                    // Close the frame at a bad tile and leave the kernel beat to RESYNC
                    error[ERR_FILL_COUNT] = fill_count_bad;
                    error[ERR_FILL_USER]  = fill_user_bad;
                    issue                 = 1'b1;
                    terminator            = 1'b1;
                    credit_take           = 1'b1;
                    release_now           = !head_start_q;
                    clear_position        = 1'b1;
                    tile_open_next        = 1'b0;
                    state_next            = RESYNC;
                end
                else if (slot) begin
                    // Check the kernel beat against the position
                    error[ERR_KERN_LAST] = (queue_rd_last != last_of_tile_q);
                    error[ERR_KERN_USER] = kern_first || (kern_frame != frame_number);
                    issue                = 1'b1;
                    credit_take          = (pixel_x[1:0] == 2'd0);

                    if (error != '0) begin
                        // Close the frame, holding a frame-start candidate
                        terminator     = 1'b1;
                        queue_pop      = !kern_first;
                        release_now    = 1'b1;
                        clear_position = 1'b1;
                        tile_open_next = 1'b0;
                        state_next     = RESYNC;
                    end
                    else begin
                        queue_pop      = 1'b1;
                        advance        = 1'b1;
                        release_now    = last_of_tile_q;
                        tile_open_next = !last_of_tile_q;
                        if (last_of_frame_q) begin
                            clear_position = 1'b1;
                            state_next     = WAIT_FRAME;
                        end
                    end
                end
                else if (tile_check) begin
                    tile_open_next = 1'b1;
                end
            end
            else if (candidate_kernel && candidate_tile) begin
                if (kern_frame != head_frame_q) begin
                    // Discard the older head
                    error[ERR_FRAME_NUMBER] = 1'b1;
                    state_next              = RESYNC;
                    if (frame_distance == 2'd3) begin
                        release_now = 1'b1;
                    end
                    else begin
                        queue_pop = 1'b1;
                    end
                end
                else if (credits != 3'd0) begin
                    // Start the frame
                    frame_start       = 1'b1;
                    commit_take       = sampled_dirty || first_after_reset;
                    error[ERR_CONFIG] = commit_take && !sampled_size_ok;

                    // Issue the first pixel, or drop both heads
                    // Both heads carry the frame start, but keeping either would
                    // fail the same way at the next start.
                    if (!(sampled_tile0_short ? head_short_q : head_full_q)) begin
                        error[ERR_FILL_COUNT] = 1'b1;
                        error[ERR_KERN_LAST]  = queue_rd_last;
                        release_now           = 1'b1;
                        queue_pop             = 1'b1;
                        state_next            = RESYNC;
                    end
                    else if (queue_rd_last) begin
                        error[ERR_KERN_LAST] = 1'b1;
                        release_now          = 1'b1;
                        queue_pop            = 1'b1;
                        state_next           = RESYNC;
                    end
                    else begin
                        issue             = 1'b1;
                        first_pixel       = 1'b1;
                        credit_take       = 1'b1;
                        queue_pop         = 1'b1;
                        advance           = 1'b1;
                        tile_open_next    = 1'b1;
                        frame_number_next = kern_frame;
                        state_next        = RUN;
                    end
                end
            end
            else begin
                // Drop heads that cannot start a frame
                if (slot && !kern_first) begin
                    queue_pop = 1'b1;
                    if (state == WAIT_FRAME) begin
                        error[ERR_KERN_USER] = 1'b1;
                        state_next           = RESYNC;
                    end
                end
                if (head_ready_q && !head_start_q) begin
                    release_now = 1'b1;
                    if (state == WAIT_FRAME) begin
                        error[ERR_FILL_USER] = 1'b1;
                        state_next           = RESYNC;
                    end
                end
            end
        end
    end

    // Tell the ports which heads wait to start a frame
    assign resync = (state == RESYNC);

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            kernel_held <= 1'b0;
            tile_held   <= 1'b0;
        end
        else if (phase) begin
            kernel_held <= candidate_kernel && (state != RUN);
            tile_held   <= candidate_tile && (state != RUN);
        end
    end

    // Issue
    assign iss_valid          = issue;
    assign iss_allowed        = issue_allowed;
    assign iss_x              = pixel_x;
    assign iss_y              = pixel_y;
    assign iss_half           = half;
    assign iss_first_of_frame = first_pixel;
    assign iss_last_of_tile   = issue && !terminator && last_of_tile_q;
    assign iss_last_of_frame  = issue && !terminator && last_of_frame_q;
    assign iss_terminator     = terminator;

    // Frame state
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            state             <= RESYNC;
            tile_open         <= 1'b0;
            half              <= 1'b0;
            frame_number      <= 2'd0;
            first_after_reset <= 1'b1;
        end
        else begin
            state        <= state_next;
            tile_open    <= tile_open_next;
            frame_number <= frame_number_next;
            if (release_now) begin
                half <= !half;
            end
            if (frame_start) begin
                first_after_reset <= 1'b0;
            end
        end
    end

    // Position
    always_ff @(posedge clock) begin
        if (!rst_n || clear_position) begin
            pixel_x  <= 5'd0;
            pixel_y  <= 4'd0;
            tile_col <= 7'd0;
            tile_row <= 8'd0;
        end
        else if (advance) begin
            pixel_x <= pixel_x + 5'd1;
            if (last_of_tile_q) begin
                pixel_y <= 4'd0;
                if (at_last_col_q) begin
                    tile_col <= 7'd0;
                    tile_row <= tile_row + 8'd1;
                end
                else begin
                    tile_col <= tile_col + 7'd1;
                end
            end
            else if (pixel_x == 5'd31) begin
                pixel_y <= pixel_y + 4'd1;
            end
        end
    end

    // Output credits
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end
        else begin
            credits <= credits + {2'd0, beat_popped} - {2'd0, credit_take};
        end
    end

    // Release a half four cycles after the decision
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            release_valid <= '0;
            release_half  <= '0;
        end
        else begin
            release_valid <= {release_valid[2:0], release_now};
            release_half  <= {release_half[2:0], half};
        end
    end

    assign tile_release      = release_valid[3];
    assign tile_release_half = release_half[3];

    // Block a released half until the loader has dropped it
    // The half pointer can come back to a discarded half before its delayed
    // release, while tile_ready still shows the old tile.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            blocked <= '0;
        end
        else begin
            blocked[0] <= (release_now && !half) || (blocked[0] && tile_ready[0]);
            blocked[1] <= (release_now && half) || (blocked[1] && tile_ready[1]);
        end
    end

    // Take the new configuration at the frame start
    // The commit decision drives the gate enable rather than a data select,
    // which keeps the late queue data off the wide load path.
    logic commit_clock;

    frc_clock_gate u_commit_gate (
        .clock       (clock),
        .enable      (commit_take || !rst_n),
        .test_enable (scan_en),
        .gated_clock (commit_clock)
    );

    always_ff @(posedge commit_clock) begin
        if (!rst_n) begin
            active_width  <= MAX_WIDTH;
            active_height <= MAX_HEIGHT;
            last_col      <= MAX_WIDTH - 7'd1;
            last_row      <= MAX_LAST_ROW;
            short_last    <= 1'b0;
            commit_seq    <= 4'd0;
        end
        else begin
            active_width  <= sampled_width;
            active_height <= sampled_height;
            last_col      <= sampled_width - 7'd1;
            last_row      <= 8'((sampled_height - 9'd1) >> 1);
            short_last    <= sampled_height[0];
            commit_seq    <= sampled_seq;
        end
    end

    // Hold each event for one phase pair
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            event_commit      <= 1'b0;
            event_frame_start <= 1'b0;
            event_error       <= '0;
        end
        else if (phase) begin
            event_commit      <= commit_take;
            event_frame_start <= frame_start;
            event_error       <= error;
        end
    end

endmodule
