// Horizontal filter
module frc_horizontal_filter #(
    parameter int TAPS = 5
) (
    input  logic                  clock,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  column_valid,
    input  logic                  column_frame,
    input  logic [21*TAPS-1:0]    column_sums,
    input  logic [8*TAPS-1:0]     column_horizontal,
    input  logic [7:0]            column_weight,
    input  logic [3:0]            column_flags,
    output logic                  filtered_valid,
    output logic                  filtered_frame,
    output logic [31:0]           filtered_value,
    output logic [8:0]            filtered_factor,
    output logic [3:0]            filtered_flags
);

    logic signed [7:0]   coefficient [TAPS];
    logic signed [20:0]  column [TAPS];
    logic signed [28:0]  product_next [TAPS];
    logic signed [28:0]  product [TAPS];
    logic signed [31:0]  total;

    logic                partial_valid;
    logic                partial_frame;
    logic [7:0]          partial_weight;
    logic [3:0]          partial_flags;
    logic                partial_clock;
    logic                filtered_clock;

    // Unpack taps and column sums
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            coefficient[tap] = column_horizontal[8*tap +: 8];
            column[tap] = column_sums[21*tap +: 21];
        end
    end

    // Form each product alone in the first stage
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            product_next[tap] = coefficient[tap] * column[tap];
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= column_valid;
        end
    end

    frc_clock_gate u_partial_gate (
        .clock       (clock),
        .enable      (column_valid),
        .test_enable (scan_en),
        .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        product <= product_next;
        partial_frame <= column_frame;
        partial_weight <= column_weight;
        partial_flags <= column_flags;
    end

    // Add the taps
    always_comb begin
        total = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
            total = total + 32'(product[tap]);
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            filtered_valid <= 1'b0;
        end else begin
            filtered_valid <= partial_valid;
        end
    end

    frc_clock_gate u_filtered_gate (
        .clock       (clock),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clock (filtered_clock)
    );

    // Pass frame A its weight w and frame B the blender's factor 256 - w
    always_ff @(posedge filtered_clock) begin
        filtered_value <= total;
        filtered_frame <= partial_frame;
        filtered_factor <= partial_frame ? 9'd256 - 9'(partial_weight) : 9'(partial_weight);
        filtered_flags <= partial_flags;
    end

endmodule
