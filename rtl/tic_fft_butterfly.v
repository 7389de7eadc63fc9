module tic_fft_butterfly #(
    parameter COMPACT = 0
) (
    input [29:0] delayed,
    input [29:0] incoming,
    input combine,
    input rotate,
    output [29:0] inverted_forward,
    output [29:0] feedback
);

    // (a + y + k + 1) / 2 rounded down, with k the increment of an inverted operand. The three operands pass a carry-save
    // layer first, so the carry chain is a plain two-operand adder.
    // Brent-Kung carries, for stages whose paths have room for its three extra levels
    function [15:0] compact_sum;
        input [15:0] x;
        input [15:0] y;
        reg [15:0] propagate;
        reg [15:0] generated;
        integer distance;
        integer i;
        begin
            propagate = x ^ y;
            generated = x & y;
            for (distance = 1; distance < 16; distance = distance * 2) begin
                for (i = 2 * distance - 1; i < 16; i = i + 2 * distance) begin
                    generated[i] = generated[i] | (propagate[i] & generated[i-distance]);
                    propagate[i] = propagate[i] & propagate[i-distance];
                end
            end
            for (distance = 4; distance > 0; distance = distance / 2) begin
                for (i = 3 * distance - 1; i < 16; i = i + 2 * distance) begin
                    generated[i] = generated[i] | (propagate[i] & generated[i-distance]);
                    propagate[i] = propagate[i] & propagate[i-distance];
                end
            end
            compact_sum = x ^ y ^ {generated[14:0], 1'b0};
        end
    endfunction

    function [14:0] halved;
        input [15:0] a;
        input [15:0] y;
        input inverted;
        reg [15:0] increment;
        reg [15:0] first;
        reg [15:0] second;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [15:0] total;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            increment = inverted ? 16'd2 : 16'd1;
            first = a ^ y ^ increment;
            second = {(a[14:0] & y[14:0]) | (a[14:0] & increment[14:0]) | (y[14:0] & increment[14:0]), 1'b0};
            total = COMPACT != 0 ? compact_sum(first, second) : first + second;
            halved = total[15:1];
        end
    endfunction

    wire [15:0] delayed_i = {delayed[29], delayed[29:15]};
    wire [15:0] delayed_q = {delayed[14], delayed[14:0]};
    wire [15:0] incoming_i = {incoming[29], incoming[29:15]};
    wire [15:0] incoming_q = {incoming[14], incoming[14:0]};

    // -j turns (i, q) into (q, -i), and a negation is an inversion plus one
    wire [15:0] sum_operand_i = rotate ? incoming_q : incoming_i;
    wire [15:0] sum_operand_q = rotate ? ~incoming_i : incoming_q;
    wire [15:0] difference_operand_q = rotate ? incoming_i : ~incoming_q;

    wire [14:0] sum_i = halved(delayed_i, sum_operand_i, 1'b0);
    wire [14:0] sum_q = halved(delayed_q, sum_operand_q, rotate);
    wire [14:0] difference_i = halved(delayed_i, ~sum_operand_i, 1'b1);
    wire [14:0] difference_q = halved(delayed_q, difference_operand_q, ~rotate);

    // forward leaves inverted for the output register, whose flip-flops have only an inverted output
    assign inverted_forward = ~(combine ? {sum_i, sum_q} : delayed);
    assign feedback = combine ? {difference_i, difference_q} : incoming;

endmodule
