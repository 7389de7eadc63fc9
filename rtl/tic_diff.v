module tic_diff #(
    parameter TAPS = 9
) (
    input clk,
    input [16*TAPS+47:0] window,
    output reg [83:0] derivative
);

    // window sample i is stream sample 4t + i - SIDE of the centre cycle t
    localparam SIDE = (TAPS - 1) / 2;
    localparam WIDTH = 29;

    // taps by size, scaled by 2048
    function integer tap;
        input integer index;
        begin
            tap = 0;
            case (TAPS)
                5:
                    case (index)
                        1: tap = 1536;
                        2: tap = -256;
                        default: tap = 0;
                    endcase
                7:
                    case (index)
                        1: tap = 1748;
                        2: tap = -512;
                        3: tap = 100;
                        default: tap = 0;
                    endcase
                9:
                    case (index)
                        1: tap = 1852;
                        2: tap = -670;
                        3: tap = 236;
                        4: tap = -49;
                        default: tap = 0;
                    endcase
                11:
                    case (index)
                        1: tap = 1911;
                        2: tap = -768;
                        3: tap = 341;
                        4: tap = -128;
                        5: tap = 27;
                        default: tap = 0;
                    endcase
                13:
                    case (index)
                        1: tap = 1947;
                        2: tap = -831;
                        3: tap = 417;
                        4: tap = -199;
                        5: tap = 77;
                        6: tap = -17;
                        default: tap = 0;
                    endcase
                default: tap = 0;
            endcase
        end
    endfunction

    // signed digit of a tap at one bit position, in non-adjacent form
    function integer digit;
        input integer value;
        input integer position;
        integer magnitude;
        integer half;
        integer carries;
        begin
            magnitude = (value < 0) ? -value : value;
            half = magnitude >> 1;
            carries = half ^ (magnitude + half);
            digit = (((magnitude + half) & carries) >> position & 1) - ((half & carries) >> position & 1);
            if (value < 0)
                digit = -digit;
        end
    endfunction

    // every non-zero digit of every tap is one row of the sum
    function integer row_count;
        input integer side;
        integer index;
        integer position;
        begin
            row_count = 0;
            for (index = 1; index <= side; index = index + 1)
                for (position = 0; position < 13; position = position + 1)
                    if (digit(tap(index), position) != 0)
                        row_count = row_count + 1;
        end
    endfunction

    // each row's entry is its tap index plus 16 times its bit position, plus 256 for a negative digit
    function [32*32-1:0] row_table;
        input integer side;
        integer index;
        integer position;
        integer row;
        begin
            row_table = {(32*32){1'b0}};
            row = 0;
            for (index = 1; index <= side; index = index + 1)
                for (position = 0; position < 13; position = position + 1)
                    if (digit(tap(index), position) != 0) begin
                        row_table[32*row +: 32] = index + 16 * position + ((digit(tap(index), position) < 0) ? 256 : 0);
                        row = row + 1;
                    end
        end
    endfunction

    // rows enter unsigned with the sign bit inverted, so they need no sign extension, and this constant takes back the
    // 2^(16+position) so added to each row, adds the 2^position that completes each inverted negative row, and carries the
    // rounding offset of 128
    function integer constant_row;
        input integer side;
        integer index;
        integer position;
        begin
            constant_row = 128;
            for (index = 1; index <= side; index = index + 1)
                for (position = 0; position < 13; position = position + 1)
                    if (digit(tap(index), position) != 0) begin
                        constant_row = constant_row - (1 << (16 + position));
                        if (digit(tap(index), position) < 0)
                            constant_row = constant_row + (1 << position);
                    end
        end
    endfunction

    // rows left after a number of carry-save levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1)
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
    endfunction

    function integer level_count;
        input integer rows;
        begin
            level_count = 0;
            while (rows_after(rows, level_count) > 2)
                level_count = level_count + 1;
        end
    endfunction

    // first row of a level in the flattened tree
    function integer level_base;
        input integer rows;
        input integer levels;
        integer level;
        begin
            level_base = 0;
            for (level = 0; level < levels; level = level + 1)
                level_base = level_base + rows_after(rows, level);
        end
    endfunction

    localparam ROWS = row_count(SIDE) + 1;
    localparam LEVELS = level_count(ROWS);
    localparam TREE_ROWS = level_base(ROWS, LEVELS + 1);
    localparam CONSTANT = constant_row(SIDE);
    localparam [32*32-1:0] ROW_TABLE = row_table(SIDE);

    // an unsupported tap count instantiates a module that does not exist, so elaboration stops
    generate
        if (TAPS != 5 && TAPS != 7 && TAPS != 9 && TAPS != 11 && TAPS != 13) begin : g_taps
            tic_diff_taps_not_supported u_unsupported ();
        end
    endgenerate

    reg [17*4*SIDE-1:0] difference;
    reg [21*4-1:0] partial_sum;
    reg [21*4-1:0] partial_carry;
    reg [3:0] fraction_carry;

    genvar lane;
    genvar index;
    genvar row;
    genvar level;
    genvar group;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

            // antisymmetric pairs
            for (index = 1; index <= SIDE; index = index + 1) begin : g_pair
                wire signed [15:0] late = window[16*(SIDE+lane+index) +: 16];
                wire signed [15:0] early = window[16*(SIDE+lane-index) +: 16];

                always @(posedge clk) begin
                    difference[17*(SIDE*lane+index-1) +: 17] <= late - early;
                end
            end

            // tap products as shifted rows
            wire [WIDTH*TREE_ROWS-1:0] tree;

            for (row = 0; row < ROWS - 1; row = row + 1) begin : g_row
                localparam ENTRY = ROW_TABLE[32*row +: 32];
                localparam PAIR = ENTRY % 16;
                localparam SHIFT = ENTRY / 16 % 16;
                localparam NEGATIVE = ENTRY >= 256;

                wire [16:0] pair = difference[17*(SIDE*lane+PAIR-1) +: 17];
                wire [16:0] biased = (NEGATIVE ? ~pair : pair) ^ 17'h10000;

                assign tree[WIDTH*row +: WIDTH] = {{(WIDTH-17){1'b0}}, biased} << SHIFT;
            end

            assign tree[WIDTH*(ROWS-1) +: WIDTH] = CONSTANT[WIDTH-1:0];

            // carry-save reduction
            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam COUNT = rows_after(ROWS, level);
                localparam BASE = level_base(ROWS, level);
                localparam NEXT = level_base(ROWS, level + 1);

                for (group = 0; group < COUNT / 3; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a = tree[WIDTH*(BASE+3*group) +: WIDTH];
                    wire [WIDTH-1:0] b = tree[WIDTH*(BASE+3*group+1) +: WIDTH];
                    wire [WIDTH-1:0] c = tree[WIDTH*(BASE+3*group+2) +: WIDTH];

                    assign tree[WIDTH*(NEXT+2*group) +: WIDTH] = a ^ b ^ c;
                    assign tree[WIDTH*(NEXT+2*group+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
                end

                for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
                    assign tree[WIDTH*(NEXT+2*(COUNT/3)+row) +: WIDTH] = tree[WIDTH*(BASE+3*(COUNT/3)+row) +: WIDTH];
                end
            end

            // only the carry out of the eight fraction bits is kept
            wire [WIDTH-1:0] sum = tree[WIDTH*(TREE_ROWS-2) +: WIDTH];
            wire [WIDTH-1:0] carry = tree[WIDTH*(TREE_ROWS-1) +: WIDTH];
            wire [7:0] unused_fraction;
            wire carry_out;

            assign {carry_out, unused_fraction} = sum[7:0] + carry[7:0];

            always @(posedge clk) begin
                partial_sum[21*lane +: 21] <= sum[WIDTH-1:8];
                partial_carry[21*lane +: 21] <= carry[WIDTH-1:8];
                fraction_carry[lane] <= carry_out;
            end

            // resolve, with the fraction carry entering through an extra low bit
            wire [20:0] resolved;
            wire unused_carry_in;

            assign {resolved, unused_carry_in} = {partial_sum[21*lane +: 21], 1'b1} + {partial_carry[21*lane +: 21], fraction_carry[lane]};

            always @(posedge clk) begin
                derivative[21*lane +: 21] <= resolved;
            end
        end
    endgenerate

endmodule
