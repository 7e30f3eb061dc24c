// Vertical filter
module frc_vertical_filter #(
    parameter int TAPS = 5
) (
    input  logic                      clock,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      window_valid,
    input  logic                      window_frame,
    input  logic [10*TAPS*TAPS-1:0]   window_pixels,
    input  logic [8*TAPS-1:0]         window_vertical,
    input  logic [8*TAPS-1:0]         window_horizontal,
    input  logic [7:0]                window_weight,
    input  logic [3:0]                window_flags,
    output logic                      column_valid,
    output logic                      column_frame,
    output logic [21*TAPS-1:0]        column_sums,
    output logic [12*TAPS-1:0]        column_digits,
    output logic [7:0]                column_weight,
    output logic [3:0]                column_flags
);

    logic [4:0]          coefficient_low [TAPS];
    logic signed [3:0]   coefficient_high [TAPS];
    logic [9:0]          pixel [TAPS][TAPS];
    logic [13:0]         low_next [TAPS][TAPS];
    logic signed [13:0]  high_next [TAPS][TAPS];
    logic [13:0]         low [TAPS][TAPS];
    logic signed [13:0]  high [TAPS][TAPS];
    logic signed [20:0]  total [TAPS];
    logic [12*TAPS-1:0]  digits_next;

    logic                partial_valid;
    logic                partial_frame;
    logic [8*TAPS-1:0]   partial_horizontal;
    logic [7:0]          partial_weight;
    logic [3:0]          partial_flags;
    logic                partial_clock;
    logic                column_clock;

    // Unpack taps and pixels
    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            coefficient_low[row] = {1'b0, window_vertical[8*row +: 4]};
            coefficient_high[row] = window_vertical[8*row+4 +: 4];
            for (int column = 0; column < TAPS; column++) begin
                pixel[row][column] = window_pixels[10*(TAPS*row+column) +: 10];
            end
        end
    end

    // Multiply each pixel by both halves of its tap in the first stage
    // A full 8 by 10 product with its carries does not fit one cycle at 833 ps, so the
    // halves are kept apart and the second stage adds them with the other rows.
    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            for (int column = 0; column < TAPS; column++) begin
                low_next[row][column] = 14'(coefficient_low[row] * pixel[row][column]);
                high_next[row][column] = coefficient_high[row] * $signed({1'b0, pixel[row][column]});
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= window_valid;
        end
    end

    frc_clock_gate u_partial_gate (
        .clock       (clock),
        .enable      (window_valid),
        .test_enable (scan_en),
        .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        low <= low_next;
        high <= high_next;
        partial_frame <= window_frame;
        partial_horizontal <= window_horizontal;
        partial_weight <= window_weight;
        partial_flags <= window_flags;
    end

    // Add both halves of every row of each column
    always_comb begin
        for (int column = 0; column < TAPS; column++) begin
            total[column] = '0;
            for (int row = 0; row < TAPS; row++) begin
                total[column] = total[column] + (21'(high[row][column]) <<< 4) + 21'($signed({1'b0, low[row][column]}));
            end
        end
    end

    // Recode a tap into four radix-4 digits of negate, double and single bits
    function automatic logic [11:0] booth_digits(input logic [7:0] tap);
        logic [8:0] bits;
        logic [2:0] triple;
        bits = {tap, 1'b0};
        for (int digit = 0; digit < 4; digit++) begin
            triple = bits[2*digit +: 3];
            booth_digits[3*digit +: 3] = {triple[2], (triple == 3'b100) || (triple == 3'b011), triple[1] ^ triple[0]};
        end
    endfunction

    // Recode the horizontal taps for the next filter
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            digits_next[12*tap +: 12] = booth_digits(partial_horizontal[8*tap +: 8]);
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= partial_valid;
        end
    end

    frc_clock_gate u_column_gate (
        .clock       (clock),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clock (column_clock)
    );

    always_ff @(posedge column_clock) begin
        for (int column = 0; column < TAPS; column++) begin
            column_sums[21*column +: 21] <= total[column];
        end
        column_frame <= partial_frame;
        column_digits <= digits_next;
        column_weight <= partial_weight;
        column_flags <= partial_flags;
    end

endmodule
