// Fill port skid buffer
module frc_fill_port (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         north_rst_n,
    input  logic         scan_en,
    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [239:0] fill_tdata,
    input  logic         fill_tlast,
    input  logic [2:0]   fill_tuser,
    input  logic         resync,
    input  logic         other_held,
    input  logic         other_known,
    input  logic [1:0]   other_next,
    output logic         own_known,
    output logic [1:0]   own_next,
    output logic         head_valid,
    output logic [239:0] head_data,
    output logic         head_last,
    output logic [2:0]   head_user,
    input  logic         pop
);

    localparam int SLICES = 8;
    localparam int SLICE_BITS = 30;
    localparam int SIDE_SLICE = 4;

    logic         ready;
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   valid;
    logic [1:0]   keep;
    logic [1:0]   beat_valid;
    logic [3:0]   beat_state;
    logic [3:0]   idle_state;
    logic         load_0;
    logic         load_1;
    logic [SLICES-1:0] entry_clock_0;
    logic [SLICES-1:0] entry_clock_1;
    logic [243:0] entry_0;
    logic [243:0] entry_1;
    logic         offered;
    logic         loaded;
    logic         write_pointer_q;
    logic         taken_q;
    logic [3:0]   seen_side;
    logic         boundary;
    logic         boundary_q;
    logic         fresh;
    logic         fresh_q;
    logic         waiting;
    logic         go;
    logic         hold;
    logic         ready_beat;
    logic         ready_idle;

    // Load the free entry in every cycle
    // The port data is taken whether or not fill_tvalid is high, so no input
    // pin reaches a gate enable. The valid bits decide what was a beat. While
    // ready is low in front of a frame start, the free entry holds the beat on
    // offer for the frame-start rule below.
    assign load_0 = ~valid[0] & ~write_pointer;
    assign load_1 = ~valid[1] & write_pointer;

    // Clock each entry in slices along the pins
    // The fill pins stand in bit order along the edge, so each gate clocks a short run of
    // registers beside its pins and drives them with no buffer below it. A deep tree under two
    // gates put the entries 12 to 16 ps apart and late against the input hold.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        frc_clock_gate u_gate_0 (
            .clock       (clock),
            .enable      (load_0),
            .test_enable (scan_en),
            .gated_clock (entry_clock_0[slice])
        );

        frc_clock_gate u_gate_1 (
            .clock       (clock),
            .enable      (load_1),
            .test_enable (scan_en),
            .gated_clock (entry_clock_1[slice])
        );

        always_ff @(posedge entry_clock_0[slice]) begin
            entry_0[slice * SLICE_BITS +: SLICE_BITS] <= fill_tdata[slice * SLICE_BITS +: SLICE_BITS];
        end

        always_ff @(posedge entry_clock_1[slice]) begin
            entry_1[slice * SLICE_BITS +: SLICE_BITS] <= fill_tdata[slice * SLICE_BITS +: SLICE_BITS];
        end
    end

    // Take tlast and tuser with the middle slice, whose pins they stand among
    always_ff @(posedge entry_clock_0[SIDE_SLICE]) begin
        entry_0[243:240] <= {fill_tuser, fill_tlast};
    end

    always_ff @(posedge entry_clock_1[SIDE_SLICE]) begin
        entry_1[243:240] <= {fill_tuser, fill_tlast};
    end

    // Mark the beats that can start a frame
    // In RESYNC the port stops in front of the first beat after a reset and the beat after every
    // tlast, and takes a frame start only when the other stream shows that this start is not a
    // frame ahead of its own next one. A reset can then never move the streams apart. The beat of
    // the last cycle is read back from the entry that it was loaded into, so that only the
    // handshake registers sample the port pins.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            offered         <= 1'b0;
            loaded          <= 1'b0;
            write_pointer_q <= 1'b0;
            boundary_q      <= 1'b1;
            fresh_q         <= 1'b1;
        end
        else begin
            offered         <= fill_tvalid;
            loaded          <= ~(write_pointer ? valid[1] : valid[0]);
            write_pointer_q <= write_pointer;
            boundary_q      <= boundary;
            fresh_q         <= fresh;
        end
    end

    assign taken_q   = write_pointer ^ write_pointer_q;
    assign seen_side = write_pointer_q ? entry_1[243:240] : entry_0[243:240];
    assign boundary  = taken_q ? seen_side[0] : boundary_q;
    assign fresh     = fresh_q & ~taken_q;

    // Decide on the beat that waits at a boundary
    assign waiting = offered & loaded & ~taken_q & boundary_q;

    assign go = waiting & (~seen_side[1] | other_held
                           | (other_known & (seen_side[3:2] != other_next + 2'd1)));

    assign hold = resync & boundary & ~go;

    // Follow the next frame start of the fill
    // The first beat after a reset can lie inside a tile, so only a frame start gives a position.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            own_known <= 1'b0;
            own_next  <= 2'd0;
        end
        else if (offered & loaded & boundary_q & (~fresh_q | seen_side[1])) begin
            own_known <= 1'b1;
            own_next  <= seen_side[3:2] + {1'b0, taken_q | ~seen_side[1]};
        end
    end

    // Track occupancy
    // fill_tvalid arrives late, so the next state is formed from flops for a beat and for no
    // beat, reset included, and the port pin only selects between the two.
    assign keep[0] = valid[0] & ~(pop & ~read_pointer);
    assign keep[1] = valid[1] & ~(pop & read_pointer);

    assign beat_valid[0] = (ready & ~write_pointer) | keep[0];
    assign beat_valid[1] = (ready & write_pointer) | keep[1];

    assign ready_beat = ~(beat_valid[0] & beat_valid[1]) & ~(ready ? resync & fill_tlast : hold);
    assign ready_idle = ~(keep[0] & keep[1]) & ~hold;

    assign beat_state = rst_n ? {ready_beat, write_pointer ^ ready, beat_valid} : 4'b0000;
    assign idle_state = rst_n ? {ready_idle, write_pointer, keep} : 4'b0000;

    always_ff @(posedge clock) begin
        {ready, write_pointer, valid} <= fill_tvalid ? beat_state : idle_state;
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            read_pointer <= 1'b0;
        end
        else begin
            read_pointer <= read_pointer ^ pop;
        end
    end

    // Drive the port and the head entry
    assign fill_tready = ready & north_rst_n;

    assign head_valid = read_pointer ? valid[1] : valid[0];

    assign {head_user, head_last, head_data} = read_pointer ? entry_1 : entry_0;

endmodule
