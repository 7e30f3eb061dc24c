// Kernel beat queue
module frc_kernel_queue (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,
    input  logic         beat_valid,
    input  logic [195:0] beat_data,
    output logic         in_ready_next,
    output logic         beat_written,
    input  logic         rd_en,
    output logic [195:0] rd_data,
    input  logic         pop,
    output logic         not_empty,
    output logic [7:0]   count
);

    localparam int DEPTH = 128;

    logic [6:0]   write_pointer;
    logic [6:0]   read_pointer;
    logic         full;
    logic [7:0]   stored;
    logic [7:0]   stored_up;
    logic [7:0]   stored_down;
    logic         popped;
    logic [6:0]   read_advanced;
    logic         write;
    logic [1:0]   chip_enable;
    logic [5:0]   address;
    logic [255:0] write_data;
    logic [255:0] read_data [2];
    logic         framing_select;
    logic         offset_select;
    logic         data_select;

    // Write in phase 1, read in phase 0
    assign write = beat_valid & phase & ~full;

    assign beat_written = write;

    assign address = phase ? write_pointer[6:1] : read_pointer[6:1];

    assign write_data = {60'd0, beat_data};

    assign chip_enable[0] = (write & ~write_pointer[0]) | (rd_en & ~read_pointer[0]);
    assign chip_enable[1] = (write & write_pointer[0]) | (rd_en & read_pointer[0]);

    // Keep even entries in macro 0 and odd entries in macro 1
    for (genvar m = 0; m < 2; m++) begin : g_macro
        frc_sram_64x256 u_sram (
            .clock        (clock),
            .test_enable  (scan_en),
            .chip_enable  (chip_enable[m]),
            .write_enable (write),
            .address      (address),
            .write_data   (write_data),
            .read_data    (read_data[m])
        );
    end

    // Select the macro of the head
    // The select flops copy the read pointer one edge late, which is still
    // the head in the data cycle because pop only moves the pointer at the
    // end of that cycle. The framing bits get a copy of their own, so the
    // sequencer's late checks on them do not wait for the wide data select,
    // and so do the offsets, which start the address unit's adders.
    always_ff @(posedge clock) begin
        framing_select <= read_pointer[0];
        offset_select  <= read_pointer[0];
        data_select    <= read_pointer[0];
    end

    assign rd_data[195:192] = framing_select ? read_data[1][195:192] : read_data[0][195:192];
    assign rd_data[191:184] = data_select ? read_data[1][191:184] : read_data[0][191:184];
    assign rd_data[183:160] = offset_select ? read_data[1][183:160] : read_data[0][183:160];
    assign rd_data[159:0] = data_select ? read_data[1][159:0] : read_data[0][159:0];

    // Count entries
    // pop settles late in its cycle, so the count takes it one edge later,
    // at the end of the phase-0 cycle in which nothing is written. The read
    // pointer, full and not_empty take it at once, and all of them only
    // select between values formed from flops.
    assign read_advanced = read_pointer + 7'd1;
    assign stored_up = stored + 8'd1;
    assign stored_down = stored - 8'd1;

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer  <= 7'd0;
            stored        <= 8'd0;
            popped        <= 1'b0;
            full          <= 1'b0;
            not_empty     <= 1'b0;
        end
        else begin
            write_pointer <= write_pointer + 7'(write);
            read_pointer  <= pop ? read_advanced : read_pointer;
            if (write) begin
                stored <= stored_up;
            end
            else if (popped) begin
                stored <= stored_down;
            end
            popped        <= pop;
            full          <= ~pop & (full | (write & (stored == 8'(DEPTH - 1))));
            not_empty     <= write | (pop ? (stored != 8'd1) : not_empty);
        end
    end

    assign count = stored - 8'(popped);

    // Tell the port whether the next cycle takes its beat
    // Nothing is written or popped in phase 0, so the full flop already holds
    // the state of the next cycle and the late pop stays off this path.
    assign in_ready_next = ~phase & ~full;

endmodule
