// Steady-state window of the workload run
`timescale 1ns / 1ps

module frc_power_tb;

    frc_sampler_tb bench ();

    // Dump from the edge before the first beat of frame 1 tile 1 to one cycle past the first
    // beat of tile 5. The bench records an edge half a cycle before it comes.
    initial begin
        string dump;
        real period;
        longint first;
        longint last;

        if (!$value$plusargs("vcd=%s", dump)) begin
            dump = "workload.vcd";
        end
        period = bench.clock_period();

        while (!bench.first_beat_edge.exists(1001)) begin
            @(bench.sampled);
        end
        first = bench.first_beat_edge[1001];
        $dumpfile(dump);
        $dumpvars(0, bench.dut);
        $display("power_run: dump opened at %0d ps, first beat of frame 1 tile 1 at edge %0d",
                 longint'($realtime * 1000.0), first);

        while (!bench.first_beat_edge.exists(1005)) begin
            @(bench.sampled);
        end
        last = bench.first_beat_edge[1005];
        #(period);
        $dumpflush;
        $dumpoff;

        // Rising edge k comes at (k - 0.5) periods. Open the window a quarter period before
        // the rising edge of the first beat, between the falling edge and the bench's drive.
        $display("power_run: window %0d ps to %0d ps, %0d core cycles, edges %0d to %0d",
                 longint'((real'(first) - 0.75) * period * 1000.0),
                 longint'((real'(last) - 0.75) * period * 1000.0), last - first, first, last);
    end

endmodule
