// Simulation model of the 256x256 SRAM macro
module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [256];

    always @(posedge clk) begin
        if (ce_in) begin
            // Lose the whole array on an unknown write enable or address
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
                rd_out <= 'x;
            end
            else begin
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
                rd_out <= memory[addr_in];
            end
        end
        else begin
            // Drop the output so that no reader depends on a held word
            rd_out <= 'x;
        end
    end

endmodule
