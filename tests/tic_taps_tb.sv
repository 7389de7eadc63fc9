`timescale 1ns/1ps

module tic_taps_tb #(
    parameter int TAPS = 9
);

    real period_ns = 1.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [63:0] up_data = 64'h0;
    logic up_valid = 1'b0;
    wire [63:0] dac_data;
    wire dac_valid;
    logic [15:0] west_pkt_data = 16'h0;
    logic west_pkt_start = 1'b0;
    logic west_pkt_end = 1'b0;
    logic west_pkt_valid = 1'b0;
    wire [27:0] east_obs_data;
    wire east_obs_valid;
    wire [2:0] east_obs_chain;
    wire [15:0] east_pkt_data;
    wire east_pkt_start;
    wire east_pkt_end;
    wire east_pkt_valid;
    wire east_frame;
    wire [7:0] scan_out;

    tic #(
        .TAPS(TAPS)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(3'd3),
        .up_data(up_data),
        .up_valid(up_valid),
        .dac_data(dac_data),
        .dac_valid(dac_valid),
        .dac_alarm(4'h0),
        .west_obs_data(28'h0),
        .west_obs_valid(1'b0),
        .west_obs_chain(3'd0),
        .west_pkt_data(west_pkt_data),
        .west_pkt_start(west_pkt_start),
        .west_pkt_end(west_pkt_end),
        .west_pkt_valid(west_pkt_valid),
        .west_frame(1'b0),
        .east_obs_data(east_obs_data),
        .east_obs_valid(east_obs_valid),
        .east_obs_chain(east_obs_chain),
        .east_pkt_data(east_pkt_data),
        .east_pkt_start(east_pkt_start),
        .east_pkt_end(east_pkt_end),
        .east_pkt_valid(east_pkt_valid),
        .east_frame(east_frame),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
    );

    localparam int RELEASE = 9;
    localparam int BASE = RELEASE + 3;

    int edge_count = 0;
    int lines = 0;
    int coefficients = 0;
    int checks = 0;
    int failures = 0;
    int latency = -1;
    int first_valid = -1;
    logic [64:0] tx_in [0:8191];
    logic [64:0] tx_out [0:8191];
    logic [47:0] tx_coef [0:1023];
    logic [18:0] packet_plan [int];

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL taps%0d: cycle %0d: %s", TAPS, edge_count, message);
    endfunction

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // stimulus, driven between edges for the next one
    always @(negedge clk) begin
        int c;
        c = edge_count + 1;
        rst_n = c > RELEASE - 1;
        up_valid = 1'b0;
        up_data = 64'h0;
        if (c >= BASE && c < BASE + lines)
            {up_valid, up_data} = tx_in[c - BASE + 1];
        if (packet_plan.exists(c))
            {west_pkt_valid, west_pkt_start, west_pkt_end, west_pkt_data} = packet_plan[c];
        else
            {west_pkt_valid, west_pkt_start, west_pkt_end, west_pkt_data} = 19'h0;
    end

    // outputs against the model, the input of cycle c appearing in cycle c+8
    always @(posedge clk) begin
        int c;
        logic [64:0] want;
        edge_count = edge_count + 1;
        c = edge_count - 8;
        if (up_valid && edge_count >= BASE && first_valid < 0)
            first_valid = edge_count;
        if (dac_valid === 1'b1 && latency < 0 && first_valid >= 0)
            latency = edge_count - first_valid;
        if (edge_count >= 3) begin
            want = 65'h0;
            if (c >= BASE && c < BASE + lines)
                want = tx_out[c - BASE + 1];
            checks++;
            if ({dac_valid, dac_data} !== want)
                fail($sformatf("dac %b %h, expected %b %h (tx line %0d)", dac_valid, dac_data, want[64], want[63:0], c - BASE));
        end
    end

    initial begin
        string folder;
        folder = $sformatf("tests/cases/taps%0d", TAPS);
        tx_in[0] = '1;
        tx_out[0] = '1;
        tx_coef[0] = '1;
        $readmemh({folder, "/tx_in.hex"}, tx_in);
        $readmemh({folder, "/tx_out.hex"}, tx_out);
        $readmemh({folder, "/tx_coef.hex"}, tx_coef);
        if ($isunknown(tx_in[0]) || tx_in[0] > 8191 || tx_out[0] != tx_in[0] || $isunknown(tx_coef[0]) || tx_coef[0] > 1023) begin
            fail($sformatf("cannot read the vectors in %s", folder));
        end else begin
            lines = int'(tx_in[0]);
            coefficients = int'(tx_coef[0]);
        end

        // one packet write per record, data word in the cycle of its tx line
        for (int i = 1; i <= coefficients; i++) begin
            int c;
            c = BASE + int'(tx_coef[i][47:24]);
            if (packet_plan.exists(c - 1) || packet_plan.exists(c))
                fail($sformatf("tx_coef.hex record %0d overlaps another", i));
            packet_plan[c - 1] = {1'b1, 1'b1, 1'b0, 3'd3, 1'b0, 1'b0, 3'b000, tx_coef[i][23:16]};
            packet_plan[c] = {1'b1, 1'b0, 1'b1, tx_coef[i][15:0]};
        end

        while (edge_count < BASE + lines + 24)
            @(negedge clk);
        if (latency != 8)
            fail($sformatf("transmit latency %0d cycles, 8 required", latency));
        $display("FIGURE tx_latency_cycles %0d", latency);
        if (checks < lines)
            fail("too few checks ran");
        if (failures == 0)
            $display("BENCH PASS");
        $finish;
    end

    initial begin
        #(period_ns * 20000);
        fail("watchdog");
        $finish;
    end

endmodule
