// Output packer and FIFO
module frc_output_packer (
    input  logic        clock,
    input  logic        rst_n,
    input  logic        east_rst_n,
    input  logic        scan_en,
    input  logic        pixel_valid,
    input  logic [9:0]  pixel,
    input  logic        pixel_first_of_frame,
    input  logic        pixel_last_of_tile,
    input  logic        pixel_last_of_frame,
    input  logic        pixel_terminator,
    output logic        out_tvalid,
    input  logic        out_tready,
    output logic [39:0] out_tdata,
    output logic        out_tlast,
    output logic [1:0]  out_tuser,
    output logic        beat_popped,
    output logic        event_frame_end
);

    localparam int BEAT_BITS = 43;

    logic [1:0]           lanes;
    logic [2:0]           lane_load;
    logic [2:0]           lane_clock;
    logic [2:0][9:0]      lane;
    logic                 first_pending;
    logic                 push;
    logic [39:0]          beat_data;
    logic [BEAT_BITS-1:0] beat;

    logic [BEAT_BITS-1:0] spare [3];
    logic [2:0]           spare_load;
    logic [2:0]           spare_clock;
    logic [1:0]           spare_write;
    logic [1:0]           spare_read;
    logic [1:0]           spare_count;
    logic                 spare_any;
    logic                 spare_keep;
    logic                 spare_take;
    logic                 keep_if_ready;
    logic                 keep_if_held;
    logic [1:0]           count_if_ready;
    logic [1:0]           count_if_held;
    logic [1:0]           write_advanced;
    logic [1:0]           read_advanced;
    logic [BEAT_BITS-1:0] oldest;

    logic                 head_valid;
    logic [BEAT_BITS-1:0] head;
    logic [BEAT_BITS-1:0] head_source;
    logic                 head_enable;
    logic                 head_clock;
    logic [BEAT_BITS-1:0] head_held;

    // Collect pixels 0 to 2 of a beat
    assign push = pixel_valid & (pixel_terminator | (lanes == 2'd3));

    for (genvar i = 0; i < 3; i++) begin : g_lane
        logic [9:0] value;

        assign lane_load[i] = pixel_valid & ~pixel_terminator & (lanes == i);

        frc_clock_gate u_lane_gate (
            .clock       (clock),
            .enable      (lane_load[i]),
            .test_enable (scan_en),
            .gated_clock (lane_clock[i])
        );

        always_ff @(posedge lane_clock[i]) begin
            value <= pixel;
        end

        assign lane[i] = value;

        // Pad a terminated beat with zero pixels
        assign beat_data[10*i+:10] = (lanes > i) ? lane[i] : 10'd0;
    end

    assign beat_data[39:30] = pixel_terminator ? 10'd0 : pixel;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            lanes         <= 2'd0;
            first_pending <= 1'b0;
        end
        else if (push) begin
            lanes         <= 2'd0;
            first_pending <= 1'b0;
        end
        else if (pixel_valid) begin
            lanes         <= lanes + 2'd1;
            first_pending <= first_pending | pixel_first_of_frame;
        end
    end

    // Form the beat with its framing flags
    assign beat = {pixel_terminator | pixel_last_of_frame, first_pending, pixel_terminator | pixel_last_of_tile, beat_data};

    // Write every new beat into the spare entry under the write pointer
    // The entry is only kept when the head cannot take the beat directly.
    for (genvar j = 0; j < 3; j++) begin : g_spare
        logic [BEAT_BITS-1:0] entry;

        assign spare_load[j] = push & (spare_write == j);

        frc_clock_gate u_spare_gate (
            .clock       (clock),
            .enable      (spare_load[j]),
            .test_enable (scan_en),
            .gated_clock (spare_clock[j])
        );

        always_ff @(posedge spare_clock[j]) begin
            entry <= beat;
        end

        assign spare[j] = entry;
    end

    // Settle the FIFO state for a taken and for a held head beat
    // out_tready arrives late, so both next states are formed from flops
    // and the port pin only selects between them. The spare entries are
    // empty whenever the head is, so only a taken head draws from them.
    assign spare_any = spare_count != 2'd0;
    assign keep_if_ready = push & spare_any;
    assign keep_if_held = push & head_valid;
    assign count_if_ready = spare_count + 2'(keep_if_ready) - 2'(spare_any);
    assign count_if_held = spare_count + 2'(keep_if_held);
    assign write_advanced = (spare_write == 2'd2) ? 2'd0 : spare_write + 2'd1;
    assign read_advanced = (spare_read == 2'd2) ? 2'd0 : spare_read + 2'd1;

    // Move the head at the handshake
    // The reset copy of the port is left out here because the logic copy
    // resets this state at the same edges.
    assign spare_take = out_tready & spare_any;
    assign spare_keep = out_tready ? keep_if_ready : keep_if_held;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            spare_write <= 2'd0;
            spare_read  <= 2'd0;
            spare_count <= 2'd0;
            head_valid  <= 1'b0;
            beat_popped <= 1'b0;
        end
        else begin
            spare_write <= spare_keep ? write_advanced : spare_write;
            spare_read  <= spare_take ? read_advanced : spare_read;
            spare_count <= out_tready ? count_if_ready : count_if_held;
            head_valid  <= spare_any | push | (head_valid & ~out_tready);
            beat_popped <= head_valid & out_tready;
        end
    end

    // Load the head register from the oldest spare entry or the new beat
    // out_tready may not reach a gate enable, so the gate only opens when a
    // beat is waiting and the handshake itself selects load or hold.
    assign head_enable = push | spare_any;

    always_comb begin
        case (spare_read)
            2'd0: oldest = spare[0];
            2'd1: oldest = spare[1];
            default: oldest = spare[2];
        endcase
    end

    assign head_source = spare_any ? oldest : beat;

    frc_clock_gate u_head_gate (
        .clock       (clock),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clock (head_clock)
    );

    assign head_held = head_valid ? head : head_source;

    always_ff @(posedge head_clock) begin
        head <= out_tready ? head_source : head_held;
    end

    // Drive the port from flops, zero while not valid
    assign out_tvalid = head_valid & east_rst_n;
    assign out_tdata = head[39:0] & {40{out_tvalid}};
    assign out_tlast = head[40] & out_tvalid;
    assign out_tuser = head[42:41] & {2{out_tvalid}};

    // Hold each frame end for both core_clk cycles of a cfg_clk cycle
    // The handshake is registered here first, beside the port, because out_tready arrives late.
    // Neither flop needs a reset, since out_tvalid is low while the core is in reset.
    logic frame_end;
    logic frame_end_held;

    always_ff @(posedge clock) begin
        frame_end      <= out_tuser[1] & out_tready;
        frame_end_held <= frame_end;
    end

    assign event_frame_end = frame_end | frame_end_held;

endmodule
