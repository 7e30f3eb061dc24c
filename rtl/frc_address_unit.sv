// Bank address unit
module frc_address_unit (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         issue_allowed,
    input  logic         issue_valid,
    input  logic [4:0]   issue_x,
    input  logic [3:0]   issue_y,
    input  logic         issue_half,
    input  logic         issue_first_of_frame,
    input  logic         issue_last_of_tile,
    input  logic         issue_last_of_frame,
    input  logic         issue_terminator,
    input  logic [191:0] kernel_beat,
    output logic         request_valid,
    output logic         request_frame,
    output logic [23:0]  request_address,
    output logic [2:0]   request_shift,
    output logic [1:0]   request_rotation,
    output logic         request_odd,
    output logic [39:0]  request_vertical,
    output logic [39:0]  request_horizontal,
    output logic [7:0]   request_weight,
    output logic [3:0]   request_flags
);

    logic [3:0]   issue_flags;

    logic         held_valid;
    logic         held_clock;
    logic         request_enable;
    logic         request_clock;
    logic [23:0]  held_address;
    logic [2:0]   held_shift;
    logic [1:0]   held_rotation;
    logic         held_odd;
    logic [39:0]  held_vertical;
    logic [39:0]  held_horizontal;
    logic [7:0]   held_weight;
    logic [3:0]   held_flags;

    logic [5:0]   lane_dx [2];
    logic [5:0]   lane_dy [2];
    logic [23:0]  lane_address [2];
    logic [2:0]   lane_shift [2];
    logic [1:0]   lane_rotation [2];
    logic         lane_odd [2];

    // Gather the flags
    assign issue_flags = {issue_terminator, issue_last_of_frame, issue_last_of_tile, issue_first_of_frame};

    // Place both frames from the beat at issue
    assign lane_dx[0] = kernel_beat[165:160];
    assign lane_dy[0] = kernel_beat[171:166];
    assign lane_dx[1] = kernel_beat[177:172];
    assign lane_dy[1] = kernel_beat[183:178];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic       dx_below;
        logic       dx_above;
        logic       dy_below;
        logic       dy_above;
        logic [5:0] row_free;
        logic [6:0] column_free;
        logic [5:0] row;
        logic [6:0] column;
        logic [4:0] pair_row;
        logic [3:0] block;

        // Detect offsets beyond -16..16
        assign dx_below = lane_dx[lane][5] && !lane_dx[lane][4];
        assign dx_above = !lane_dx[lane][5] && lane_dx[lane][4] && (lane_dx[lane][3:0] != 4'd0);
        assign dy_below = lane_dy[lane][5] && !lane_dy[lane][4];
        assign dy_above = !lane_dy[lane][5] && lane_dy[lane][4] && (lane_dy[lane][3:0] != 4'd0);

        // Place the window and pick the clamped place in parallel
        // The clamped rows and columns depend on x and y only, so the offset reaches just the adders and one mux.
        assign row_free = {2'b01, issue_y} + lane_dy[lane];
        assign column_free = {2'b00, issue_x} + 7'd22 + {lane_dx[lane][5], lane_dx[lane]};

        always_comb begin
            if (dy_below) begin
                row = {2'b00, issue_y};
            end else if (dy_above) begin
                row = {2'b10, issue_y};
            end else begin
                row = row_free;
            end
            if (dx_below) begin
                column = {2'b00, issue_x} + 7'd6;
            end else if (dx_above) begin
                column = {2'b00, issue_x} + 7'd38;
            end else begin
                column = column_free;
            end
        end

        assign pair_row = row[5:1];
        assign block = column[6:3];

        // Look up each bank's word
        // Bank i holds the first row pair at or after r>>1 that is i mod 3, so its row term is 9 * ((r>>1) + 2 - i) div 3.
        for (genvar bank = 0; bank < 3; bank++) begin : g_bank
            logic [6:0] row_term;
            logic [6:0] word;

            always_comb begin
                row_term = 7'd0;
                for (int value = 0; value < 24; value++) begin
                    if (pair_row == 5'(value)) begin
                        row_term = 7'(9 * ((value + 2 - bank) / 3));
                    end
                end
            end

            assign word = row_term + {3'b000, block};
            assign lane_address[lane][8*bank +: 8] = {issue_half, word};
        end

        // Look up the rotation
        always_comb begin
            lane_rotation[lane] = 2'd0;
            for (int value = 0; value < 24; value++) begin
                if (pair_row == 5'(value)) begin
                    lane_rotation[lane] = 2'(value % 3);
                end
            end
        end

        // Split off the shift and the row parity
        assign lane_shift[lane] = column[2:0];
        assign lane_odd[lane] = row[0];
    end

    // Hold frame B's request for one cycle
    // Frame B's address is formed at issue beside frame A's, so the request register only
    // chooses between the two.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= issue_valid;
        end
    end

    frc_clock_gate u_held_gate (
        .clock       (clock),
        .enable      (issue_allowed),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
        held_address <= lane_address[1];
        held_shift <= lane_shift[1];
        held_rotation <= lane_rotation[1];
        held_odd <= lane_odd[1];
        held_vertical <= kernel_beat[119:80];
        held_horizontal <= kernel_beat[159:120];
        held_weight <= kernel_beat[191:184];
        held_flags <= issue_flags;
    end

    // Register the request stream
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= issue_valid || held_valid;
        end
    end

    // Load the request while frame A can issue or frame B is held
    assign request_enable = issue_allowed || held_valid;

    frc_clock_gate u_request_gate (
        .clock       (clock),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gated_clock (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_frame <= held_valid;
        if (held_valid) begin
            request_address <= held_address;
            request_shift <= held_shift;
            request_rotation <= held_rotation;
            request_odd <= held_odd;
            request_vertical <= held_vertical;
            request_horizontal <= held_horizontal;
            request_weight <= held_weight;
            request_flags <= held_flags;
        end else begin
            request_address <= lane_address[0];
            request_shift <= lane_shift[0];
            request_rotation <= lane_rotation[0];
            request_odd <= lane_odd[0];
            request_vertical <= kernel_beat[39:0];
            request_horizontal <= kernel_beat[79:40];
            request_weight <= kernel_beat[191:184];
            request_flags <= issue_flags;
        end
    end

    // Check that issues are two cycles apart and only where the gates are open
    always_ff @(posedge clock) begin
        if (rst_n) begin
            assert (!(issue_valid && held_valid));
            assert (!issue_valid || issue_allowed);
        end
    end

endmodule
