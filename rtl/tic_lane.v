module tic_lane #(
    parameter RESULT_REGISTER = 1
) (
    input clk,
    input [15:0] sample,
    input [11:0] gain,
    input [15:0] offset,
    input [20:0] derivative,
    input [9:0] skew,
    output [15:0] corrected
);

    // the gain rows add up to less than 2^29, and the full sum is taken modulo 2^31, which holds every value exactly
    localparam GAIN_WIDTH = 29;
    localparam WIDTH = 31;
    localparam GAIN_ROWS = 13;
    localparam MERGE_ROWS = 8;

    // signed rows enter unsigned with the sign bit inverted, so they need no sign extension, and the constant takes back the
    // 2^15 so added to each gain row, the 2^25 of the offset row and the 2^21 of each booth row, and carries the rounding
    // offset of 512
    localparam CONSTANT = 512 - (1 << 25) - ((1 << 27) - (1 << 15)) - 341 * (1 << 21);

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

    localparam GAIN_LEVELS = level_count(GAIN_ROWS);
    localparam GAIN_TREE_ROWS = level_base(GAIN_ROWS, GAIN_LEVELS + 1);
    localparam MERGE_LEVELS = level_count(MERGE_ROWS);
    localparam MERGE_TREE_ROWS = level_base(MERGE_ROWS, MERGE_LEVELS + 1);

    genvar row;
    genvar level;
    genvar group;

    // gain product and offset
    wire [GAIN_WIDTH*GAIN_TREE_ROWS-1:0] gain_tree;

    generate
        for (row = 0; row < 12; row = row + 1) begin : g_gain_row
            wire [15:0] biased = ({16{gain[row]}} & sample) ^ 16'h8000;

            assign gain_tree[GAIN_WIDTH*row +: GAIN_WIDTH] = {{(GAIN_WIDTH-16){1'b0}}, biased} << row;
        end
    endgenerate

    assign gain_tree[GAIN_WIDTH*12 +: GAIN_WIDTH] = {{(GAIN_WIDTH-26){1'b0}}, ~offset[15], offset[14:0], 10'd0};

    generate
        for (level = 0; level < GAIN_LEVELS; level = level + 1) begin : g_gain_level
            localparam COUNT = rows_after(GAIN_ROWS, level);
            localparam BASE = level_base(GAIN_ROWS, level);
            localparam NEXT = level_base(GAIN_ROWS, level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : g_group
                wire [GAIN_WIDTH-1:0] a = gain_tree[GAIN_WIDTH*(BASE+3*group) +: GAIN_WIDTH];
                wire [GAIN_WIDTH-1:0] b = gain_tree[GAIN_WIDTH*(BASE+3*group+1) +: GAIN_WIDTH];
                wire [GAIN_WIDTH-1:0] c = gain_tree[GAIN_WIDTH*(BASE+3*group+2) +: GAIN_WIDTH];

                assign gain_tree[GAIN_WIDTH*(NEXT+2*group) +: GAIN_WIDTH] = a ^ b ^ c;
                assign gain_tree[GAIN_WIDTH*(NEXT+2*group+1) +: GAIN_WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
                assign gain_tree[GAIN_WIDTH*(NEXT+2*(COUNT/3)+row) +: GAIN_WIDTH] = gain_tree[GAIN_WIDTH*(BASE+3*(COUNT/3)+row) +: GAIN_WIDTH];
            end
        end
    endgenerate

    reg [GAIN_WIDTH-1:0] product_sum;
    reg [GAIN_WIDTH-1:0] product_carry;

    always @(posedge clk) begin
        product_sum <= gain_tree[GAIN_WIDTH*(GAIN_TREE_ROWS-2) +: GAIN_WIDTH];
        product_carry <= gain_tree[GAIN_WIDTH*(GAIN_TREE_ROWS-1) +: GAIN_WIDTH];
    end

    // skew product in radix-4 booth digits, merged with the gain product
    wire [10:0] skew_bits = {skew, 1'b0};
    wire [WIDTH-1:0] constant_bits;
    wire [WIDTH*MERGE_TREE_ROWS-1:0] merge_tree;

    assign merge_tree[0 +: WIDTH] = {{(WIDTH-GAIN_WIDTH){1'b0}}, product_sum};
    assign merge_tree[WIDTH +: WIDTH] = {{(WIDTH-GAIN_WIDTH){1'b0}}, product_carry};

    generate
        for (row = 0; row < 5; row = row + 1) begin : g_booth_row
            wire [2:0] triple = skew_bits[2*row +: 3];
            wire negative = triple[2];
            wire times_one = triple[1] ^ triple[0];
            wire times_two = (triple == 3'b100) | (triple == 3'b011);
            wire [21:0] magnitude = ({22{times_one}} & {derivative[20], derivative}) | ({22{times_two}} & {derivative, 1'b0});
            wire [21:0] biased = ({22{negative}} ^ magnitude) ^ 22'h200000;

            assign merge_tree[WIDTH*(row+2) +: WIDTH] = {{(WIDTH-22){1'b0}}, biased} << (2 * row);

            // an inverted row still needs its +1, at a bit that the constant leaves clear
            assign constant_bits[2*row] = negative;
            assign constant_bits[2*row+1] = CONSTANT[2*row+1];
        end
    endgenerate

    assign constant_bits[WIDTH-1:10] = CONSTANT[WIDTH-1:10];
    assign merge_tree[WIDTH*7 +: WIDTH] = constant_bits;

    generate
        for (level = 0; level < MERGE_LEVELS; level = level + 1) begin : g_merge_level
            localparam COUNT = rows_after(MERGE_ROWS, level);
            localparam BASE = level_base(MERGE_ROWS, level);
            localparam NEXT = level_base(MERGE_ROWS, level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = merge_tree[WIDTH*(BASE+3*group) +: WIDTH];
                wire [WIDTH-1:0] b = merge_tree[WIDTH*(BASE+3*group+1) +: WIDTH];
                wire [WIDTH-1:0] c = merge_tree[WIDTH*(BASE+3*group+2) +: WIDTH];

                assign merge_tree[WIDTH*(NEXT+2*group) +: WIDTH] = a ^ b ^ c;
                assign merge_tree[WIDTH*(NEXT+2*group+1) +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
                assign merge_tree[WIDTH*(NEXT+2*(COUNT/3)+row) +: WIDTH] = merge_tree[WIDTH*(BASE+3*(COUNT/3)+row) +: WIDTH];
            end
        end
    endgenerate

    // only the carry out of the ten fraction bits is kept, which rounds half up with the 512 of the constant
    wire [WIDTH-1:0] sum = merge_tree[WIDTH*(MERGE_TREE_ROWS-2) +: WIDTH];
    wire [WIDTH-1:0] carry = merge_tree[WIDTH*(MERGE_TREE_ROWS-1) +: WIDTH];
    wire [9:0] unused_fraction;
    wire carry_out;

    assign {carry_out, unused_fraction} = sum[9:0] + carry[9:0];

    reg [20:0] merged_sum;
    reg [20:0] merged_carry;
    reg fraction_carry;

    always @(posedge clk) begin
        merged_sum <= sum[WIDTH-1:10];
        merged_carry <= carry[WIDTH-1:10];
        fraction_carry <= carry_out;
    end

    // resolve, with the fraction carry entering through an extra low bit, and saturate
    wire [20:0] rounded;
    wire unused_carry_in;
    wire overflow = (rounded[20:15] != 6'b000000) & (rounded[20:15] != 6'b111111);
    wire [15:0] limited = overflow ? {rounded[20], {15{~rounded[20]}}} : rounded[15:0];

    assign {rounded, unused_carry_in} = {merged_sum, 1'b1} + {merged_carry, fraction_carry};

    generate
        if (RESULT_REGISTER) begin : g_result
            reg [15:0] result;

            always @(posedge clk) begin
                result <= limited;
            end

            assign corrected = result;
        end else begin : g_direct
            assign corrected = limited;
        end
    endgenerate

endmodule
