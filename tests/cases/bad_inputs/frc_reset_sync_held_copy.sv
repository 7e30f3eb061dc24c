// Reset synchronizer with a held copy (bad input)
module frc_reset_sync #(
    parameter int COPIES = 4
) (
    input  logic              clock,
    input  logic              port_rst_n,
    input  logic              scan_mode,
    output logic [COPIES-1:0] rst_n
);

    logic              meta;
    logic              sync;
    logic [COPIES-1:0] copy;

    always_ff @(posedge clock) begin
        meta <= port_rst_n;
        sync <= meta;
    end

    // The copies load only a released reset, so the logic never sees the assertion
    always_ff @(posedge clock) begin
        if (sync) begin
            copy <= {COPIES{sync}};
        end
    end

    assign rst_n = scan_mode ? {COPIES{port_rst_n}} : copy;

endmodule
