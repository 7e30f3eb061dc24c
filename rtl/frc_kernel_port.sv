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
    output logic         beat_valid,
    output logic [195:0] beat_data,
    input  logic         in_ready_next
);

    logic ready;
    logic valid_next;
    logic beat_clock;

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

    // Raise ready when the register will be empty or drained next cycle
    // Ready is only set when the register is empty or is written to the queue
    // in this cycle, so a new beat never overwrites one still waiting.
    assign valid_next = ready ? kern_tvalid : beat_valid;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            ready      <= 1'b1;
            beat_valid <= 1'b0;
        end
        else begin
            ready      <= ~valid_next | in_ready_next;
            beat_valid <= valid_next;
        end
    end

    assign kern_tready = ready & west_rst_n;

endmodule
