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
    output logic [8*TAPS-1:0]         column_horizontal,
    output logic [7:0]                column_weight,
    output logic [3:0]                column_flags
);

    logic signed [7:0]   coefficient [TAPS];
    logic signed [10:0]  pixel [TAPS][TAPS];
    logic signed [17:0]  product_next [TAPS][TAPS];
    logic signed [17:0]  product [TAPS][TAPS];
    logic signed [20:0]  total [TAPS];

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
            coefficient[row] = window_vertical[8*row +: 8];
            for (int column = 0; column < TAPS; column++) begin
                pixel[row][column] = {1'b0, window_pixels[10*(TAPS*row+column) +: 10]};
            end
        end
    end

    // Form each product alone in the first stage
    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            for (int column = 0; column < TAPS; column++) begin
                product_next[row][column] = coefficient[row] * pixel[row][column];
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
        product <= product_next;
        partial_frame <= window_frame;
        partial_horizontal <= window_horizontal;
        partial_weight <= window_weight;
        partial_flags <= window_flags;
    end

    // Add the rows of each column
    always_comb begin
        for (int column = 0; column < TAPS; column++) begin
            total[column] = '0;
            for (int row = 0; row < TAPS; row++) begin
                total[column] = total[column] + 21'(product[row][column]);
            end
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
        column_horizontal <= partial_horizontal;
        column_weight <= partial_weight;
        column_flags <= partial_flags;
    end

endmodule
