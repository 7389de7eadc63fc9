module tic_classifier (
    input clk,
    input reset,

    input [31:0] classify_threshold,
    input [8:0] classify_centre,
    input classify_start,
    output reg classify_done,

    output reg classify_read,
    output [6:0] classify_address,
    input [63:0] bank_data,

    input engine_read,
    input [6:0] engine_address,
    output reg [7:0] map_data,

    input reader_grant,
    input packet_read_now,
    input memory_map,
    input [7:0] memory_address,

    output reg status_map_valid,
    output reg status_map_copy
);

    // The image partner of bin b is bin -2 CENTRE - b (mod 256). Bins k and k+128 share bank word rev7(k), and their partners
    // share the word of index -2 CENTRE - k (mod 128), so words pair up around k0 = -CENTRE (mod 64). Reading k0, k0+1, k0-1,
    // k0+2, k0-2 and so on to k0+64 completes each pair in two consecutive reads, and the map is written right behind them.
    wire [5:0] centre_negated = ~classify_centre[5:0] + 6'd1;

    reg [6:0] issue_count;
    reg [6:0] index;
    reg [6:0] index_plus;
    reg [6:0] index_minus;

    // a served packet read holds the reads back as well, which bounds the queue below
    wire issue = classify_read & reader_grant;
    wire issue_last = issue_count == 7'd127;

    assign classify_address = {index[0], index[1], index[2], index[3], index[4], index[5], index[6]};

    always @(posedge clk) begin
        if (reset) begin
            classify_read <= 1'b0;
            issue_count <= 7'd0;
        end else if (classify_start) begin
            classify_read <= 1'b1;
        end else if (issue) begin
            classify_read <= ~issue_last;
            issue_count <= issue_count + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (classify_start) begin
            index <= {1'b0, centre_negated};
            index_plus <= {1'b0, centre_negated};
            index_minus <= {1'b0, centre_negated};
        end else if (issue & ~issue_count[0]) begin
            index <= index_plus + 7'd1;
            index_plus <= index_plus + 7'd1;
        end else if (issue) begin
            index <= index_minus - 7'd1;
            index_minus <= index_minus - 7'd1;
        end
    end

    // read kinds: a word that is its own partner, the first and the second word of a pair
    localparam KIND_SELF = 2'd0;
    localparam KIND_FIRST = 2'd1;
    localparam KIND_SECOND = 2'd2;

    // partner and frequencies of the word being read, ahead of its data
    wire [7:0] partner_sum = {classify_centre[6:0], 1'b0} + {1'b0, index};

    reg [1:0] valid;
    reg [1:0] kind1;
    reg [1:0] kind2;
    reg [6:0] index1;
    reg [6:0] index2;
    reg [7:0] partner1;
    reg [9:0] frequency1;

    always @(posedge clk) begin
        if (reset)
            valid <= 2'b00;
        else
            valid <= {valid[0], issue};
    end

    always @(posedge clk) begin
        if (issue_count == 7'd0 || issue_last)
            kind1 <= KIND_SELF;
        else if (issue_count[0])
            kind1 <= KIND_FIRST;
        else
            kind1 <= KIND_SECOND;
        kind2 <= kind1;
        index1 <= index;
        index2 <= index1;
        partner1 <= ~partner_sum + 8'd1;
        frequency1 <= {1'b0, classify_centre} + {3'd0, index};
    end

    wire [10:0] frequency_low = {1'b0, frequency1};
    wire [10:0] frequency_high = frequency_low - 11'd128;
    wire [10:0] partner_frequency_low = {2'd0, classify_centre} + {{3{partner1[7]}}, partner1};
    wire [10:0] partner_frequency_high = {2'd0, classify_centre} + {{3{~partner1[7]}}, ~partner1[7], partner1[6:0]};
    wire distinct = partner1 != {1'b0, index1};

    wire low_observed = (frequency_low <= 11'd512);
    wire high_observed = ~frequency_high[10] & (frequency_high <= 11'd512);
    wire partner_low_observed = ~partner_frequency_low[10] & (partner_frequency_low <= 11'd512);
    wire partner_high_observed = ~partner_frequency_high[10] & (partner_frequency_high <= 11'd512);

    reg image_low2;
    reg image_high2;
    reg spur_low2;
    reg spur_high2;
    reg swap2;

    always @(posedge clk) begin
        image_low2 <= low_observed & partner_low_observed & distinct;
        image_high2 <= high_observed & partner_high_observed & distinct;
        spur_low2 <= (frequency_low == 11'd0) | (frequency_low == 11'd256) | (frequency_low == 11'd512);
        // the upper bin of a word lies at most 510 bins up
        spur_high2 <= (frequency_high == 11'd0) | (frequency_high == 11'd256);
        swap2 <= partner1[7];
    end

    // signal bins of the word whose data arrives now
    wire [1:0] signal2 = {bank_data[63:32] > classify_threshold, bank_data[31:0] > classify_threshold};

    // first word of a pair, held until its partner arrives
    reg [1:0] held_signal;
    reg held_image_low;
    reg held_image_high;
    reg held_spur_low;
    reg held_spur_high;
    reg held_swap;
    reg [6:0] held_index;

    always @(posedge clk) begin
        if (valid[1] && kind2 == KIND_FIRST) begin
            held_signal <= signal2;
            held_image_low <= image_low2;
            held_image_high <= image_high2;
            held_spur_low <= spur_low2;
            held_spur_high <= spur_high2;
            held_swap <= swap2;
            held_index <= index2;
        end
    end

    // map entries: signal, image and spur of bin k in bits 2:0 and of bin k+128 in bits 6:4
    wire [1:0] partner_signal = (kind2 == KIND_SELF) ? signal2 : held_signal;
    wire current_partner_low = swap2 ? partner_signal[1] : partner_signal[0];
    wire current_partner_high = swap2 ? partner_signal[0] : partner_signal[1];
    wire held_partner_low = held_swap ? signal2[1] : signal2[0];
    wire held_partner_high = held_swap ? signal2[0] : signal2[1];

    wire [5:0] current_entry = {
        ~signal2[1] & spur_high2,
        ~signal2[1] & current_partner_high & image_high2,
        signal2[1],
        ~signal2[0] & spur_low2,
        ~signal2[0] & current_partner_low & image_low2,
        signal2[0]
    };

    wire [5:0] held_entry = {
        ~held_signal[1] & held_spur_high,
        ~held_signal[1] & held_partner_high & held_image_high,
        held_signal[1],
        ~held_signal[0] & held_spur_low,
        ~held_signal[0] & held_partner_low & held_image_low,
        held_signal[0]
    };

    // write queue, two entries at the second word of a pair and one for a word that is its own partner
    reg [12:0] queue0;
    reg [12:0] queue1;
    reg [12:0] queue2;
    reg [12:0] queue3;
    reg [1:0] head;
    reg [1:0] tail;
    reg [2:0] count;
    reg [6:0] write_count;

    wire push_current = valid[1] & (kind2 != KIND_FIRST);
    wire push_held = valid[1] & (kind2 == KIND_SECOND);
    wire [12:0] first_item = push_held ? {held_index, held_entry} : {index2, current_entry};
    wire [12:0] second_item = {index2, current_entry};
    wire [1:0] tail_next = tail + 2'd1;

    wire packet_map_read = packet_read_now & memory_map;
    wire map_write = (count != 3'd0) & ~packet_map_read;
    wire [2:0] push_count = {2'd0, push_current} + {2'd0, push_held};

    always @(posedge clk) begin
        if (push_current && tail == 2'd0)
            queue0 <= first_item;
        else if (push_held && tail_next == 2'd0)
            queue0 <= second_item;

        if (push_current && tail == 2'd1)
            queue1 <= first_item;
        else if (push_held && tail_next == 2'd1)
            queue1 <= second_item;

        if (push_current && tail == 2'd2)
            queue2 <= first_item;
        else if (push_held && tail_next == 2'd2)
            queue2 <= second_item;

        if (push_current && tail == 2'd3)
            queue3 <= first_item;
        else if (push_held && tail_next == 2'd3)
            queue3 <= second_item;
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            write_count <= 7'd0;
            classify_done <= 1'b0;
            status_map_valid <= 1'b0;
            status_map_copy <= 1'b0;
        end else begin
            tail <= tail + push_count[1:0];
            count <= count + push_count - {2'd0, map_write};
            classify_done <= 1'b0;

            if (map_write) begin
                head <= head + 2'd1;
                write_count <= write_count + 7'd1;
            end

            if (map_write && write_count == 7'd127) begin
                classify_done <= 1'b1;
                status_map_valid <= 1'b1;
                status_map_copy <= ~status_map_copy;
            end
        end
    end

    reg [12:0] queue_head;

    always @(*) begin
        case (head)
            2'd0: queue_head = queue0;
            2'd1: queue_head = queue1;
            2'd2: queue_head = queue2;
            default: queue_head = queue3;
        endcase
    end

    // image map port, a packet read takes the cycle
    wire engine_map_read = engine_read & reader_grant;
    wire [6:0] write_word = {
        queue_head[6], queue_head[7], queue_head[8], queue_head[9], queue_head[10], queue_head[11], queue_head[12]
    };
    wire [7:0] write_entry = {1'b0, queue_head[5:3], 1'b0, queue_head[2:0]};
    reg [7:0] map_address;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] map_read_data;
    // verilator lint_on UNUSEDSIGNAL


    always @(*) begin
        if (packet_map_read)
            map_address = memory_address;
        else if (map_write)
            map_address = {~status_map_copy, write_word};
        else
            map_address = {status_map_copy, engine_address};
    end

    tic_sram_1p #(
        .WORDS(256),
        .BITS(32)
    ) u_image_map (
        .clk(clk),
        .enable(packet_map_read | map_write | engine_map_read),
        .write_enable(map_write),
        .address(map_address),
        .write_data({24'd0, write_entry}),
        .read_data(map_read_data)
    );

    always @(posedge clk) begin
        map_data <= map_read_data[7:0];
    end

endmodule
