module tic_fft_stage #(
    parameter DELAY = 32,
    parameter ROTATE = 0,
    parameter OFFSET = 196,
    parameter WIDTH = $clog2(DELAY) + 1 + ROTATE
) (
    input clk,
    input [WIDTH-1:0] position,
    input [29:0] data_in,
    output [29:0] data_out
);

    localparam SPAN = $clog2(DELAY);
    localparam integer NEXT_VALUE = (512 + 1 - OFFSET) % (1 << WIDTH);
    localparam [WIDTH-1:0] NEXT = NEXT_VALUE[WIDTH-1:0];

    reg [WIDTH-1:0] stage_position;
    reg [30*DELAY-1:0] line;

    wire [29:0] delayed = line[30*DELAY-1 -: 30] ^ {30{DELAY % 2 == 0}};
    wire [29:0] inverted_forward;
    wire [29:0] feedback;

    // position of data_in, loaded one advance ahead
    always @(posedge clk) begin
        stage_position <= position + NEXT;
    end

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

    // The flip-flops have only an inverted output, so the line inverts at every step and needs no inverters.
    // Element k holds its sample inverted when k is odd.
    generate
        if (DELAY == 1) begin : g_single
            always @(posedge clk) begin
                line <= feedback;
            end
        end else begin : g_shift
            always @(posedge clk) begin
                line <= {~line[30*DELAY-31:0], feedback};
            end
        end
    endgenerate

endmodule
