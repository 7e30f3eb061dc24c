// Kernel port input register
module frc_kernel_port (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         west_rst_n,
    input  logic         scan_en,
    input  logic         kern_tvalid,
    output logic         kern_tready,
    input  logic [191:0] kern_tdata,
    input  logic         kern_tlast,
    input  logic [2:0]   kern_tuser,
    input  logic         resync,
    input  logic         other_held,
    input  logic         other_known,
    input  logic [1:0]   other_next,
    output logic         own_known,
    output logic [1:0]   own_next,
    output logic         beat_valid,
    output logic [195:0] beat_data,
    input  logic         in_ready_next,
    input  logic         beat_written
);

    logic       ready;
    logic       valid_next;
    logic       beat_clock;
    logic       taken;
    logic       boundary;
    logic       seen_valid;
    logic       seen_taken;
    logic       seen_boundary;
    logic [2:0] seen_user;
    logic       waiting;
    logic       go;
    logic       hold;

    // Capture the port whenever ready is high
    frc_clock_gate u_gate (
        .clock       (clock),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_data <= {kern_tuser, kern_tlast, kern_tdata};
    end

    // Mark the beats that can start a frame
    // In RESYNC the port stops in front of the first beat after a reset and the beat after every
    // kern_tlast, and takes a frame start only when the fill shows that this start is not a
    // frame ahead of its own next one.
    assign taken = ready & kern_tvalid;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            boundary <= 1'b1;
        end
        else if (taken) begin
            boundary <= kern_tlast;
        end
    end

    // Register the offered beat
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
            seen_taken <= 1'b0;
        end
        else begin
            seen_valid <= kern_tvalid;
            seen_taken <= taken;
        end
    end

    always_ff @(posedge clock) begin
        seen_user     <= kern_tuser;
        seen_boundary <= boundary;
    end

    // Decide on the beat that waits at a boundary
    assign waiting = seen_valid & ~seen_taken & seen_boundary;

    assign go = waiting & (~seen_user[0] | other_held
                           | (other_known & (seen_user[2:1] != other_next + 2'd1)));

    assign hold = resync & boundary & ~go;

    // Follow the next frame start of the kernels, which every beat shows
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            own_known <= 1'b0;
            own_next  <= 2'd0;
        end
        else if (seen_valid) begin
            own_known <= 1'b1;
            own_next  <= seen_user[2:1] + {1'b0, seen_taken | ~seen_user[0]};
        end
    end

    // Raise ready when the register will be empty or drained next cycle
    // Ready is only set when the register is empty or is written to the queue
    // in this cycle, so a new beat never overwrites one still waiting. The
    // frame-start rule can also hold ready low in a cycle in which the queue
    // writes the register; the register is then empty after that cycle, so
    // each beat enters the queue once.
    assign valid_next = ready ? kern_tvalid : beat_valid & ~beat_written;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            beat_valid <= 1'b0;
        end
        else begin
            ready      <= (~valid_next | in_ready_next) & ~(taken ? resync & kern_tlast : hold);
            beat_valid <= valid_next;
        end
    end

    assign kern_tready = ready & west_rst_n;

endmodule
