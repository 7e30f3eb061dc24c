// Idle stretch after reset and configuration
`timescale 1ns/1ps

module frc_idle_tb;

    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 64;
    localparam real PERIOD = 0.833;
    localparam logic [31:0] FRAME_SIZE = 32'h0438_0780;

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
    logic         out_tready = 1'b1;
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
    // Each edge is placed from its count, because 470.5 ps does not fit the 1 ps step and a
    // fixed delay would stretch every period by 1 ps.
    initial begin
        longint edges = 0;
        forever begin
            edges++;
            #(edges * PERIOD / 2.0 - $realtime);
            core_clk = ~core_clk;
            if (edges % 2 == 0) begin
                cfg_clk = ~cfg_clk;
            end
        end
    end

    // Write one register on cfg_clk and wait for the response
    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        @(negedge cfg_clk);
        axil_awvalid = 1'b1;
        axil_awaddr = address;
        axil_wvalid = 1'b1;
        axil_wdata = value;
        axil_wstrb = 4'hF;
        axil_bready = 1'b1;
        for (int cycle = 0; cycle < 16 && !(axil_awready && axil_wready); cycle++) begin
            @(negedge cfg_clk);
        end
        if (!(axil_awready && axil_wready)) begin
            $error("power_run: the write to 0x%02h was not taken", address);
        end
        @(negedge cfg_clk);
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        for (int cycle = 0; cycle < 16 && !axil_bvalid; cycle++) begin
            @(negedge cfg_clk);
        end
        if (!axil_bvalid) begin
            $error("power_run: the write to 0x%02h got no response", address);
        end
        @(negedge cfg_clk);
        axil_bready = 1'b0;
    endtask

    // Reset, configure, settle, then dump the idle window
    initial begin
        int unsigned cycles;
        string dump;
        realtime start;

        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 256;
        end
        if (!$value$plusargs("vcd=%s", dump)) begin
            dump = "idle.vcd";
        end

        $display("power_run: both resets low for %0d core cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);

        $display("power_run: writing FRAME_SIZE 0x%08h", FRAME_SIZE);
        write_register(8'h04, FRAME_SIZE);
        repeat (SETTLE_CYCLES) @(negedge core_clk);

        // Open the window a quarter period after a falling edge, clear of every clock edge
        // With no beat offered since the reset, both ports wait in front of the first beat, so
        // idle means both readies low.
        @(negedge core_clk);
        #(PERIOD / 4.0);
        $dumpfile(dump);
        $dumpvars(0, dut);
        start = $realtime;
        repeat (cycles) begin
            @(negedge core_clk);
            if (out_tvalid !== 1'b0 || fill_tready !== 1'b0 || kern_tready !== 1'b0) begin
                $error("power_run: not idle at %0t: out_tvalid=%b fill_tready=%b kern_tready=%b",
                       $realtime, out_tvalid, fill_tready, kern_tready);
            end
        end
        #(PERIOD / 4.0);
        $display("power_run: window %0d ps to %0d ps, %0d core cycles", longint'(start * 1000.0),
                 longint'($realtime * 1000.0), cycles);
        #(PERIOD);
        $dumpflush;
        $finish;
    end

endmodule
