// Scan shift through every chain of a gate netlist
`timescale 1ns / 1ps

module scan_tb #(
    parameter int CHAINS = 4,
    parameter int CYCLES = 16,
    parameter real PERIOD = 10.0
);

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] stimulus [CYCLES];
    logic [CHAINS-1:0] expected [CYCLES];
    logic [CHAINS-1:0] checked  [CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    `include "scan_dut.svh"

    always #(PERIOD / 2) clk = ~clk;

    // Inputs change 4 ns before a rising edge and outputs are read 1 ns
    // before it, so the sample of cycle t has seen exactly t rising edges.
    initial begin
        $readmemb("stimulus.mem", stimulus);
        $readmemb("expected.mem", expected);
        $readmemb("checked.mem", checked);
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        #(1.0);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = stimulus[cycle];
            #(PERIOD / 2 - 2.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (scan_out[chain] !== (checked[cycle][chain] ? expected[cycle][chain] : scan_out[chain])) begin
                    if (mismatches[chain] == 0) begin
                        first_mismatch[chain] = cycle;
                        $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected[cycle][chain]);
                    end
                    mismatches[chain]++;
                end
            end
            #(PERIOD / 2 + 2.0);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0)
                $display("scan_tb: chain %0d: %0d mismatches, first at cycle %0d",
                         chain, mismatches[chain], first_mismatch[chain]);
            else
                $display("scan_tb: chain %0d: 0 mismatches", chain);
        end
        $display("scan_tb: %0d cycles shifted", CYCLES);
        $finish;
    end

endmodule
