module tic_fft_carry_save #(
    parameter ROWS = 15,
    parameter WIDTH = 28,
    parameter [ROWS*WIDTH-1:0] LIVE = {ROWS*WIDTH{1'b1}},
    parameter [ROWS*WIDTH-1:0] FIXED = {ROWS*WIDTH{1'b0}},
    parameter INVERTED = 0
) (
    input [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    // rows that enter a level of 3:2 compressors
    function integer level_rows;
        input integer level;
        integer count;
        integer n;
        begin
            count = ROWS;
            for (n = 0; n < level; n = n + 1)
                count = 2 * (count / 3) + count % 3;
            level_rows = count;
        end
    endfunction

    // first row of a level in the stack
    function integer level_base;
        input integer level;
        integer base;
        integer n;
        begin
            base = 0;
            for (n = 0; n < level; n = n + 1)
                base = base + level_rows(n);
            level_base = base;
        end
    endfunction

    // levels until two rows remain
    function integer level_count;
        input integer rows_in;
        integer count;
        integer n;
        begin
            count = rows_in;
            n = 0;
            while (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                n = n + 1;
            end
            level_count = n;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam LAST = level_base(LEVELS);

    wire [(LAST+2)*WIDTH-1:0] stack;

    // Bits outside LIVE take their value from FIXED, so that the adders see the constant bits of the rows.
    assign stack[ROWS*WIDTH-1:0] = (rows & LIVE) | (FIXED & ~LIVE);

    // Each level hands on its outputs inverted, which the full adder allows because it is
    // self-dual. The adder cells have inverted outputs, so no inverter is left between levels.
    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam INPUTS = level_rows(level);
            localparam BASE = level_base(level);
            localparam NEXT = level_base(level + 1);
            localparam [0:0] FILL = (level % 2 == 0) ? 1'b1 : 1'b0;

            for (group = 0; group < INPUTS / 3; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = stack[(BASE+3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = stack[(BASE+3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = stack[(BASE+3*group+2)*WIDTH +: WIDTH];
                /* verilator lint_off UNUSEDSIGNAL */
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
                /* verilator lint_on UNUSEDSIGNAL */

                assign stack[(NEXT+2*group)*WIDTH +: WIDTH] = ~(a ^ b ^ c);
                assign stack[(NEXT+2*group+1)*WIDTH +: WIDTH] = {~majority[WIDTH-2:0], FILL};
            end

            for (group = 0; group < INPUTS % 3; group = group + 1) begin : g_pass
                assign stack[(NEXT+2*(INPUTS/3)+group)*WIDTH +: WIDTH] = ~stack[(BASE+3*(INPUTS/3)+group)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    // INVERTED asks for both outputs inverted, which costs nothing when the level count is odd
    localparam [WIDTH-1:0] OUTPUT_POLARITY = (LEVELS % 2 == INVERTED) ? {WIDTH{1'b0}} : {WIDTH{1'b1}};

    assign sum = stack[LAST*WIDTH +: WIDTH] ^ OUTPUT_POLARITY;
    assign carry = stack[(LAST+1)*WIDTH +: WIDTH] ^ OUTPUT_POLARITY;

endmodule
