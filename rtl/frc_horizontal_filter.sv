// Horizontal filter
module frc_horizontal_filter #(
    parameter int TAPS = 5
) (
    input  logic                  clock,
    input  logic                  rst_n,
    input  logic                  column_valid,
    input  logic                  column_frame,
    input  logic [21*TAPS-1:0]    column_sums,
    input  logic [8*TAPS-1:0]     column_horizontal,
    input  logic [7:0]            column_weight,
    input  logic [3:0]            column_flags,
    output logic                  filtered_valid,
    output logic                  filtered_frame,
    output logic [31:0]           filtered_value,
    output logic [7:0]            filtered_weight,
    output logic [3:0]            filtered_flags
);

    // Sum taps in pairs in the first stage
    localparam int GROUPS = (TAPS + 1) / 2;

    logic signed [7:0]   coefficient [TAPS];
    logic signed [20:0]  column [TAPS];
    logic signed [29:0]  group_next [GROUPS];
    logic signed [29:0]  group_sum [GROUPS];
    logic signed [31:0]  total;

    logic                partial_valid;
    logic                partial_frame;
    logic [7:0]          partial_weight;
    logic [3:0]          partial_flags;

    // Unpack taps and column sums
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            coefficient[tap] = column_horizontal[8*tap +: 8];
            column[tap] = column_sums[21*tap +: 21];
        end
    end

    // Sum the products in pairs
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_next[group] = '0;
            for (int tap = 2 * group; tap < 2 * group + 2 && tap < TAPS; tap++) begin
                group_next[group] = group_next[group] + coefficient[tap] * column[tap];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= column_valid;
        end
    end

    always_ff @(posedge clock) begin
        group_sum <= group_next;
        partial_frame <= column_frame;
        partial_weight <= column_weight;
        partial_flags <= column_flags;
    end

    // Add the pairs
    always_comb begin
        total = '0;
        for (int group = 0; group < GROUPS; group++) begin
            total = total + 32'(group_sum[group]);
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            filtered_valid <= 1'b0;
        end else begin
            filtered_valid <= partial_valid;
        end
    end

    always_ff @(posedge clock) begin
        filtered_value <= total;
        filtered_frame <= partial_frame;
        filtered_weight <= partial_weight;
        filtered_flags <= partial_flags;
    end

endmodule
