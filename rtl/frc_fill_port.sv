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
    output logic         head_valid,
    output logic [239:0] head_data,
    output logic         head_last,
    output logic [2:0]   head_user,
    input  logic         pop
);

    logic         ready;
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   valid;
    logic [1:0]   valid_next;
    logic         push;
    logic         load_0;
    logic         load_1;
    logic         entry_clock_0;
    logic         entry_clock_1;
    logic [243:0] entry_0;
    logic [243:0] entry_1;

    // Load the free entry while ready is high
    // The port data is taken whether or not fill_tvalid is high, so no input
    // pin reaches a gate enable. The valid bits decide what was a beat.
    assign load_0 = ready & ~write_pointer;
    assign load_1 = ready & write_pointer;

    frc_clock_gate u_gate_0 (
        .clock       (clock),
        .enable      (load_0),
        .test_enable (scan_en),
        .gated_clock (entry_clock_0)
    );

    frc_clock_gate u_gate_1 (
        .clock       (clock),
        .enable      (load_1),
        .test_enable (scan_en),
        .gated_clock (entry_clock_1)
    );

    always_ff @(posedge entry_clock_0) begin
        entry_0 <= {fill_tuser, fill_tlast, fill_tdata};
    end

    always_ff @(posedge entry_clock_1) begin
        entry_1 <= {fill_tuser, fill_tlast, fill_tdata};
    end

    // Track occupancy
    assign push = fill_tvalid & ready;

    assign valid_next[0] = (push & ~write_pointer) | (valid[0] & ~(pop & ~read_pointer));
    assign valid_next[1] = (push & write_pointer) | (valid[1] & ~(pop & read_pointer));

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            ready         <= 1'b1;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            valid         <= 2'b00;
        end
        else begin
            ready         <= ~(valid_next[0] & valid_next[1]);
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
            valid         <= valid_next;
        end
    end

    // Drive the port and the head entry
    assign fill_tready = ready & north_rst_n;

    assign head_valid = read_pointer ? valid[1] : valid[0];

    assign {head_user, head_last, head_data} = read_pointer ? entry_1 : entry_0;

endmodule
