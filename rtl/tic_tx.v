module tic_tx #(
    parameter TAPS = 9
) (
    input clk,
    input reset,
    input output_clear,
    input [63:0] up_data,
    input up_valid,
    input [47:0] gain,
    input [63:0] offset,
    input [39:0] skew,
    output reg [63:0] dac_data,
    output reg dac_valid
);

    // cycles of lookahead (and of history) that the differentiator needs
    localparam SIDE = (TAPS - 1) / 2;
    localparam REACH = (SIDE + 3) / 4;

    // window stages after the input register, the last of which also holds the sample for the gain product
    localparam DEPTH = REACH + 2;

    // a coefficient applied at edge e must reach the outputs of cycle e+6, loaded at edge e+5, and no earlier ones, so each
    // copy chain is as long as that allows at the stage that uses it
    localparam GAIN_DELAY = REACH;
    localparam SKEW_DELAY = REACH + 1;

    // north input registers
    reg [63:0] received;
    reg received_valid;

    always @(posedge clk) begin
        received <= up_data;
    end

    always @(posedge clk) begin
        if (reset)
            received_valid <= 1'b0;
        else
            received_valid <= up_valid;
    end

    // sample window
    reg [64*DEPTH-1:0] delayed;

    always @(posedge clk) begin
        delayed <= {delayed[64*DEPTH-65:0], received};
    end

    // every valid bit takes the reset, so that samples taken up to the last edge of the reset window count as zero
    reg [6:1] valid_chain;

    always @(posedge clk) begin
        if (reset)
            valid_chain <= 6'b000000;
        else
            valid_chain <= {valid_chain[5:1], received_valid};
    end

    // invalid samples enter the differentiator as zero
    wire [16*TAPS+47:0] window;

    genvar position;

    generate
        for (position = 0; position < TAPS + 3; position = position + 1) begin : g_window
            localparam STREAM = position - SIDE + 4 * REACH;
            localparam SLOT = 2 * REACH - STREAM / 4;
            localparam LANE = STREAM % 4;

            if (SLOT == 0) begin : g_received
                assign window[16*position +: 16] = received[16*LANE +: 16] & {16{received_valid}};
            end else begin : g_delayed
                assign window[16*position +: 16] = delayed[64*(SLOT-1)+16*LANE +: 16] & {16{valid_chain[SLOT]}};
            end
        end
    endgenerate

    // differentiator
    wire [83:0] derivative;

    tic_diff #(
        .TAPS(TAPS)
    ) u_diff (
        .clk(clk),
        .window(window),
        .derivative(derivative)
    );

    // coefficient copies
    reg [48*GAIN_DELAY-1:0] gain_delayed;
    reg [64*GAIN_DELAY-1:0] offset_delayed;
    reg [40*SKEW_DELAY-1:0] skew_delayed;

    integer stage;

    always @(posedge clk) begin
        gain_delayed[47:0] <= gain;
        offset_delayed[63:0] <= offset;
        skew_delayed[39:0] <= skew;
        for (stage = 1; stage < GAIN_DELAY; stage = stage + 1) begin
            gain_delayed[48*stage +: 48] <= gain_delayed[48*(stage-1) +: 48];
            offset_delayed[64*stage +: 64] <= offset_delayed[64*(stage-1) +: 64];
        end
        for (stage = 1; stage < SKEW_DELAY; stage = stage + 1)
            skew_delayed[40*stage +: 40] <= skew_delayed[40*(stage-1) +: 40];
    end

    // correction lanes
    wire [63:0] corrected;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            tic_lane #(
                .RESULT_REGISTER(REACH == 1)
            ) u_lane (
                .clk(clk),
                .sample(delayed[64*(DEPTH-1)+16*lane +: 16]),
                .gain(gain_delayed[48*(GAIN_DELAY-1)+12*lane +: 12]),
                .offset(offset_delayed[64*(GAIN_DELAY-1)+16*lane +: 16]),
                .derivative(derivative[21*lane +: 21]),
                .skew(skew_delayed[40*(SKEW_DELAY-1)+10*lane +: 10]),
                .corrected(corrected[16*lane +: 16])
            );
        end
    endgenerate

    // south output registers
    always @(posedge clk) begin
        if (output_clear) begin
            dac_data <= 64'h0;
            dac_valid <= 1'b0;
        end else begin
            dac_data <= valid_chain[6] ? corrected : 64'h0;
            dac_valid <= valid_chain[6];
        end
    end

endmodule
