module tic_fft_memory_stage #(
    parameter DELAY = 128,
    parameter ROTATE = 0,
    parameter OFFSET = 0,
    parameter WIDTH = $clog2(DELAY) + 1 + ROTATE,
    parameter ADDRESS = $clog2(DELAY)
) (
    input clk,
    input stage_clk,
    input reset,
    input advance,
    input [WIDTH-1:0] position,
    input [29:0] data_in,
    output [29:0] data_out,
    output memory_read_enable,
    output reg [ADDRESS-1:0] memory_read_address,
    input [29:0] memory_read_data,
    output memory_write_enable,
    output reg [ADDRESS-1:0] memory_write_address,
    output reg [29:0] memory_write_data
);

    localparam SPAN = $clog2(DELAY);

    reg fresh;
    reg [29:0] held;

    wire [WIDTH-1:0] stage_position;
    wire [29:0] delayed;
    wire [29:0] inverted_forward;
    wire [29:0] feedback;

    // position of data_in
    generate
        if (OFFSET == 0) begin : g_first
            assign stage_position = position;
        end else begin : g_later
            localparam integer NEXT_VALUE = (512 + 1 - OFFSET) % (1 << WIDTH);
            localparam [WIDTH-1:0] NEXT = NEXT_VALUE[WIDTH-1:0];

            reg [WIDTH-1:0] next_position;

            always @(posedge stage_clk) begin
                next_position <= position + NEXT;
            end

            assign stage_position = next_position;
        end
    endgenerate

    // The word for the next advance is read at this advance, so a read never meets the write of its own address, and the
    // write data comes from a register. The read word is only valid in the cycle after the read, so it is held for
    // advances that come later.
    assign memory_read_enable = advance;
    assign memory_write_enable = advance;

    always @(posedge stage_clk) begin
        if (reset) begin
            memory_read_address <= {{(ADDRESS-1){1'b0}}, 1'b1};
            memory_write_address <= {ADDRESS{1'b1}};
        end else begin
            memory_read_address <= memory_read_address + 1'b1;
            memory_write_address <= memory_write_address + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset)
            fresh <= 1'b0;
        else
            fresh <= advance;
    end

    always @(posedge clk) begin
        if (fresh)
            held <= memory_read_data;
    end

    assign delayed = fresh ? memory_read_data : held;

    tic_fft_butterfly u_butterfly (
        .delayed(delayed),
        .incoming(data_in),
        .combine(stage_position[SPAN]),
        .rotate(ROTATE != 0 ? stage_position[WIDTH-1] : 1'b0),
        .inverted_forward(inverted_forward),
        .feedback(feedback)
    );

    reg [29:0] inverted_out;

    always @(posedge stage_clk) begin
        inverted_out <= inverted_forward;
        memory_write_data <= feedback;
    end

    assign data_out = ~inverted_out;

endmodule
