module tic_tb_chain #(
    parameter logic [2:0] ID = 3'd5
) (
    input logic clk,
    input logic enable,
    input logic [15:0] pkt_data,
    input logic pkt_start,
    input logic pkt_end,
    input logic pkt_valid,
    output int writes,
    output logic [7:0] last_address,
    output logic [15:0] last_data
);

    // packet decode of the next instance on the bus
    logic [15:0] registers [0:255];
    logic open = 1'b0;
    int index = 0;
    logic mine = 1'b0;
    logic [15:0] header = 16'h0000;

    initial begin
        writes = 0;
        last_address = 8'h00;
        last_data = 16'h0000;
        for (int a = 0; a < 256; a++)
            registers[a] = 16'h0000;
    end

    always @(posedge clk) begin
        if (enable && pkt_valid) begin
            if (pkt_start) begin
                header = pkt_data;
                open = !pkt_end;
                index = 0;
                mine = (pkt_data[15:13] == ID) && !pkt_end;
            end else if (open) begin
                index = index + 1;
                if (mine && index == 1 && !header[12] && pkt_end) begin
                    registers[header[7:0]] = pkt_data;
                    writes = writes + 1;
                    last_address = header[7:0];
                    last_data = pkt_data;
                end
                if (pkt_end)
                    open = 1'b0;
            end
        end
    end

endmodule
