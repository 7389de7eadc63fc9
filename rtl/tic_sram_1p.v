module tic_sram_1p #(
    parameter WORDS = 128,
    parameter BITS = 64
) (
    input clk,
    input enable,
    input write_enable,
    input [$clog2(WORDS)-1:0] address,
    input [BITS-1:0] write_data,
    output [BITS-1:0] read_data
);

    localparam MACRO_BITS = (WORDS == 256) ? 32 : 64;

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
                fakeram7_128x64 u_macro (
                    .clk(clk),
                    .ce_in(enable),
                    .we_in(write_enable),
                    .addr_in(address),
                    .wd_in(macro_write_data),
                    .rd_out(macro_read_data)
                );
            end
            256: begin : g_macro
                fakeram7_256x32 u_macro (
                    .clk(clk),
                    .ce_in(enable),
                    .we_in(write_enable),
                    .addr_in(address),
                    .wd_in(macro_write_data),
                    .rd_out(macro_read_data)
                );
            end
            default: begin : g_macro
                tic_sram_1p_size_not_supported u_macro ();
            end
        endcase
    endgenerate

endmodule
