// Single-port SRAM, 256 words of 256 bits
module frc_sram_256x256 (
    input  logic         clock,
    input  logic         test_enable,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic macro_clock;

    // Clock the macro only in the cycles that access it
    // With chip_enable low the macro does nothing at an edge and its read data hold, so a
    // gated edge changes nothing. The gate stays open while the chains shift.
    frc_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clock (macro_clock)
    );

    fakeram7_256x256 u_macro (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
