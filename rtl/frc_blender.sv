// Frame blender
module frc_blender (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         filtered_valid,
    input  logic         filtered_frame,
    input  logic [31:0]  filtered_value,
    input  logic [7:0]   filtered_weight,
    input  logic [3:0]   filtered_flags,
    output logic         pixel_valid,
    output logic [9:0]   pixel_value,
    output logic         pixel_first_of_frame,
    output logic         pixel_last_of_tile,
    output logic         pixel_last_of_frame,
    output logic         pixel_terminator
);

    logic signed [31:0]  value;
    logic signed [41:0]  value_wide;
    logic signed [8:0]   weight;
    logic signed [39:0]  weighted_a;
    logic signed [41:0]  blend_next;

    logic                rounded_valid;
    logic signed [21:0]  rounded;
    logic [3:0]          rounded_flags;
    logic [9:0]          clamped;

    // Widen the operands
    assign value = filtered_value;
    assign value_wide = 42'(value);
    assign weight = {1'b0, filtered_weight};

    // Weight frame A in its own cycle
    always_ff @(posedge clock) begin
        weighted_a <= weight * value;
    end

    // Blend with frame B one cycle later and round
    // The sum w*A + 256*B - w*B equals 256*B + w*(A - B). Forming w*A a cycle earlier leaves one multiplier in this stage.
    assign blend_next = 42'(weighted_a) + (value_wide <<< 8) - weight * value_wide + 42'sd524288;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= filtered_valid && filtered_frame;
        end
    end

    always_ff @(posedge clock) begin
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

    always_ff @(posedge clock) begin
        pixel_value <= clamped;
        pixel_first_of_frame <= rounded_flags[0];
        pixel_last_of_tile <= rounded_flags[1];
        pixel_last_of_frame <= rounded_flags[2];
        pixel_terminator <= rounded_flags[3];
    end

endmodule
