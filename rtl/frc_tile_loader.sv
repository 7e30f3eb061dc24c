// Tile loader
module frc_tile_loader (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,
    input  logic         head_valid,
    input  logic [239:0] head_data,
    input  logic         head_last,
    input  logic [2:0]   head_user,
    output logic         pop,
    output logic         wr_valid,
    output logic [1:0]   wr_pair,
    output logic         wr_frame,
    output logic [7:0]   wr_addr,
    output logic [239:0] wr_data,
    input  logic         tile_release,
    input  logic         tile_release_half,
    output logic [1:0]   tile_ready,
    output logic [8:0]   tile_count_0,
    output logic [8:0]   tile_count_1,
    output logic [1:0]   tile_start,
    output logic [1:0]   tile_frame_0,
    output logic [1:0]   tile_frame_1
);

    localparam int TILE_BEATS = 468;

    logic       half;
    logic [8:0] beats;
    logic [8:0] beats_next;
    logic       frame;
    logic       turn;
    logic [3:0] block;
    logic [3:0] block_next;
    logic [1:0] pair;
    logic [1:0] pair_next;
    logic [6:0] base;
    logic [6:0] base_next;
    logic       overrun;
    logic       write;
    logic       close;
    logic       closed;
    logic       write_clock;
    logic [1:0] record_clock;
    logic [1:0] record_load;
    logic [1:0] first_load;

    // Take a beat when its frame can be written next cycle
    // turn always equals frame ^ phase. It is kept as a flop of its own so
    // that the widely loaded phase net stays off the pop path.
    assign pop = head_valid & ~tile_ready[half] & turn;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            turn <= 1'b0;
        end
        else if (pop) begin
            turn <= ~head_last | ~phase;
        end
        else begin
            turn <= ~turn;
        end
    end

    assign write = pop & ~overrun;
    assign close = pop & head_last;

    // Step to the next beat position
    assign beats_next = (beats == 9'd511) ? beats : beats + 9'd1;

    always_comb begin
        block_next = block;
        pair_next = pair;
        base_next = base;
        if (frame) begin
            if (block == 4'd8) begin
                block_next = 4'd0;
                if (pair == 2'd2) begin
                    pair_next = 2'd0;
                    base_next = base + 7'd9;
                end
                else begin
                    pair_next = pair + 2'd1;
                end
            end
            else begin
                block_next = block + 4'd1;
            end
        end
    end

    // Count beats of the tile, starting over after its last beat
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            half    <= 1'b0;
            beats   <= 9'd0;
            frame   <= 1'b0;
            block   <= 4'd0;
            pair    <= 2'd0;
            base    <= 7'd0;
            overrun <= 1'b0;
        end
        else if (pop) begin
            if (head_last) begin
                half    <= ~half;
                beats   <= 9'd0;
                frame   <= 1'b0;
                block   <= 4'd0;
                pair    <= 2'd0;
                base    <= 7'd0;
                overrun <= 1'b0;
            end
            else begin
                beats   <= beats_next;
                frame   <= ~frame;
                block   <= block_next;
                pair    <= pair_next;
                base    <= base_next;
                overrun <= overrun | (beats == 9'(TILE_BEATS - 1));
            end
        end
    end

    // Register the bank write
    frc_clock_gate u_write_gate (
        .clock       (clock),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
        wr_pair  <= pair;
        wr_frame <= frame;
        wr_addr  <= {half, base + 7'(block)};
        wr_data  <= head_data;
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            closed   <= 1'b0;
        end
        else begin
            wr_valid <= write;
            closed   <= close;
        end
    end

    // Close the half at the last beat
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic       ready;
        logic [8:0] count;
        logic       start;
        logic [1:0] frame_number;

        assign record_load[h] = close & (half == h);

        frc_clock_gate u_record_gate (
            .clock       (clock),
            .enable      (record_load[h]),
            .test_enable (scan_en),
            .gated_clock (record_clock[h])
        );

        always_ff @(posedge record_clock[h]) begin
            count <= beats_next;
        end

        // Keep the framing bits of the first beat
        assign first_load[h] = pop & (beats == 9'd0) & (half == h);

        always_ff @(posedge clock) begin
            if (first_load[h]) begin
                start        <= head_user[0];
                frame_number <= head_user[2:1];
            end
        end

        // Hold the half until the sequencer releases it
        // Ready rises one edge after the last beat is taken, when the bank
        // pair takes its write, so no read of the half can overtake that
        // write. The half pointer has moved on by then.
        always_ff @(posedge clock) begin
            if (!rst_n) begin
                ready <= 1'b0;
            end
            else if (closed && half != h) begin
                ready <= 1'b1;
            end
            else if (tile_release && tile_release_half == h) begin
                ready <= 1'b0;
            end
        end

        assign tile_ready[h] = ready;
        assign tile_start[h] = start;

        if (h == 0) begin : g_first
            assign tile_count_0 = count;
            assign tile_frame_0 = frame_number;
        end
        else begin : g_second
            assign tile_count_1 = count;
            assign tile_frame_1 = frame_number;
        end
    end

endmodule
