// Reset synchronizer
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

    // Synchronize both edges of the port reset
    always_ff @(posedge clock) begin
        meta <= port_rst_n;
        sync <= meta;
    end

    // Load one copy per destination
    always_ff @(posedge clock) begin
        copy <= {COPIES{sync}};
    end

    // Bypass in scan mode
    assign rst_n = scan_mode ? {COPIES{port_rst_n}} : copy;

endmodule
