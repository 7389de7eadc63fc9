module tic_reset (
    input clk,
    input rst_n,
    output reg reset_tx,
    output reg reset_obs,
    output reg reset_packet,
    output reg reset_registers,
    output reg reset_fft,
    output reg reset_power,
    output reg reset_classifier,
    output reg reset_update,
    output reg output_clear,
    output reg gate_open
);

    reg reset_pin;
    reg reset_middle;

    // pin register and middle stage
    always @(posedge clk) begin
        reset_pin <= ~rst_n;
        reset_middle <= reset_pin;
    end

    // last stage, one copy for each unit
    always @(posedge clk) begin
        reset_tx <= reset_middle;
        reset_obs <= reset_middle;
        reset_packet <= reset_middle;
        reset_registers <= reset_middle;
        reset_fft <= reset_middle;
        reset_power <= reset_middle;
        reset_classifier <= reset_middle;
        reset_update <= reset_middle;
        gate_open <= reset_middle;
    end

    // output_clear takes the next value of the OR of the pin register and both tree stages, so it is high exactly while any
    // of them is asserted and reaches the output registers straight from a flop
    always @(posedge clk) begin
        output_clear <= ~rst_n | reset_pin | reset_middle;
    end

endmodule
