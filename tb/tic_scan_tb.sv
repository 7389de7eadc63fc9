`timescale 1ns/1ps

module tic_scan_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 72;

    int length [CHAINS];
    int invert [CHAINS];
    int checks [CHAINS];
    int errors [CHAINS];

    // dut, in shift with the functional inputs idle
    logic clk = 1'b1;
    logic rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    wire [63:0] dac_data;
    wire dac_valid;
    wire [27:0] east_obs_data;
    wire east_obs_valid;
    wire [2:0] east_obs_chain;
    wire [15:0] east_pkt_data;
    wire east_pkt_start;
    wire east_pkt_end;
    wire east_pkt_valid;
    wire east_frame;

    tic dut (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(3'd3),
        .up_data(64'h0),
        .up_valid(1'b0),
        .dac_data(dac_data),
        .dac_valid(dac_valid),
        .dac_alarm(4'h0),
        .west_obs_data(28'h0),
        .west_obs_valid(1'b0),
        .west_obs_chain(3'd0),
        .west_pkt_data(16'h0),
        .west_pkt_start(1'b0),
        .west_pkt_end(1'b0),
        .west_pkt_valid(1'b0),
        .west_frame(1'b0),
        .east_obs_data(east_obs_data),
        .east_obs_valid(east_obs_valid),
        .east_obs_chain(east_obs_chain),
        .east_pkt_data(east_pkt_data),
        .east_pkt_start(east_pkt_start),
        .east_pkt_end(east_pkt_end),
        .east_pkt_valid(east_pkt_valid),
        .east_frame(east_frame),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // shift clock, 100 MHz
    always #5 clk = ~clk;

    // walking one, walking zero, alternating bits, then the chain number one-hot, so that a wrong length or two
    // crossed chains never match
    function automatic logic pattern_bit(input int chain, input int index);
        if (index < 16)
            return index == 0;
        if (index < 32)
            return index != 16;
        if (index < 64)
            return index % 2;
        return index - 64 == chain;
    endfunction

    // Bit k enters at edge k+1, and a chain of n flops shows it at scan_out from edge k+n, so in cycle k+n+1.
    initial begin
        int chain;
        int cycle;
        int last;
        int index;
        int failed;
        int value;
        logic expected;

        last = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
                $fatal(1, "SCAN FAIL no length for chain %0d", chain);
            length[chain] = value;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value) || value > 1)
                $fatal(1, "SCAN FAIL no inversion for chain %0d", chain);
            invert[chain] = value;
            if (length[chain] > last)
                last = length[chain];
        end
        last = last + PATTERN;

        for (cycle = 1; cycle <= last; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = cycle <= PATTERN ? pattern_bit(chain, cycle - 1) : 1'b0;

                index = cycle - length[chain] - 1;
                if (index >= 0 && index < PATTERN) begin
                    expected = pattern_bit(chain, index) ^ invert[chain][0];
                    checks[chain] = checks[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (errors[chain] <= 5)
                            $display("SCAN FAIL chain %0d: bit %0d out as %b in cycle %0d, %b expected", chain, index,
                                scan_out[chain], cycle, expected);
                    end
                end
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d checks %0d errors %0d", chain, length[chain], checks[chain], errors[chain]);
            failed = failed + errors[chain];
        end
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
