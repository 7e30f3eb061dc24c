// Frame blender
module frc_blender (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         filtered_valid,
    input  logic         filtered_frame,
    input  logic [31:0]  filtered_value,
    input  logic [14:0]  filtered_digits,
    input  logic [3:0]   filtered_flags,
    output logic         pixel_valid,
    output logic [9:0]   pixel_value,
    output logic         pixel_first_of_frame,
    output logic         pixel_last_of_tile,
    output logic         pixel_last_of_frame,
    output logic         pixel_terminator
);

    logic signed [31:0]  value;
    logic signed [39:0]  weighted_a;
    logic signed [41:0]  blend_next;

    logic                rounded_valid;
    logic signed [21:0]  rounded;
    logic [3:0]          rounded_flags;
    logic [9:0]          clamped;
    logic                frame_a;
    logic                frame_b;
    logic                weighted_clock;
    logic                rounded_clock;
    logic                pixel_clock;

    // Multiply by a factor that arrives as five radix-4 digits
    // The digits come from registers, so each row is one choice and an inversion. The
    // negation bits and an added constant share one row of the adder tree.
    function automatic logic signed [41:0] booth_product(input logic [14:0] digits,
                                                         input logic signed [31:0] multiplicand,
                                                         input logic signed [41:0] addend);
        logic signed [32:0] chosen;
        logic [41:0]        negations;
        booth_product = addend;
        negations = '0;
        for (int digit = 0; digit < 5; digit++) begin
            if (digits[3*digit]) begin
                chosen = 33'(multiplicand);
            end else if (digits[3*digit+1]) begin
                chosen = 33'(multiplicand) <<< 1;
            end else begin
                chosen = '0;
            end
            chosen = chosen ^ {33{digits[3*digit+2]}};
            booth_product = booth_product + (42'(chosen) <<< (2*digit));
            negations[2*digit] = digits[3*digit+2];
        end
        booth_product = booth_product + negations;
    endfunction

    assign value = filtered_value;

    // Weight frame A in its own cycle
    assign frame_a = filtered_valid && !filtered_frame;
    assign frame_b = filtered_valid && filtered_frame;

    frc_clock_gate u_weighted_gate (
        .clock       (clock),
        .enable      (frame_a),
        .test_enable (scan_en),
        .gated_clock (weighted_clock)
    );

    always_ff @(posedge weighted_clock) begin
        weighted_a <= 40'(booth_product(filtered_digits, value, 42'sd0));
    end

    // Blend with frame B one cycle later and round
    // Frame B arrives with 256 - w as its factor, so this stage adds one product to w*A and the rounding constant.
    assign blend_next = booth_product(filtered_digits, value, 42'(weighted_a) + 42'sd524288);

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= frame_b;
        end
    end

    frc_clock_gate u_rounded_gate (
        .clock       (clock),
        .enable      (frame_b),
        .test_enable (scan_en),
        .gated_clock (rounded_clock)
    );

    always_ff @(posedge rounded_clock) begin
        rounded <= 22'(blend_next >>> 20);
        rounded_flags <= filtered_flags;
    end

    // Clamp to 0..1023
    always_comb begin
        if (rounded[21]) begin
            clamped = 10'd0;
        end else if (rounded[20:10] != 11'd0) begin
            clamped = 10'd1023;
        end else begin
            clamped = rounded[9:0];
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= rounded_valid;
        end
    end

    frc_clock_gate u_pixel_gate (
        .clock       (clock),
        .enable      (rounded_valid),
        .test_enable (scan_en),
        .gated_clock (pixel_clock)
    );

    always_ff @(posedge pixel_clock) begin
        pixel_value <= clamped;
        pixel_first_of_frame <= rounded_flags[0];
        pixel_last_of_tile <= rounded_flags[1];
        pixel_last_of_frame <= rounded_flags[2];
        pixel_terminator <= rounded_flags[3];
    end

endmodule
