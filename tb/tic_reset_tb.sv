`timescale 1ns/1ps

module tic_reset_tb;

    // rst_n is low for the minimum pulse, after a few edges of power-up state
    localparam int POWER_UP = 3;
    localparam int PULSE = 4;
    localparam int FIRST_LOW = POWER_UP + 1;
    localparam int FIRST_HIGH = FIRST_LOW + PULSE;

    int cycles = 300;
    int checks = 0;
    int errors = 0;
    int edges = 0;

    // dut
    logic clk = 1'b1;
    logic rst_n = 1'b1;
    logic [2:0] instance_id = 3'd3;
    logic [63:0] up_data;
    logic up_valid;
    wire [63:0] dac_data;
    wire dac_valid;
    logic [3:0] dac_alarm;
    logic [27:0] west_obs_data;
    logic west_obs_valid;
    logic [2:0] west_obs_chain;
    logic [15:0] west_pkt_data;
    logic west_pkt_start;
    logic west_pkt_end;
    logic west_pkt_valid;
    logic west_frame;
    wire [27:0] east_obs_data;
    wire east_obs_valid;
    wire [2:0] east_obs_chain;
    wire [15:0] east_pkt_data;
    wire east_pkt_start;
    wire east_pkt_end;
    wire east_pkt_valid;
    wire east_frame;
    logic scan_en = 1'b0;
    logic [7:0] scan_in;
    wire [7:0] scan_out;

    tic dut (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(instance_id),
        .up_data(up_data),
        .up_valid(up_valid),
        .dac_data(dac_data),
        .dac_valid(dac_valid),
        .dac_alarm(dac_alarm),
        .west_obs_data(west_obs_data),
        .west_obs_valid(west_obs_valid),
        .west_obs_chain(west_obs_chain),
        .west_pkt_data(west_pkt_data),
        .west_pkt_start(west_pkt_start),
        .west_pkt_end(west_pkt_end),
        .west_pkt_valid(west_pkt_valid),
        .west_frame(west_frame),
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

    always #0.5 clk = ~clk;

    always @(posedge clk)
        edges = edges + 1;

    // Inputs sampled before the first accepted edge are ignored by the block, so they are driven unknown up to it.
    task automatic drive_inputs(input logic known);
        logic fill;
        fill = known ? 1'b0 : 1'bx;
        up_data = {64{fill}};
        up_valid = fill;
        dac_alarm = {4{fill}};
        west_obs_data = {28{fill}};
        west_obs_valid = fill;
        west_obs_chain = {3{fill}};
        west_pkt_data = {16{fill}};
        west_pkt_start = fill;
        west_pkt_end = fill;
        west_pkt_valid = fill;
        west_frame = fill;
        scan_in = {8{fill}};
    endtask

    task automatic expect_zero(input string name, input logic [63:0] value, input int cycle);
        checks = checks + 1;
        if (value !== 64'h0) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET FAIL cycle %0d (R is %0d): %s = %h, forced to 0 in the reset window", cycle, FIRST_HIGH, name, value);
        end
    endtask

    task automatic expect_known(input string name, input logic [63:0] value, input int cycle);
        checks = checks + 1;
        if (^value === 1'bx) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET FAIL cycle %0d (R is %0d): %s = %h, unknown after the reset window", cycle, FIRST_HIGH, name, value);
        end
    endtask

    // Cycle c ends at edge c. Inputs and checks are placed at the falling edge inside it.
    initial begin
        int cycle;
        int last;

        void'($value$plusargs("cycles=%d", cycles));
        drive_inputs(1'b0);
        last = FIRST_HIGH + 3 + cycles;

        for (cycle = 1; cycle <= last; cycle = cycle + 1) begin
            @(negedge clk);
            if (edges != cycle - 1)
                $fatal(1, "RESET FAIL edge count %0d in cycle %0d", edges, cycle);

            rst_n = !(cycle >= FIRST_LOW && cycle < FIRST_HIGH);
            if (cycle == FIRST_HIGH + 3)
                drive_inputs(1'b1);

            if (cycle >= FIRST_LOW + 2 && cycle <= FIRST_HIGH + 3) begin
                expect_zero("dac_valid", dac_valid, cycle);
                expect_zero("dac_data", dac_data, cycle);
                expect_zero("east_obs_valid", east_obs_valid, cycle);
                expect_zero("east_pkt_valid", east_pkt_valid, cycle);
                expect_zero("east_frame", east_frame, cycle);
            end

            if (cycle >= FIRST_HIGH + 4) begin
                expect_known("dac_valid", dac_valid, cycle);
                expect_known("dac_data", dac_data, cycle);
                expect_known("east_obs_valid", east_obs_valid, cycle);
                expect_known("east_obs_data", east_obs_data, cycle);
                expect_known("east_obs_chain", east_obs_chain, cycle);
                expect_known("east_frame", east_frame, cycle);
                expect_known("east_pkt_valid", east_pkt_valid, cycle);
                expect_known("east_pkt_start", east_pkt_start, cycle);
                expect_known("east_pkt_end", east_pkt_end, cycle);
                expect_known("east_pkt_data", east_pkt_data, cycle);
                expect_known("scan_out", scan_out, cycle);
            end
        end

        $display("RESET forced dac_valid dac_data east_obs_valid east_pkt_valid east_frame");
        $display("RESET known dac_valid dac_data east_obs_valid east_obs_data east_obs_chain east_frame east_pkt_valid %s",
            "east_pkt_start east_pkt_end east_pkt_data scan_out");
        $display("RESET checks %0d errors %0d", checks, errors);
        if (errors == 0)
            $display("RESET PASS");
        else
            $display("RESET FAIL");
        $finish;
    end

endmodule
