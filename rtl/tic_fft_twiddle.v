module tic_fft_twiddle #(
    parameter SIZE = 256,
    parameter OFFSET = 194,
    parameter WIDTH = $clog2(SIZE)
) (
    input clk,
    input [WIDTH-1:0] position,
    input [29:0] data_in,
    output [29:0] data_out
);

    localparam integer NEXT_VALUE = (512 + 1 - OFFSET) % SIZE;

    // The result is bits 25:11 of the sum, so the rows are summed modulo 2^26.
    localparam SPAN = 26;

    // Each partial product row r of 17 bits enters as {~r[16], r[15:0]}, so it needs no sign extension. The constant
    // takes back 2^16 for every such row.
    localparam [SPAN-1:0] ROW_CONSTANT = 26'h1560000;

    // bits of the rows that depend on the data, the rest are those of ROW_CONSTANT in the last row and 0
    function [13*SPAN-1:0] live_bits;
        input integer unused;
        integer row;
        integer bit_index;
        integer shift;
        begin
            live_bits = {13*SPAN{1'b0}};
            for (row = 0; row < 12; row = row + 1) begin
                shift = 2 * (row % 6);
                for (bit_index = shift; bit_index < shift + 17 && bit_index < SPAN; bit_index = bit_index + 1)
                    live_bits[row*SPAN+bit_index] = 1'b1;
                if (shift > 0)
                    live_bits[row*SPAN+shift-2] = 1'b1;
            end
            live_bits[12*SPAN+10] = 1'b1;
            live_bits[12*SPAN+11] = 1'b1;
        end
    endfunction

    localparam [13*SPAN-1:0] LIVE = live_bits(0);
    localparam [13*SPAN-1:0] FIXED = {ROW_CONSTANT, {12*SPAN{1'b0}}};

    // digit {negative, one, two} times x, before the increment of a negative digit
    function [16:0] booth_row;
        input [14:0] x;
        input [2:0] digit;
        reg [16:0] selected;
        begin
            // one and two are never both set, so the selection needs no priority
            selected = ({17{digit[1]}} & {{2{x[14]}}, x}) | ({17{digit[0]}} & {x[14], x, 1'b0});
            booth_row = selected ^ {17{digit[2]}};
        end
    endfunction

    // twiddle of data_in, looked up one advance ahead and held as radix-4 digits
    wire [17:0] cosine;
    wire [17:0] sine;
    wire exchange;
    wire real_negated;
    wire imaginary_negated;

    tic_fft_twiddles #(
        .SIZE(SIZE),
        .NEXT(NEXT_VALUE)
    ) u_table (
        .position(position),
        .cosine(cosine),
        .sine(sine),
        .exchange(exchange),
        .real_negated(real_negated),
        .imaginary_negated(imaginary_negated)
    );

    // The table holds the digits of -2048 cos and -2048 sin in the first octant. The other quadrants and the second
    // octant exchange the columns, and a negation only flips the digit signs.
    wire [17:0] real_encoded;
    wire [17:0] imaginary_encoded;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_encode
            wire [2:0] cosine_digit = cosine[3*k+2:3*k];
            wire [2:0] sine_digit = sine[3*k+2:3*k];
            wire [2:0] real_digit = exchange ? sine_digit : cosine_digit;
            wire [2:0] imaginary_digit = exchange ? cosine_digit : sine_digit;

            assign real_encoded[3*k+2:3*k] = {real_digit[2] ^ real_negated, real_digit[1:0]};
            assign imaginary_encoded[3*k+2:3*k] = {imaginary_digit[2] ^ imaginary_negated, imaginary_digit[1:0]};
        end
    endgenerate

    reg [17:0] real_digits;
    reg [17:0] imaginary_digits;

    always @(posedge clk) begin
        real_digits <= real_encoded;
        imaginary_digits <= imaginary_encoded;
    end

    // partial products of i * wr - q * wi and i * wi + q * wr
    wire [14:0] in_i = data_in[29:15];
    wire [14:0] in_q = data_in[14:0];
    wire [5:0] real_negative;
    wire [5:0] minus_imaginary_negative;
    wire [5:0] imaginary_negative;
    wire [13*SPAN-1:0] rows_i;
    wire [13*SPAN-1:0] rows_q;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_rows
            wire [2:0] real_digit = real_digits[3*k+2:3*k];
            wire [2:0] imaginary_digit = imaginary_digits[3*k+2:3*k];
            wire [2:0] minus_imaginary_digit = {~imaginary_digit[2], imaginary_digit[1:0]};
            wire [16:0] i_real = booth_row(in_i, real_digit);
            wire [16:0] q_minus_imaginary = booth_row(in_q, minus_imaginary_digit);
            wire [16:0] i_imaginary = booth_row(in_i, imaginary_digit);
            wire [16:0] q_real = booth_row(in_q, real_digit);

            assign real_negative[k] = real_digit[2];
            assign minus_imaginary_negative[k] = minus_imaginary_digit[2];
            assign imaginary_negative[k] = imaginary_digit[2];

            // the increment of a negative digit goes into the free bits of the next row
            if (k == 0) begin : g_first
                assign rows_i[k*SPAN +: SPAN] = {9'd0, ~i_real[16], i_real[15:0]};
                assign rows_i[(k+6)*SPAN +: SPAN] = {9'd0, ~q_minus_imaginary[16], q_minus_imaginary[15:0]};
                assign rows_q[k*SPAN +: SPAN] = {9'd0, ~i_imaginary[16], i_imaginary[15:0]};
                assign rows_q[(k+6)*SPAN +: SPAN] = {9'd0, ~q_real[16], q_real[15:0]};
            end else begin : g_next
                assign rows_i[k*SPAN +: SPAN] = {7'd0, ~i_real[16], i_real[15:0], 1'b0, real_negative[k-1]} << (2 * k - 2);
                assign rows_i[(k+6)*SPAN +: SPAN] = {7'd0, ~q_minus_imaginary[16], q_minus_imaginary[15:0], 1'b0,
                                                 minus_imaginary_negative[k-1]} << (2 * k - 2);
                assign rows_q[k*SPAN +: SPAN] = {7'd0, ~i_imaginary[16], i_imaginary[15:0], 1'b0, imaginary_negative[k-1]}
                                            << (2 * k - 2);
                assign rows_q[(k+6)*SPAN +: SPAN] = {7'd0, ~q_real[16], q_real[15:0], 1'b0, real_negative[k-1]} << (2 * k - 2);
            end
        end
    endgenerate

    // The last two increments and the rounding constant 1024 share bits 10 and 11, and their sum never exceeds 3.
    assign rows_i[12*SPAN +: SPAN] = {ROW_CONSTANT[SPAN-1:12], real_negative[5] | minus_imaginary_negative[5],
                                  ~(real_negative[5] ^ minus_imaginary_negative[5]), ROW_CONSTANT[9:0]};
    assign rows_q[12*SPAN +: SPAN] = {ROW_CONSTANT[SPAN-1:12], imaginary_negative[5] | real_negative[5],
                                  ~(imaginary_negative[5] ^ real_negative[5]), ROW_CONSTANT[9:0]};

    wire [SPAN-1:0] sum_n_i;
    wire [SPAN-1:0] carry_n_i;
    wire [SPAN-1:0] sum_n_q;
    wire [SPAN-1:0] carry_n_q;

    tic_fft_carry_save #(
        .ROWS(13),
        .WIDTH(SPAN),
        .LIVE(LIVE),
        .FIXED(FIXED),
        .INVERTED(1)
    ) u_carry_save_i (
        .rows(rows_i),
        .sum(sum_n_i),
        .carry(carry_n_i)
    );

    tic_fft_carry_save #(
        .ROWS(13),
        .WIDTH(SPAN),
        .LIVE(LIVE),
        .FIXED(FIXED),
        .INVERTED(1)
    ) u_carry_save_q (
        .rows(rows_q),
        .sum(sum_n_q),
        .carry(carry_n_q)
    );

    reg [SPAN-1:0] partial_sum_i;
    reg [SPAN-1:0] partial_carry_i;
    reg [SPAN-1:0] partial_sum_q;
    reg [SPAN-1:0] partial_carry_q;

    always @(posedge clk) begin
        partial_sum_i <= sum_n_i;
        partial_carry_i <= carry_n_i;
        partial_sum_q <= sum_n_q;
        partial_carry_q <= carry_n_q;
    end

    // The partial sums are held inverted, because the flip-flops have only an inverted output.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SPAN-1:0] total_i = ~partial_sum_i + ~partial_carry_i;
    wire [SPAN-1:0] total_q = ~partial_sum_q + ~partial_carry_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // the output is held inverted as well
    reg [29:0] inverted_out;

    always @(posedge clk) begin
        inverted_out <= ~{total_i[25:11], total_q[25:11]};
    end

    assign data_out = ~inverted_out;

endmodule
