module tic_power (
    input clk,
    input reset,

    input bin_valid,
    input [7:0] bin_position,
    input [14:0] bin_i,
    input [14:0] bin_q,
    input bin_good,
    input restart,

    input [2:0] power_k,
    input [3:0] power_settle,

    input engine_read,
    input [6:0] engine_address,
    input classify_read,
    input [6:0] classify_address,
    output reg [63:0] bank_data,
    output reader_grant,

    input memory_read,
    output packet_read_now,
    input memory_map,
    // verilator lint_off UNUSEDSIGNAL
    input [7:0] memory_address,
    // verilator lint_on UNUSEDSIGNAL
    input [7:0] map_data,
    output [63:0] memory_data,
    output reg memory_data_valid,

    output reg window_done,
    output reg window_current
);

    // frame and window state
    reg frame_open;
    reg frame_accumulate;
    reg frame_first;
    reg settling;
    reg [3:0] settle_count;
    reg [3:0] frame_count;
    reg active_bank;
    reg completed_bank;
    reg window_in_flight;
    reg window_stale;
    reg [2:0] current_k;
    reg [3:0] current_settle;

    // A restart in the cycle of a bin discards that bin, so a frame whose first bin meets the restart is never opened.
    wire bin_taken = bin_valid & bin_good & ~restart;
    wire frame_start = bin_taken & (bin_position == 8'd0);
    wire frame_end = bin_taken & (bin_position == 8'd255) & frame_open;
    wire frame_bin = frame_start | (bin_taken & frame_open);
    wire bin_accumulate = frame_start ? ~settling : frame_accumulate;
    wire bin_first = frame_start ? (frame_count == 4'd0) : frame_first;

    // K is taken with the first good frame of a window, SETTLE with the restart
    wire window_first = frame_start & ~settling & (frame_count == 4'd0);
    wire [4:0] window_length = 5'd1 << current_k;
    wire window_full = ({1'b0, frame_count} + 5'd1) >= window_length;
    wire settle_full = ({1'b0, settle_count} + 5'd1) >= {1'b0, current_settle};
    wire window_end = frame_end & frame_accumulate & window_full;

    always @(posedge clk) begin
        if (reset) begin
            current_k <= 3'd0;
            current_settle <= 4'd1;
        end else begin
            if (window_first)
                current_k <= power_k;
            if (restart)
                current_settle <= power_settle;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_open <= 1'b0;
            frame_accumulate <= 1'b0;
            frame_first <= 1'b0;
            settling <= 1'b0;
            settle_count <= 4'd0;
            frame_count <= 4'd0;
            active_bank <= 1'b0;
        end else if (restart) begin
            frame_open <= 1'b0;
            settling <= 1'b1;
            settle_count <= 4'd0;
            frame_count <= 4'd0;
        end else begin
            if (frame_start) begin
                frame_open <= 1'b1;
                frame_accumulate <= ~settling;
                frame_first <= (frame_count == 4'd0);
            end else if (frame_end) begin
                frame_open <= 1'b0;
            end

            if (frame_end & frame_accumulate) begin
                if (window_full) begin
                    frame_count <= 4'd0;
                    active_bank <= ~active_bank;
                end else begin
                    frame_count <= frame_count + 4'd1;
                end
            end

            if (frame_end & ~frame_accumulate) begin
                if (settle_full)
                    settling <= 1'b0;
                else
                    settle_count <= settle_count + 4'd1;
            end
        end
    end

    // squared magnitude, three stages from the fft output registers
    reg take1;
    reg take2;
    reg take3;

    always @(posedge clk) begin
        if (reset) begin
            take1 <= 1'b0;
            take2 <= 1'b0;
            take3 <= 1'b0;
        end else begin
            take1 <= frame_bin & bin_accumulate;
            take2 <= take1;
            take3 <= take2;
        end
    end

    reg [7:0] position1;
    reg [7:0] position2;
    reg [7:0] position3;
    reg [3:1] first;
    reg [3:1] last;
    reg [3:1] bank;

    always @(posedge clk) begin
        position1 <= bin_position;
        position2 <= position1;
        position3 <= position2;
        first <= {first[2:1], bin_first};
        last <= {last[2:1], window_end};
        bank <= {bank[2:1], active_bank};
    end

    reg [14:0] real_magnitude;
    reg [14:0] imag_magnitude;

    always @(posedge clk) begin
        real_magnitude <= bin_i[14] ? (~bin_i + 15'd1) : bin_i;
        imag_magnitude <= bin_q[14] ? (~bin_q + 15'd1) : bin_q;
    end

    // a magnitude of at most 16384 splits into 8 high and 7 low bits, and each high square is at most 16384
    wire [15:0] real_high = {8'd0, real_magnitude[14:7]};
    wire [15:0] real_low = {9'd0, real_magnitude[6:0]};
    wire [15:0] imag_high = {8'd0, imag_magnitude[14:7]};
    wire [15:0] imag_low = {9'd0, imag_magnitude[6:0]};

    reg [15:0] high_sum;
    reg [15:0] cross_sum;
    reg [14:0] low_sum;

    always @(posedge clk) begin
        high_sum <= real_high * real_high + imag_high * imag_high;
        cross_sum <= real_high * real_low + imag_high * imag_low;
        low_sum <= real_low[14:0] * real_low[14:0] + imag_low[14:0] * imag_low[14:0];
    end

    reg [29:0] power3;

    always @(posedge clk) begin
        power3 <= {high_sum, 14'd0} + {6'd0, cross_sum, 8'd0} + {15'd0, low_sum};
    end

    // Reads and writes of the active bank take alternate cycles. A word is read while its even bin is in stage 1, which
    // leaves the two cycles until its odd bin reaches stage 3 for the read and its capture, and the old word is not
    // overwritten before then because the next even bin comes after the odd one.
    reg slot;
    reg read_pending;
    reg [6:0] pending_address;
    reg pending_bank;

    wire read_slot = ~slot;
    wire read_request = take1 & ~position1[0] & ~first[1];
    wire read_now = read_slot & (read_request | read_pending);
    wire [6:0] read_address = read_pending ? pending_address : position1[7:1];
    wire read_bank = read_pending ? pending_bank : bank[1];

    always @(posedge clk) begin
        if (reset) begin
            slot <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            slot <= ~slot;
            read_pending <= read_request & ~read_slot;
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            pending_address <= position1[7:1];
            pending_bank <= bank[1];
        end
    end

    // old word capture
    reg read_done;
    reg read_done_bank;
    reg [63:0] old_word;
    wire [63:0] bank0_read_data;
    wire [63:0] bank1_read_data;

    always @(posedge clk) begin
        if (reset)
            read_done <= 1'b0;
        else
            read_done <= read_now;
    end

    always @(posedge clk) begin
        read_done_bank <= read_bank;
        if (read_done)
            old_word <= read_done_bank ? bank1_read_data : bank0_read_data;
    end

    // accumulation, saturated at the bank input
    reg [29:0] even_power;
    wire [32:0] sum_low = {1'b0, old_word[31:0]} + {3'd0, even_power};
    wire [32:0] sum_high = {1'b0, old_word[63:32]} + {3'd0, power3};
    wire word_ready = take3 & position3[0];

    always @(posedge clk) begin
        if (take3 & ~position3[0])
            even_power <= power3;
    end

    reg write_pending;
    reg [32:0] write_low;
    reg [32:0] write_high;
    reg [6:0] write_address;
    reg write_bank;
    reg write_last;

    wire write_now = write_pending & slot;
    wire [63:0] write_word = {write_high[32] ? 32'hFFFFFFFF : write_high[31:0], write_low[32] ? 32'hFFFFFFFF : write_low[31:0]};

    always @(posedge clk) begin
        if (reset)
            write_pending <= 1'b0;
        else
            write_pending <= word_ready | (write_pending & ~write_now);
    end

    always @(posedge clk) begin
        if (word_ready) begin
            write_low <= first[3] ? {3'd0, even_power} : sum_low;
            write_high <= first[3] ? {3'd0, power3} : sum_high;
            write_address <= position3[7:1];
            write_bank <= bank[3];
            write_last <= last[3];
        end
    end

    // window completion
    wire window_complete = write_now & write_last;

    always @(posedge clk) begin
        if (reset) begin
            completed_bank <= 1'b1;
            window_in_flight <= 1'b0;
            window_stale <= 1'b0;
            window_done <= 1'b0;
            window_current <= 1'b0;
        end else begin
            if (window_complete)
                completed_bank <= write_bank;

            if (window_end) begin
                window_in_flight <= 1'b1;
                window_stale <= 1'b0;
            end else if (window_complete) begin
                window_in_flight <= 1'b0;
            end else if (restart & window_in_flight) begin
                window_stale <= 1'b1;
            end

            window_done <= window_complete;
            window_current <= window_complete & ~window_stale & ~restart;
        end
    end

    // The engine and the classifier keep the bank of the window that started them, because packet reads can stretch
    // their 128 reads one edge past the next completion. The power stage writes that bank again two edges later.
    reg reader_bank;

    always @(posedge clk) begin
        if (reset)
            reader_bank <= 1'b0;
        else if (window_current & ~engine_read & ~classify_read)
            reader_bank <= completed_bank;
    end

    // A packet read waits one cycle when it meets a read of the engine or the classifier, so that either gets at
    // least every other cycle.
    reg packet_waiting;

    assign reader_grant = (engine_read | classify_read) & ~packet_waiting;
    assign packet_read_now = packet_waiting | (memory_read & ~reader_grant);

    always @(posedge clk) begin
        if (reset)
            packet_waiting <= 1'b0;
        else
            packet_waiting <= memory_read & reader_grant;
    end

    wire packet_bank_read = packet_read_now & ~memory_map;
    reg [6:0] reader_address;

    always @(*) begin
        if (packet_bank_read)
            reader_address = memory_address[6:0];
        else if (engine_read)
            reader_address = engine_address;
        else
            reader_address = classify_address;
    end

    // bank ports
    wire bank0_accumulate_read = read_now & ~read_bank;
    wire bank1_accumulate_read = read_now & read_bank;
    wire bank0_write = write_now & ~write_bank;
    wire bank1_write = write_now & write_bank;
    wire bank0_reader = (packet_bank_read & ~completed_bank) | (reader_grant & ~reader_bank);
    wire bank1_reader = (packet_bank_read & completed_bank) | (reader_grant & reader_bank);
    reg [6:0] bank0_address;
    reg [6:0] bank1_address;

    always @(*) begin
        if (bank0_write)
            bank0_address = write_address;
        else if (bank0_accumulate_read)
            bank0_address = read_address;
        else
            bank0_address = reader_address;
    end

    always @(*) begin
        if (bank1_write)
            bank1_address = write_address;
        else if (bank1_accumulate_read)
            bank1_address = read_address;
        else
            bank1_address = reader_address;
    end

    tic_sram_1p #(
        .WORDS(128),
        .BITS(64)
    ) u_bank0 (
        .clk(clk),
        .enable(bank0_accumulate_read | bank0_write | bank0_reader),
        .write_enable(bank0_write),
        .address(bank0_address),
        .write_data(write_word),
        .read_data(bank0_read_data)
    );

    tic_sram_1p #(
        .WORDS(128),
        .BITS(64)
    ) u_bank1 (
        .clk(clk),
        .enable(bank1_accumulate_read | bank1_write | bank1_reader),
        .write_enable(bank1_write),
        .address(bank1_address),
        .write_data(write_word),
        .read_data(bank1_read_data)
    );

    // read data, registered next to the macros and valid two cycles after the request
    reg data_bank;
    reg packet_read1;
    reg packet_map1;
    reg packet_map2;

    always @(posedge clk) begin
        data_bank <= packet_bank_read ? completed_bank : reader_bank;
        bank_data <= data_bank ? bank1_read_data : bank0_read_data;
        packet_map1 <= memory_map;
        packet_map2 <= packet_map1;
    end

    always @(posedge clk) begin
        if (reset) begin
            packet_read1 <= 1'b0;
            memory_data_valid <= 1'b0;
        end else begin
            packet_read1 <= packet_read_now;
            memory_data_valid <= packet_read1;
        end
    end

    assign memory_data = packet_map2 ? {56'd0, map_data} : bank_data;

endmodule
