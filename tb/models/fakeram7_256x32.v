module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input [31:0] wd_in,
    input [7:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);

    reg [31:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
    end

    // the output is unknown after an edge without a read, a write included
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {32{1'bx}};
    end

endmodule
