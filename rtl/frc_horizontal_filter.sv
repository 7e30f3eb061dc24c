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
    input  logic [12*TAPS-1:0]    column_digits,
    input  logic [7:0]            column_weight,
    input  logic [3:0]            column_flags,
    output logic                  filtered_valid,
    output logic                  filtered_frame,
    output logic [31:0]           filtered_value,
    output logic [14:0]           filtered_digits,
    output logic [3:0]            filtered_flags
);

    logic signed [20:0]  column [TAPS];
    logic signed [28:0]  product_next [TAPS];
    logic signed [28:0]  product [TAPS];
    logic signed [31:0]  total;
    logic [8:0]          factor;
    logic [14:0]         digits_next;

    logic                partial_valid;
    logic                partial_frame;
    logic [7:0]          partial_weight;
    logic [3:0]          partial_flags;
    logic                partial_clock;
    logic                filtered_clock;

    // Multiply by a tap that arrives as radix-4 digits
    // The digits come from registers, so each row is one choice and an inversion, and the
    // rows and their negation bits go into one adder tree.
    function automatic logic signed [28:0] booth_product(input logic [11:0] digits,
                                                         input logic signed [20:0] multiplicand);
        logic signed [21:0] chosen;
        logic [28:0]        negations;
        booth_product = '0;
        negations = '0;
        for (int digit = 0; digit < 4; digit++) begin
            if (digits[3*digit]) begin
                chosen = 22'(multiplicand);
            end else if (digits[3*digit+1]) begin
                chosen = 22'(multiplicand) <<< 1;
            end else begin
                chosen = '0;
            end
            chosen = chosen ^ {22{digits[3*digit+2]}};
            booth_product = booth_product + (29'(chosen) <<< (2*digit));
            negations[2*digit] = digits[3*digit+2];
        end
        booth_product = booth_product + negations;
    endfunction

    // Recode a factor of 0 to 256 into five radix-4 digits
    function automatic logic [14:0] factor_digits(input logic [8:0] value);
        logic [10:0] bits;
        logic [2:0]  triple;
        bits = {1'b0, value, 1'b0};
        for (int digit = 0; digit < 5; digit++) begin
            triple = bits[2*digit +: 3];
            factor_digits[3*digit +: 3] = {triple[2], (triple == 3'b100) || (triple == 3'b011), triple[1] ^ triple[0]};
        end
    endfunction

    // Unpack the column sums
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            column[tap] = column_sums[21*tap +: 21];
        end
    end

    // Form each product alone in the first stage
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            product_next[tap] = booth_product(column_digits[12*tap +: 12], column[tap]);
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

    // Give frame A the factor w and frame B the factor 256 - w, as digits for the blender
    assign factor = partial_frame ? 9'd256 - 9'(partial_weight) : 9'(partial_weight);
    assign digits_next = factor_digits(factor);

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

    always_ff @(posedge filtered_clock) begin
        filtered_value <= total;
        filtered_frame <= partial_frame;
        filtered_digits <= digits_next;
        filtered_flags <= partial_flags;
    end

endmodule
