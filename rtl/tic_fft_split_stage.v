module tic_fft_split_stage #(
    parameter DELAY = 32,
    parameter ROTATE = 0,
    parameter OFFSET = 196,
    parameter WIDTH = $clog2(DELAY) + 1 + ROTATE
) (
    input clk,
    input even_clk,
    input odd_clk,
    input [WIDTH-1:0] position,
    input [29:0] data_in,
    output odd,
    output [29:0] data_out
);

    localparam SPAN = $clog2(DELAY);
    localparam HALF = DELAY / 2;
    localparam integer NEXT_VALUE = (512 + 1 - OFFSET) % (1 << WIDTH);
    localparam [WIDTH-1:0] NEXT = NEXT_VALUE[WIDTH-1:0];

    reg [WIDTH-1:0] stage_position;
    reg [30*HALF-1:0] even_line;
    reg [30*HALF-1:0] odd_line;

    wire [29:0] inverted_forward;
    wire [29:0] feedback;

    // position of data_in, loaded one advance ahead
    always @(posedge clk) begin
        stage_position <= position + NEXT;
    end

    // The word that an advance reads was written DELAY advances before, at a position of the
    // same parity. Each half of the line therefore holds one parity and shifts only at its own
    // advances, behind a clock gate of its own.
    assign odd = stage_position[0];

    wire [29:0] oldest = odd ? odd_line[30*HALF-1 -: 30] : even_line[30*HALF-1 -: 30];
    wire [29:0] delayed = oldest ^ {30{HALF % 2 == 0}};

    tic_fft_butterfly #(
        .COMPACT(1)
    ) u_butterfly (
        .delayed(delayed),
        .incoming(data_in),
        .combine(stage_position[SPAN]),
        .rotate(ROTATE != 0 ? stage_position[WIDTH-1] : 1'b0),
        .inverted_forward(inverted_forward),
        .feedback(feedback)
    );

    reg [29:0] inverted_out;

    always @(posedge clk) begin
        inverted_out <= inverted_forward;
    end

    assign data_out = ~inverted_out;

    // The flip-flops have only an inverted output, so each half inverts at every step and needs
    // no inverters. Element k of a half holds its word inverted when k is odd.
    always @(posedge even_clk) begin
        even_line <= {~even_line[30*HALF-31:0], feedback};
    end

    always @(posedge odd_clk) begin
        odd_line <= {~odd_line[30*HALF-31:0], feedback};
    end

endmodule
