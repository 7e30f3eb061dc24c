// Vertical filter
module frc_vertical_filter #(
    parameter int TAPS = 5
) (
    input  logic                      clock,
    input  logic                      rst_n,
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

    // Sum taps in pairs in the first stage
    localparam int GROUPS = (TAPS + 1) / 2;

    logic signed [7:0]   coefficient [TAPS];
    logic signed [10:0]  pixel [TAPS][TAPS];
    logic signed [18:0]  group_next [GROUPS][TAPS];
    logic signed [18:0]  group_sum [GROUPS][TAPS];
    logic signed [20:0]  total [TAPS];

    logic                partial_valid;
    logic                partial_frame;
    logic [8*TAPS-1:0]   partial_horizontal;
    logic [7:0]          partial_weight;
    logic [3:0]          partial_flags;

    // Unpack taps and pixels
    always_comb begin
        for (int row = 0; row < TAPS; row++) begin
            coefficient[row] = window_vertical[8*row +: 8];
            for (int column = 0; column < TAPS; column++) begin
                pixel[row][column] = {1'b0, window_pixels[10*(TAPS*row+column) +: 10]};
            end
        end
    end

    // Sum the products in pairs of rows
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            for (int column = 0; column < TAPS; column++) begin
                group_next[group][column] = '0;
                for (int row = 2 * group; row < 2 * group + 2 && row < TAPS; row++) begin
                    group_next[group][column] = group_next[group][column] + coefficient[row] * pixel[row][column];
                end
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

    always_ff @(posedge clock) begin
        group_sum <= group_next;
        partial_frame <= window_frame;
        partial_horizontal <= window_horizontal;
        partial_weight <= window_weight;
        partial_flags <= window_flags;
    end

    // Add the pairs
    always_comb begin
        for (int column = 0; column < TAPS; column++) begin
            total[column] = '0;
            for (int group = 0; group < GROUPS; group++) begin
                total[column] = total[column] + 21'(group_sum[group][column]);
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

    always_ff @(posedge clock) begin
        for (int column = 0; column < TAPS; column++) begin
            column_sums[21*column +: 21] <= total[column];
        end
        column_frame <= partial_frame;
        column_horizontal <= partial_horizontal;
        column_weight <= partial_weight;
        column_flags <= partial_flags;
    end

endmodule
