module tic_sram_2p #(
    parameter WORDS = 128,
    parameter BITS = 64
) (
    input clk,
    input read_enable,
    input [$clog2(WORDS)-1:0] read_address,
    output [BITS-1:0] read_data,
    input write_enable,
    input [$clog2(WORDS)-1:0] write_address,
    input [BITS-1:0] write_data
);

    localparam MACRO_BITS = 64;

    wire [MACRO_BITS-1:0] macro_write_data;
    wire [MACRO_BITS-1:0] macro_read_data;

    generate
        if (BITS < MACRO_BITS) begin : g_pad
            assign macro_write_data = {{(MACRO_BITS - BITS){1'b0}}, write_data};
        end else begin : g_full
            assign macro_write_data = write_data;
        end
    endgenerate

    assign read_data = macro_read_data[BITS-1:0];

    // an unsupported size instantiates a module that does not exist, so elaboration stops
    generate
        case ((BITS <= MACRO_BITS) ? WORDS : 0)
            128: begin : g_macro
                fakeregfile_128x64 u_macro (
                    .rclk(clk),
                    .ren_in(read_enable),
                    .raddr_in(read_address),
                    .rdata_out(macro_read_data),
                    .wclk(clk),
                    .wen_in(write_enable),
                    .waddr_in(write_address),
                    .wdata_in(macro_write_data),
                    .wmask_in({MACRO_BITS{1'b1}})
                );
            end
            64: begin : g_macro
                fakeregfile_64x64 u_macro (
                    .rclk(clk),
                    .ren_in(read_enable),
                    .raddr_in(read_address),
                    .rdata_out(macro_read_data),
                    .wclk(clk),
                    .wen_in(write_enable),
                    .waddr_in(write_address),
                    .wdata_in(macro_write_data),
                    .wmask_in({MACRO_BITS{1'b1}})
                );
            end
            default: begin : g_macro
                tic_sram_2p_size_not_supported u_macro ();
            end
        endcase
    endgenerate

endmodule
