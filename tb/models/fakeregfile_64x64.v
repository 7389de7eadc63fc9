module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input [63:0] wdata_in,
    input [5:0] raddr_in,
    input [5:0] waddr_in,
    input [63:0] wmask_in,
    input wen_in,
    input ren_in,
    input wclk,
    input rclk
);

    reg [63:0] memory [0:63];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // the output is unknown after an edge without a read. A read of the word written at the same edge
    // is made unknown as well, because the design must never do it (rclk and wclk are taken as one clock).
    always @(posedge rclk) begin
        if (ren_in && !(wen_in && waddr_in == raddr_in))
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
