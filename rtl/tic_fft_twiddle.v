module tic_fft_twiddle #(
    parameter SIZE = 256,
    parameter OFFSET = 194,
    parameter WIDTH = $clog2(SIZE)
) (
    input clk,
    input [WIDTH-1:0] position,
    input [29:0] data_in,
    output reg [29:0] data_out
);

    localparam integer NEXT_VALUE = (512 + 1 - OFFSET) % SIZE;
    localparam [WIDTH-1:0] NEXT = NEXT_VALUE[WIDTH-1:0];

    // Each partial product row r of 17 bits enters as {~r[16], r[15:0]}, so it needs no sign extension. The constant
    // takes back 2^16 for every such row and adds 1024 for the rounding.
    localparam [27:0] ROW_CONSTANT = 28'h5560400;

    // digit {negative, one, two} times x, before the increment of a negative digit
    function [16:0] booth_row;
        input [14:0] x;
        input [2:0] digit;
        reg [16:0] selected;
        begin
            if (digit[1])
                selected = {{2{x[14]}}, x};
            else if (digit[0])
                selected = {x[14], x, 1'b0};
            else
                selected = 17'd0;
            booth_row = selected ^ {17{digit[2]}};
        end
    endfunction

    // twiddle of data_in, looked up one advance ahead and held as radix-4 digits
    wire [WIDTH-1:0] index = position + NEXT;
    wire [23:0] table_word;
    wire [12:0] real_bits = {table_word[23:12], 1'b0};
    wire [12:0] imaginary_bits = {table_word[11:0], 1'b0};
    wire [17:0] real_encoded;
    wire [17:0] imaginary_encoded;

    reg [17:0] real_digits;
    reg [17:0] imaginary_digits;

    tic_fft_twiddles #(
        .SIZE(SIZE)
    ) u_table (
        .index(index),
        .twiddle(table_word)
    );

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_encode
            wire [2:0] real_triple = real_bits[2*k+2:2*k];
            wire [2:0] imaginary_triple = imaginary_bits[2*k+2:2*k];

            assign real_encoded[3*k+2] = real_triple[2];
            assign real_encoded[3*k+1] = real_triple[1] ^ real_triple[0];
            assign real_encoded[3*k] = (real_triple == 3'b011) | (real_triple == 3'b100);
            assign imaginary_encoded[3*k+2] = imaginary_triple[2];
            assign imaginary_encoded[3*k+1] = imaginary_triple[1] ^ imaginary_triple[0];
            assign imaginary_encoded[3*k] = (imaginary_triple == 3'b011) | (imaginary_triple == 3'b100);
        end
    endgenerate

    // The increments of negative digits and the row constant depend on the twiddle alone, so they are summed into one
    // row before the register to keep the carry-save tree of the next cycle at five levels.
    wire [11:0] increments_i;
    wire [11:0] increments_q;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_increment
            wire real_negative = real_encoded[3*k+2];
            wire imaginary_negative = imaginary_encoded[3*k+2];

            assign increments_i[2*k+1:2*k] = {real_negative & ~imaginary_negative, real_negative ^ ~imaginary_negative};
            assign increments_q[2*k+1:2*k] = {imaginary_negative & real_negative, imaginary_negative ^ real_negative};
        end
    endgenerate

    reg [27:0] correction_i;
    reg [27:0] correction_q;

    always @(posedge clk) begin
        real_digits <= real_encoded;
        imaginary_digits <= imaginary_encoded;
        correction_i <= ROW_CONSTANT + {16'd0, increments_i};
        correction_q <= ROW_CONSTANT + {16'd0, increments_q};
    end

    // partial products of i * wr - q * wi and i * wi + q * wr
    wire [14:0] in_i = data_in[29:15];
    wire [14:0] in_q = data_in[14:0];
    wire [13*28-1:0] rows_i;
    wire [13*28-1:0] rows_q;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_rows
            wire [2:0] real_digit = real_digits[3*k+2:3*k];
            wire [2:0] imaginary_digit = imaginary_digits[3*k+2:3*k];
            wire [2:0] minus_imaginary_digit = {~imaginary_digit[2], imaginary_digit[1:0]};
            wire [16:0] i_real = booth_row(in_i, real_digit);
            wire [16:0] q_minus_imaginary = booth_row(in_q, minus_imaginary_digit);
            wire [16:0] i_imaginary = booth_row(in_i, imaginary_digit);
            wire [16:0] q_real = booth_row(in_q, real_digit);

            assign rows_i[k*28 +: 28] = {11'd0, ~i_real[16], i_real[15:0]} << (2 * k);
            assign rows_i[(k+6)*28 +: 28] = {11'd0, ~q_minus_imaginary[16], q_minus_imaginary[15:0]} << (2 * k);
            assign rows_q[k*28 +: 28] = {11'd0, ~i_imaginary[16], i_imaginary[15:0]} << (2 * k);
            assign rows_q[(k+6)*28 +: 28] = {11'd0, ~q_real[16], q_real[15:0]} << (2 * k);
        end
    endgenerate

    assign rows_i[12*28 +: 28] = correction_i;
    assign rows_q[12*28 +: 28] = correction_q;

    wire [27:0] sum_i;
    wire [27:0] carry_i;
    wire [27:0] sum_q;
    wire [27:0] carry_q;

    tic_fft_carry_save #(
        .ROWS(13),
        .WIDTH(28)
    ) u_carry_save_i (
        .rows(rows_i),
        .sum(sum_i),
        .carry(carry_i)
    );

    tic_fft_carry_save #(
        .ROWS(13),
        .WIDTH(28)
    ) u_carry_save_q (
        .rows(rows_q),
        .sum(sum_q),
        .carry(carry_q)
    );

    reg [27:0] partial_sum_i;
    reg [27:0] partial_carry_i;
    reg [27:0] partial_sum_q;
    reg [27:0] partial_carry_q;

    always @(posedge clk) begin
        partial_sum_i <= sum_i;
        partial_carry_i <= carry_i;
        partial_sum_q <= sum_q;
        partial_carry_q <= carry_q;
    end

    // final add, already rounded
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] total_i = partial_sum_i + partial_carry_i;
    wire [27:0] total_q = partial_sum_q + partial_carry_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        data_out <= {total_i[25:11], total_q[25:11]};
    end

endmodule
