module tic_fft (
    input clk,
    input reset,
    input gate_open,
    input scan_en,
    input restart,
    input fft_advance,
    input [27:0] fft_data,
    input [7:0] fft_position,
    input fft_align,
    input fft_complete,
    input fft_good,
    output fft_last_bin,
    output reg bin_valid,
    output reg [7:0] bin_position,
    output [14:0] bin_i,
    output [14:0] bin_q,
    output reg bin_good
);

    // The output register takes position r at the advance of input position r + 12, so the last bin of a frame leaves 12
    // advances after the last sample of the next frame.
    localparam [7:0] FIRST_BIN_POSITION = 8'd12;
    localparam [7:0] LAST_BIN_POSITION = 8'd11;
    localparam [7:0] BIN_OFFSET = 8'd244;

    wire stage3_odd;
    wire stage4_odd;
    wire gate_enable = fft_advance | gate_open;
    wire stage3_even_enable = (fft_advance & ~stage3_odd) | gate_open;
    wire stage3_odd_enable = (fft_advance & stage3_odd) | gate_open;
    wire stage4_even_enable = (fft_advance & ~stage4_odd) | gate_open;
    wire stage4_odd_enable = (fft_advance & stage4_odd) | gate_open;
    wire front_clk;
    wire stage3_even_clk;
    wire stage3_odd_clk;
    wire stage4_even_clk;
    wire stage4_odd_clk;
    wire middle_clk;
    wire back_clk;

    // one gate for each branch of the advance clock, and one for each half of the lines of stages 3 and 4
    tic_clock_gate u_gate_front (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(front_clk)
    );

    tic_clock_gate u_gate_stage3_even (
        .clk(clk),
        .enable(stage3_even_enable),
        .test_enable(scan_en),
        .gated_clk(stage3_even_clk)
    );

    tic_clock_gate u_gate_stage3_odd (
        .clk(clk),
        .enable(stage3_odd_enable),
        .test_enable(scan_en),
        .gated_clk(stage3_odd_clk)
    );

    tic_clock_gate u_gate_stage4_even (
        .clk(clk),
        .enable(stage4_even_enable),
        .test_enable(scan_en),
        .gated_clk(stage4_even_clk)
    );

    tic_clock_gate u_gate_stage4_odd (
        .clk(clk),
        .enable(stage4_odd_enable),
        .test_enable(scan_en),
        .gated_clk(stage4_odd_clk)
    );

    tic_clock_gate u_gate_middle (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(middle_clk)
    );

    tic_clock_gate u_gate_back (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(back_clk)
    );

    wire [29:0] sample = {fft_data[27], fft_data[27:14], fft_data[13], fft_data[13:0]};
    wire [29:0] stage1_out;
    wire [29:0] stage2_out;
    wire [29:0] twiddle1_out;
    wire [29:0] stage3_out;
    wire [29:0] stage4_out;
    wire [29:0] twiddle2_out;
    wire [29:0] stage5_out;
    wire [29:0] stage6_out;
    wire [29:0] twiddle3_out;
    wire [29:0] stage7_out;
    wire [29:0] stage8_out;

    wire delay128_read_enable;
    wire [6:0] delay128_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] delay128_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire delay128_write_enable;
    wire [6:0] delay128_write_address;
    wire [29:0] delay128_write_data;

    wire delay64_read_enable;
    wire [5:0] delay64_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] delay64_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire delay64_write_enable;
    wire [5:0] delay64_write_address;
    wire [29:0] delay64_write_data;

    // stages 1 and 2, delay lines in SRAM
    tic_fft_memory_stage #(
        .DELAY(128),
        .ROTATE(0),
        .OFFSET(0)
    ) u_stage1 (
        .clk(clk),
        .stage_clk(front_clk),
        .reset(reset),
        .advance(fft_advance),
        .position(fft_position),
        .data_in(sample),
        .data_out(stage1_out),
        .memory_read_enable(delay128_read_enable),
        .memory_read_address(delay128_read_address),
        .memory_read_data(delay128_read_data[29:0]),
        .memory_write_enable(delay128_write_enable),
        .memory_write_address(delay128_write_address),
        .memory_write_data(delay128_write_data)
    );

    tic_sram_2p #(
        .WORDS(128),
        .BITS(64)
    ) u_delay128 (
        .clk(clk),
        .read_enable(delay128_read_enable),
        .read_address(delay128_read_address),
        .read_data(delay128_read_data),
        .write_enable(delay128_write_enable),
        .write_address(delay128_write_address),
        .write_data({34'd0, delay128_write_data})
    );

    tic_fft_memory_stage #(
        .DELAY(64),
        .ROTATE(1),
        .OFFSET(129)
    ) u_stage2 (
        .clk(clk),
        .stage_clk(front_clk),
        .reset(reset),
        .advance(fft_advance),
        .position(fft_position),
        .data_in(stage1_out),
        .data_out(stage2_out),
        .memory_read_enable(delay64_read_enable),
        .memory_read_address(delay64_read_address),
        .memory_read_data(delay64_read_data[29:0]),
        .memory_write_enable(delay64_write_enable),
        .memory_write_address(delay64_write_address),
        .memory_write_data(delay64_write_data)
    );

    tic_sram_2p #(
        .WORDS(64),
        .BITS(64)
    ) u_delay64 (
        .clk(clk),
        .read_enable(delay64_read_enable),
        .read_address(delay64_read_address),
        .read_data(delay64_read_data),
        .write_enable(delay64_write_enable),
        .write_address(delay64_write_address),
        .write_data({34'd0, delay64_write_data})
    );

    tic_fft_twiddle #(
        .SIZE(256),
        .OFFSET(194)
    ) u_twiddle1 (
        .clk(front_clk),
        .position(fft_position),
        .data_in(stage2_out),
        .data_out(twiddle1_out)
    );

    // stages 3 to 8, delay lines in registers, those of stages 3 and 4 in two halves
    tic_fft_split_stage #(
        .DELAY(32),
        .ROTATE(0),
        .OFFSET(196)
    ) u_stage3 (
        .clk(front_clk),
        .even_clk(stage3_even_clk),
        .odd_clk(stage3_odd_clk),
        .position(fft_position[5:0]),
        .data_in(twiddle1_out),
        .odd(stage3_odd),
        .data_out(stage3_out)
    );

    tic_fft_split_stage #(
        .DELAY(16),
        .ROTATE(1),
        .OFFSET(229)
    ) u_stage4 (
        .clk(middle_clk),
        .even_clk(stage4_even_clk),
        .odd_clk(stage4_odd_clk),
        .position(fft_position[5:0]),
        .data_in(stage3_out),
        .odd(stage4_odd),
        .data_out(stage4_out)
    );

    tic_fft_twiddle #(
        .SIZE(64),
        .OFFSET(246)
    ) u_twiddle2 (
        .clk(middle_clk),
        .position(fft_position[5:0]),
        .data_in(stage4_out),
        .data_out(twiddle2_out)
    );

    tic_fft_stage #(
        .DELAY(8),
        .ROTATE(0),
        .OFFSET(248)
    ) u_stage5 (
        .clk(middle_clk),
        .position(fft_position[3:0]),
        .data_in(twiddle2_out),
        .data_out(stage5_out)
    );

    tic_fft_stage #(
        .DELAY(4),
        .ROTATE(1),
        .OFFSET(257)
    ) u_stage6 (
        .clk(middle_clk),
        .position(fft_position[3:0]),
        .data_in(stage5_out),
        .data_out(stage6_out)
    );

    tic_fft_twiddle #(
        .SIZE(16),
        .OFFSET(262)
    ) u_twiddle3 (
        .clk(back_clk),
        .position(fft_position[3:0]),
        .data_in(stage6_out),
        .data_out(twiddle3_out)
    );

    tic_fft_stage #(
        .DELAY(2),
        .ROTATE(0),
        .OFFSET(264)
    ) u_stage7 (
        .clk(back_clk),
        .position(fft_position[1:0]),
        .data_in(twiddle3_out),
        .data_out(stage7_out)
    );

    tic_fft_stage #(
        .DELAY(1),
        .ROTATE(1),
        .OFFSET(267)
    ) u_stage8 (
        .clk(back_clk),
        .position(fft_position[1:0]),
        .data_in(stage7_out),
        .data_out(stage8_out)
    );

    // output bins
    assign bin_i = stage8_out[29:15];
    assign bin_q = stage8_out[14:0];

    always @(posedge back_clk) begin
        bin_position <= fft_position + BIN_OFFSET;
    end

    // frame validity from the input to the output register
    reg pending_valid;
    reg pending_good;
    reg frame_valid;

    wire load_first = fft_position == FIRST_BIN_POSITION;
    wire load_last = fft_position == LAST_BIN_POSITION;

    assign fft_last_bin = load_last & frame_valid & ~pending_valid;

    always @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            pending_good <= 1'b0;
            frame_valid <= 1'b0;
            bin_good <= 1'b0;
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= fft_advance & ~fft_align & (load_first ? pending_valid : frame_valid);
            if (fft_advance & fft_complete)
                pending_good <= fft_good & ~restart;
            else
                pending_good <= pending_good & ~restart;
            if (fft_advance & fft_align) begin
                pending_valid <= 1'b0;
                frame_valid <= 1'b0;
                bin_good <= 1'b0;
            end else if (fft_advance & fft_complete) begin
                pending_valid <= 1'b1;
            end else if (fft_advance & load_first) begin
                pending_valid <= 1'b0;
                frame_valid <= pending_valid;
                bin_good <= pending_valid & pending_good & ~restart;
            end
        end
    end

endmodule
