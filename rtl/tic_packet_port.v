module tic_packet_port (
    input clk,
    input reset,
    input output_clear,
    input [2:0] instance_id,
    input [15:0] west_pkt_data,
    input west_pkt_start,
    input west_pkt_end,
    input west_pkt_valid,
    output reg [15:0] east_pkt_data,
    output reg east_pkt_start,
    output reg east_pkt_end,
    output reg east_pkt_valid,
    output reg [7:0] packet_address,
    output reg [15:0] packet_data,
    output reg write_request,
    input [15:0] read_data
);

    reg packet_open;
    reg read_armed;
    reg write_armed;

    wire accept = west_pkt_valid & ~output_clear;
    wire addressed = (west_pkt_data[15:13] == instance_id) & ~west_pkt_end;
    wire acknowledge = west_pkt_start & addressed;
    wire insert_read = read_armed & ~west_pkt_start;

    // east register
    always @(posedge clk) begin
        if (insert_read)
            east_pkt_data <= read_data;
        else
            east_pkt_data <= {west_pkt_data[15:12], west_pkt_data[11] | acknowledge, west_pkt_data[10:0]};
        east_pkt_start <= west_pkt_start;
        east_pkt_end <= west_pkt_end;
        east_pkt_valid <= accept & (west_pkt_start | packet_open);
    end

    // packet state
    always @(posedge clk) begin
        if (reset) begin
            packet_open <= 1'b0;
            read_armed <= 1'b0;
            write_armed <= 1'b0;
            write_request <= 1'b0;
        end else begin
            write_request <= accept & write_armed & ~west_pkt_start & west_pkt_end;
            if (accept) begin
                if (west_pkt_start) begin
                    packet_open <= ~west_pkt_end;
                    read_armed <= addressed & west_pkt_data[12];
                    write_armed <= addressed & ~west_pkt_data[12];
                end else begin
                    packet_open <= packet_open & ~west_pkt_end;
                    read_armed <= 1'b0;
                    write_armed <= 1'b0;
                end
            end
        end
    end

    // header address and write data
    always @(posedge clk) begin
        if (accept & west_pkt_start)
            packet_address <= west_pkt_data[7:0];
        if (write_armed)
            packet_data <= west_pkt_data;
    end

endmodule
