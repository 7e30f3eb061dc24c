// Bank pair
module frc_bank_pair #(
    parameter int INDEX = 0,
    parameter int TAPS = 5
) (
    input  logic                 clock,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 write_valid,
    input  logic [1:0]           write_pair,
    input  logic                 write_frame,
    input  logic [7:0]           write_address,
    input  logic [239:0]         write_data,
    input  logic                 request_valid,
    input  logic                 request_frame,
    input  logic [7:0]           request_address,
    input  logic [2:0]           request_shift,
    output logic [20*TAPS-1:0]   shifted_rows
);

    localparam int ROW_PIXELS = 12;

    logic                write_selected;
    logic                write_clock;
    logic [7:0]          channel_address;
    logic [239:0]        channel_data;
    logic                write_a;
    logic                write_b;

    logic                read_a;
    logic                read_b;
    logic                enable_a;
    logic                enable_b;
    logic [7:0]          address_a;
    logic [7:0]          address_b;
    logic [255:0]        read_data_a;
    logic [255:0]        read_data_b;

    logic                read_valid;
    logic                read_clock;
    logic                read_frame;
    logic [2:0]          read_shift;
    logic [255:0]        read_word;
    logic [9:0]          word_pixels [2][ROW_PIXELS];
    logic [10*TAPS-1:0]  shift_windows [2][8];
    logic [20*TAPS-1:0]  shifted_next;
    logic                rows_clock;

    // Capture this pair's writes in the channel
    assign write_selected = write_valid && (write_pair == 2'(INDEX));

    frc_clock_gate u_write_gate (
        .clock       (clock),
        .enable      (write_selected),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
        channel_address <= write_address;
        channel_data <= write_data;
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            write_a <= 1'b0;
            write_b <= 1'b0;
        end else begin
            write_a <= write_selected && !write_frame;
            write_b <= write_selected && write_frame;
        end
    end

    // Drive the macros
    assign read_a = request_valid && !request_frame;
    assign read_b = request_valid && request_frame;
    assign enable_a = write_a || read_a;
    assign enable_b = write_b || read_b;
    assign address_a = write_a ? channel_address : request_address;
    assign address_b = write_b ? channel_address : request_address;

    frc_sram_256x256 u_frame_a (
        .clock        (clock),
        .test_enable  (scan_en),
        .chip_enable  (enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   ({16'd0, channel_data}),
        .read_data    (read_data_a)
    );

    frc_sram_256x256 u_frame_b (
        .clock        (clock),
        .test_enable  (scan_en),
        .chip_enable  (enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   ({16'd0, channel_data}),
        .read_data    (read_data_b)
    );

    // Remember what was read
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= request_valid;
        end
    end

    frc_clock_gate u_read_gate (
        .clock       (clock),
        .enable      (request_valid),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_frame <= request_frame;
        read_shift <= request_shift;
    end

    // Select the frame and shift both rows
    assign read_word = read_frame ? read_data_b : read_data_a;

    always_comb begin
        for (int row = 0; row < 2; row++) begin
            for (int pixel = 0; pixel < ROW_PIXELS; pixel++) begin
                word_pixels[row][pixel] = read_word[120*row+10*pixel +: 10];
            end
        end
    end

    // Form the window of each shift and let the shift pick one
    // Every pixel index is a constant, so no shift can read past the end of a row.
    always_comb begin
        for (int row = 0; row < 2; row++) begin
            for (int shift = 0; shift < 8; shift++) begin
                for (int column = 0; column < TAPS; column++) begin
                    shift_windows[row][shift][10*column +: 10] = word_pixels[row][shift+column];
                end
            end
        end
    end

    always_comb begin
        for (int row = 0; row < 2; row++) begin
            shifted_next[10*TAPS*row +: 10*TAPS] = shift_windows[row][read_shift];
        end
    end

    // Register the shifted rows
    frc_clock_gate u_rows_gate (
        .clock       (clock),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clock (rows_clock)
    );

    always_ff @(posedge rows_clock) begin
        shifted_rows <= shifted_next;
    end

    // Check that no macro is read and written in one cycle
    always_ff @(posedge clock) begin
        if (rst_n) begin
            assert (!(write_a && read_a));
            assert (!(write_b && read_b));
        end
    end

endmodule
