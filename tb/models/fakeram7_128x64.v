module fakeram7_128x64 (
    output reg [63:0] rd_out,
    input [63:0] wd_in,
    input [6:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);

    reg [63:0] memory [0:127];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
    end

    // the output is unknown after an edge without a read, a write included
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

endmodule
