// Four-state reset testbench
`timescale 1ns/100fs

module frc_fourstate_tb;

    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 16;

    logic         core_clk = 1'b1;
    logic         cfg_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         fill_tvalid = 1'b0;
    logic         fill_tready;
    logic [255:0] fill_tdata = '0;
    logic         fill_tlast = 1'b0;
    logic [2:0]   fill_tuser = '0;
    logic         kern_tvalid = 1'b0;
    logic         kern_tready;
    logic [191:0] kern_tdata = '0;
    logic         kern_tlast = 1'b0;
    logic [2:0]   kern_tuser = '0;
    logic         out_tvalid;
    logic         out_tready = 1'b0;
    logic [39:0]  out_tdata;
    logic         out_tlast;
    logic [1:0]   out_tuser;
    logic         axil_awvalid = 1'b0;
    logic         axil_awready;
    logic [7:0]   axil_awaddr = '0;
    logic         axil_wvalid = 1'b0;
    logic         axil_wready;
    logic [31:0]  axil_wdata = '0;
    logic [3:0]   axil_wstrb = '0;
    logic         axil_bvalid;
    logic         axil_bready = 1'b0;
    logic [1:0]   axil_bresp;
    logic         axil_arvalid = 1'b0;
    logic         axil_arready;
    logic [7:0]   axil_araddr = '0;
    logic         axil_rvalid;
    logic         axil_rready = 1'b0;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    frc_sampler dut (.*);

    // Run cfg_clk at half the rate, its rising edges on every second core_clk rising edge
    always #0.4165 core_clk = ~core_clk;
    always #0.833 cfg_clk = ~cfg_clk;

    task automatic report(input string phase, input int cycle);
        $display("sample %s %0d fill_tready=%b kern_tready=%b out_tvalid=%b out_tlast=%b out_tuser=%b axil_awready=%b axil_wready=%b axil_bvalid=%b axil_arready=%b axil_rvalid=%b scan_out=%b",
                 phase, cycle, fill_tready, kern_tready, out_tvalid, out_tlast, out_tuser, axil_awready,
                 axil_wready, axil_bvalid, axil_arready, axil_rvalid, scan_out);
    endtask

    // Hold both resets, release them together and idle, sampling between rising edges
    initial begin
        $display("fourstate: both resets low for %0d core cycles", RESET_CYCLES);
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge core_clk);
            report("reset", cycle);
        end
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("fourstate: resets released, %0d idle core cycles", IDLE_CYCLES);
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge core_clk);
            report("idle", cycle);
        end
        $display("fourstate: done");
        $finish;
    end

endmodule
