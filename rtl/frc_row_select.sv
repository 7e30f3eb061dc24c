// Window row select
module frc_row_select #(
    parameter int TAPS = 5
) (
    input  logic                      clock,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [20*TAPS-1:0]        rows_pair0,
    input  logic [20*TAPS-1:0]        rows_pair1,
    input  logic [20*TAPS-1:0]        rows_pair2,
    input  logic                      request_valid,
    input  logic                      request_frame,
    input  logic [1:0]                request_rotation,
    input  logic                      request_odd,
    input  logic [39:0]               request_vertical,
    input  logic [39:0]               request_horizontal,
    input  logic [7:0]                request_weight,
    input  logic [3:0]                request_flags,
    output logic                      window_valid,
    output logic                      window_frame,
    output logic [10*TAPS*TAPS-1:0]   window_pixels,
    output logic [8*TAPS-1:0]         window_vertical,
    output logic [8*TAPS-1:0]         window_horizontal,
    output logic [7:0]                window_weight,
    output logic [3:0]                window_flags
);

    localparam int ROW_BITS = 10 * TAPS;

    logic                 valid_delay [2];
    logic                 frame_delay [2];
    logic [1:0]           rotation_delay [2];
    logic                 odd_delay [2];
    logic [8*TAPS-1:0]    vertical_delay [2];
    logic [8*TAPS-1:0]    horizontal_delay [2];
    logic [7:0]           weight_delay [2];
    logic [3:0]           flags_delay [2];

    logic [20*TAPS-1:0]   ordered_pairs [3];
    logic [ROW_BITS-1:0]  ordered_rows [6];
    logic [10*TAPS*TAPS-1:0] window_next;
    logic                 delay_enable;
    logic                 delay_clock;
    logic                 window_clock;

    // Delay the sideband to meet the shifted rows
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            valid_delay[0] <= 1'b0;
            valid_delay[1] <= 1'b0;
        end else begin
            valid_delay[0] <= request_valid;
            valid_delay[1] <= valid_delay[0];
        end
    end

    // Load both delay stages while either holds a request
    // A stage loaded with no request is never read, because the stage behind it has
    // already taken the value that it replaces.
    assign delay_enable = request_valid || valid_delay[0];

    frc_clock_gate u_delay_gate (
        .clock       (clock),
        .enable      (delay_enable),
        .test_enable (scan_en),
        .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
        frame_delay[0] <= request_frame;
        rotation_delay[0] <= request_rotation;
        odd_delay[0] <= request_odd;
        vertical_delay[0] <= request_vertical[8*TAPS-1:0];
        horizontal_delay[0] <= request_horizontal[8*TAPS-1:0];
        weight_delay[0] <= request_weight;
        flags_delay[0] <= request_flags;
        frame_delay[1] <= frame_delay[0];
        rotation_delay[1] <= rotation_delay[0];
        odd_delay[1] <= odd_delay[0];
        vertical_delay[1] <= vertical_delay[0];
        horizontal_delay[1] <= horizontal_delay[0];
        weight_delay[1] <= weight_delay[0];
        flags_delay[1] <= flags_delay[0];
    end

    // Rotate the pairs into row order
    always_comb begin
        case (rotation_delay[1])
            2'd1: begin
                ordered_pairs[0] = rows_pair1;
                ordered_pairs[1] = rows_pair2;
                ordered_pairs[2] = rows_pair0;
            end
            2'd2: begin
                ordered_pairs[0] = rows_pair2;
                ordered_pairs[1] = rows_pair0;
                ordered_pairs[2] = rows_pair1;
            end
            default: begin
                ordered_pairs[0] = rows_pair0;
                ordered_pairs[1] = rows_pair1;
                ordered_pairs[2] = rows_pair2;
            end
        endcase
    end

    always_comb begin
        for (int pair = 0; pair < 3; pair++) begin
            ordered_rows[2*pair] = ordered_pairs[pair][ROW_BITS-1:0];
            ordered_rows[2*pair+1] = ordered_pairs[pair][2*ROW_BITS-1:ROW_BITS];
        end
    end

    // Skip the first row when r is odd
    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            if (odd_delay[1]) begin
                window_next[ROW_BITS*row +: ROW_BITS] = ordered_rows[row+1];
            end else begin
                window_next[ROW_BITS*row +: ROW_BITS] = ordered_rows[row];
            end
        end
    end

    // Register the window
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= valid_delay[1];
        end
    end

    frc_clock_gate u_window_gate (
        .clock       (clock),
        .enable      (valid_delay[1]),
        .test_enable (scan_en),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
        window_frame <= frame_delay[1];
        window_pixels <= window_next;
        window_vertical <= vertical_delay[1];
        window_horizontal <= horizontal_delay[1];
        window_weight <= weight_delay[1];
        window_flags <= flags_delay[1];
    end

endmodule
