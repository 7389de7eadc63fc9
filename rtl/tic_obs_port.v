module tic_obs_port (
    input clk,
    input reset,
    input output_clear,
    input [2:0] instance_id,
    input [27:0] west_obs_data,
    input west_obs_valid,
    input [2:0] west_obs_chain,
    input west_frame,
    input restart,
    input [9:0] loop_delay,
    output reg [27:0] east_obs_data,
    output reg east_obs_valid,
    output reg [2:0] east_obs_chain,
    output reg east_frame,
    output reg fft_advance,
    output reg [27:0] fft_data,
    output reg [7:0] fft_position,
    output reg fft_align,
    output reg fft_complete,
    output reg fft_good,
    input fft_last_bin
);

    reg [2:0] chain_id;
    reg sample_valid;
    reg sample_flag;
    reg forwarding;

    // The frame logic takes valid and flag from copies of its own. They take the reset, so that nothing sampled before
    // the first edge after the reset window counts.
    always @(posedge clk) begin
        east_obs_data <= west_obs_data;
        east_obs_chain <= west_obs_chain;
        east_obs_valid <= ~output_clear & west_obs_valid & (west_frame | sample_flag | forwarding);
        east_frame <= ~output_clear & west_frame;
        chain_id <= instance_id;
    end

    always @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            sample_flag <= 1'b0;
        end else begin
            sample_valid <= west_obs_valid;
            sample_flag <= west_frame;
        end
    end

    // forwarding after reset
    always @(posedge clk) begin
        if (reset)
            forwarding <= 1'b0;
        else if (sample_flag)
            forwarding <= 1'b1;
    end

    // loop delay after a restart
    reg [9:0] quiet;

    // A restart never shortens the window of an earlier one, because every restart's loop delay must hold.
    wire longer = restart & (loop_delay > quiet);
    wire loop_quiet = longer | (quiet != 10'd0);

    always @(posedge clk) begin
        if (reset)
            quiet <= 10'd0;
        else if (longer)
            quiet <= loop_delay - 10'd1;
        else if (quiet != 10'd0)
            quiet <= quiet - 10'd1;
    end

    // frame rules
    reg running;
    reg follows_complete;
    reg draining;
    reg frame_good;
    reg [7:0] count;

    wire ours = sample_valid & (east_obs_chain == chain_id);
    wire other = sample_valid & ~ours;
    wire flagged = ours & sample_flag;
    wire plain = ours & ~sample_flag;
    wire completing = running & plain & (count == 8'd255);
    wire broken = running ? (other | flagged) : (follows_complete & (other | plain));
    wire drain_start = ~draining & broken & follows_complete;
    wire start = ~draining & flagged & ~drain_start;
    wire take = start | (~draining & running & plain);
    wire drain_done = draining & fft_advance & fft_last_bin;
    wire step = draining ? ~drain_done : (take | drain_start);
    wire [7:0] position = start ? 8'd0 : count;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            follows_complete <= 1'b0;
            draining <= 1'b0;
            frame_good <= 1'b0;
            count <= 8'd0;
            fft_advance <= 1'b0;
            fft_position <= 8'd0;
            fft_align <= 1'b0;
            fft_complete <= 1'b0;
            fft_good <= 1'b0;
        end else begin
            fft_advance <= step;
            fft_align <= start & ~follows_complete;
            fft_complete <= completing;
            fft_good <= frame_good & ~restart;
            if (step) begin
                fft_position <= position;
                count <= position + 8'd1;
            end
            if (start)
                running <= 1'b1;
            else if (broken | completing)
                running <= 1'b0;
            if (drain_start)
                follows_complete <= 1'b0;
            else if (completing)
                follows_complete <= 1'b1;
            if (drain_start)
                draining <= 1'b1;
            else if (drain_done)
                draining <= 1'b0;
            if (start)
                frame_good <= ~loop_quiet;
            else if (restart)
                frame_good <= 1'b0;
        end
    end

    // samples, zero during a drain
    always @(posedge clk) begin
        if (take)
            fft_data <= east_obs_data;
        else
            fft_data <= 28'd0;
    end

endmodule
