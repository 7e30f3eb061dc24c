// Scan shift testbench
`timescale 1ns/1ps

module frc_scan_tb;

    localparam int MAX_CYCLES = 16384;

    logic         core_clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         cfg_rst_n = 1'b1;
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
    logic         scan_en = 1'b1;
    logic         scan_mode = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    logic [15:0]  stimulus [MAX_CYCLES];
    int           cycles;
    string        pattern_file;

    frc_sampler dut (.*);

    // Macro clock pins, named as in the netlist
    localparam int MACROS = 8;

    function automatic string macro_name(input int m);
        case (m)
            0: return "g_bank_pair[0].u_bank_pair.u_frame_a.u_macro";
            1: return "g_bank_pair[0].u_bank_pair.u_frame_b.u_macro";
            2: return "g_bank_pair[1].u_bank_pair.u_frame_a.u_macro";
            3: return "g_bank_pair[1].u_bank_pair.u_frame_b.u_macro";
            4: return "g_bank_pair[2].u_bank_pair.u_frame_a.u_macro";
            5: return "g_bank_pair[2].u_bank_pair.u_frame_b.u_macro";
            6: return "u_kernel_queue.g_macro[0].u_sram.u_macro";
            default: return "u_kernel_queue.g_macro[1].u_sram.u_macro";
        endcase
    endfunction

    wire [MACROS-1:0] macro_clock = {
        dut.\u_kernel_queue.g_macro[1].u_sram.u_macro .clk,
        dut.\u_kernel_queue.g_macro[0].u_sram.u_macro .clk,
        dut.\g_bank_pair[2].u_bank_pair.u_frame_b.u_macro .clk,
        dut.\g_bank_pair[2].u_bank_pair.u_frame_a.u_macro .clk,
        dut.\g_bank_pair[1].u_bank_pair.u_frame_b.u_macro .clk,
        dut.\g_bank_pair[1].u_bank_pair.u_frame_a.u_macro .clk,
        dut.\g_bank_pair[0].u_bank_pair.u_frame_b.u_macro .clk,
        dut.\g_bank_pair[0].u_bank_pair.u_frame_a.u_macro .clk
    };

    logic [MACROS-1:0] macro_clock_before = '0;
    int                macro_pulses [MACROS];
    int                macro_unknown [MACROS];

    // Count the clean rising edges of each macro clock, and the times it is unknown
    always @(macro_clock) begin
        for (int m = 0; m < MACROS; m++) begin
            if (macro_clock_before[m] === 1'b0 && macro_clock[m] === 1'b1) begin
                macro_pulses[m]++;
            end
            if (macro_clock[m] !== 1'b0 && macro_clock[m] !== 1'b1) begin
                macro_unknown[m]++;
            end
        end
        macro_clock_before = macro_clock;
    end

    // Print the pulses of each macro in the cycle just shifted, then start the next count
    task automatic print_macro_clocks(input int cycle);
        string pulses = "";
        string unknown = "";
        for (int m = 0; m < MACROS; m++) begin
            pulses = {pulses, $sformatf("%0d", macro_pulses[m] > 9 ? 9 : macro_pulses[m])};
            unknown = {unknown, macro_unknown[m] > 0 ? "x" : "-"};
            macro_pulses[m] = 0;
            macro_unknown[m] = 0;
        end
        $display("clocks %0d %s %s", cycle, pulses, unknown);
    endtask

    // Shift both clocks at 5 ns with coincident edges
    always #2.5 core_clk = ~core_clk;
    always #2.5 cfg_clk = ~cfg_clk;

    // Drive scan_in at each falling edge and print scan_out and the macro clock pulses as they
    // stand after each rising edge
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("scan: +patterns=FILE and +cycles=N are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("scan: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, stimulus);
        for (int m = 0; m < MACROS; m++) begin
            $display("macro %0d %s", m, macro_name(m));
        end
        $display("scan: shifting %0d cycles", cycles);
        scan_in = stimulus[0];
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge core_clk);
            $display("shift %0d %b", cycle, scan_out);
            print_macro_clocks(cycle);
            if (cycle < cycles) begin
                scan_in = stimulus[cycle];
            end
            if (cycle % 200 == 0) begin
                $display("scan: %0d cycles", cycle);
            end
        end
        $display("scan: done");
        $finish;
    end

endmodule
