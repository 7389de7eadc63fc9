module tic_registers (
    input clk,
    input reset,
    input [2:0] instance_id,
    input [3:0] dac_alarm,

    input [7:0] packet_address,
    input [15:0] packet_data,
    input write_request,
    output reg [15:0] read_data,

    output reg [47:0] gain,
    output reg [63:0] offset,
    output reg [39:0] skew,
    output restart,
    output [9:0] loop_delay,

    output adapt_enable,
    output adapt_enable_written,
    output [2:0] window_k,
    output [3:0] window_settle,
    output [12:0] step_gain,
    output [12:0] step_offset,
    output [12:0] step_skew,
    output [31:0] threshold,
    output [8:0] centre,
    output alarm_any,
    output [47:0] base_gain,
    output [63:0] base_offset,
    output [39:0] base_skew,
    output reg coefficient_written,
    output engine_overwritten,
    output memory_read,
    output reg memory_map,
    output reg [7:0] memory_address,

    input override_active,
    input [3:0] override_index,
    input [15:0] override_value,
    input engine_write,
    input [3:0] engine_index,
    input [15:0] engine_value,
    input restart_request,
    input status_map_valid,
    input status_map_copy,
    input status_pair_active,
    input status_paused,
    input [3:0] status_index,
    input [7:0] status_rounds,
    input window_done,
    input [63:0] memory_data,
    input memory_data_valid
);

    localparam ADDRESS_IDENT = 8'h00;
    localparam ADDRESS_CONTROL = 8'h01;
    localparam ADDRESS_WINDOW = 8'h02;
    localparam ADDRESS_STEP_GAIN = 8'h03;
    localparam ADDRESS_STEP_OFFSET = 8'h04;
    localparam ADDRESS_STEP_SKEW = 8'h05;
    localparam ADDRESS_THRESHOLD_LOW = 8'h06;
    localparam ADDRESS_THRESHOLD_HIGH = 8'h07;
    localparam ADDRESS_OBS_CENTRE = 8'h08;
    localparam ADDRESS_LOOP_DELAY = 8'h09;
    localparam ADDRESS_ALARM = 8'h0A;
    localparam ADDRESS_STATUS = 8'h0B;
    localparam ADDRESS_MEMORY_ADDRESS = 8'h0C;
    localparam ADDRESS_WINDOWS = 8'h0D;
    localparam ADDRESS_ALARM_MASK = 8'h0F;
    localparam ADDRESS_MEMORY_DATA = 8'h10;
    localparam ADDRESS_GAIN = 8'h20;
    localparam ADDRESS_OFFSET = 8'h24;
    localparam ADDRESS_SKEW = 8'h28;

    reg [15:0] config_write;
    reg [11:0] coefficient_write;
    reg [15:0] write_data;

    reg control_adapt_enable;
    reg [2:0] window_k_field;
    reg [3:0] window_settle_field;
    reg [12:0] step_gain_field;
    reg [12:0] step_offset_field;
    reg [12:0] step_skew_field;
    reg [15:0] threshold_low;
    reg [15:0] threshold_high;
    reg [8:0] centre_field;
    reg [9:0] loop_delay_field;
    reg [3:0] alarm_sample;
    reg [3:0] alarm_sticky;
    reg [3:0] alarm_mask;
    reg [8:0] memory_address_field;
    reg [15:0] windows_count;
    reg [63:0] memory_data_word;

    reg override_blocked;
    reg restart_change;

    // write strobes, decoded one edge ahead of the commit
    wire packet_coefficient = (packet_address[7:4] == 4'h2) & (packet_address[3:0] <= 4'hB);

    always @(posedge clk) begin
        if (reset) begin
            config_write <= 16'h0000;
            coefficient_write <= 12'h000;
            coefficient_written <= 1'b0;
        end else begin
            config_write <= {16{write_request & (packet_address[7:4] == 4'h0)}} & (16'h0001 << packet_address[3:0]);
            coefficient_write <= {12{write_request & packet_coefficient}} & (12'h001 << packet_address[3:0]);
            coefficient_written <= write_request & packet_coefficient;
        end
    end

    always @(posedge clk) begin
        if (write_request)
            write_data <= packet_data;
    end

    assign adapt_enable_written = config_write[ADDRESS_CONTROL[3:0]];
    assign memory_read = config_write[ADDRESS_MEMORY_ADDRESS[3:0]];

    // memory request, one edge ahead of the readable copy
    always @(posedge clk) begin
        if (reset) begin
            memory_address <= 8'h00;
            memory_map <= 1'b0;
        end else if (write_request & (packet_address == ADDRESS_MEMORY_ADDRESS)) begin
            memory_address <= packet_data[7:0];
            memory_map <= packet_data[8];
        end
    end

    // configuration
    always @(posedge clk) begin
        if (reset) begin
            control_adapt_enable <= 1'b0;
            window_k_field <= 3'd0;
            window_settle_field <= 4'd1;
            step_gain_field <= 13'h1404;
            step_offset_field <= 13'h1404;
            step_skew_field <= 13'h1404;
            threshold_low <= 16'h0000;
            threshold_high <= 16'h0010;
            centre_field <= 9'h100;
            loop_delay_field <= 10'h040;
            memory_address_field <= 9'h000;
        end else begin
            if (config_write[ADDRESS_CONTROL[3:0]])
                control_adapt_enable <= write_data[0];
            if (config_write[ADDRESS_WINDOW[3:0]]) begin
                window_k_field <= write_data[2:0];
                window_settle_field <= write_data[7:4];
            end
            if (config_write[ADDRESS_STEP_GAIN[3:0]])
                step_gain_field <= write_data[12:0];
            if (config_write[ADDRESS_STEP_OFFSET[3:0]])
                step_offset_field <= write_data[12:0];
            if (config_write[ADDRESS_STEP_SKEW[3:0]])
                step_skew_field <= write_data[12:0];
            if (config_write[ADDRESS_THRESHOLD_LOW[3:0]])
                threshold_low <= write_data;
            if (config_write[ADDRESS_THRESHOLD_HIGH[3:0]])
                threshold_high <= write_data;
            if (config_write[ADDRESS_OBS_CENTRE[3:0]])
                centre_field <= write_data[8:0];
            if (config_write[ADDRESS_LOOP_DELAY[3:0]])
                loop_delay_field <= write_data[9:0];
            if (config_write[ADDRESS_MEMORY_ADDRESS[3:0]])
                memory_address_field <= write_data[8:0];
        end
    end

    assign adapt_enable = control_adapt_enable;
    assign window_k = (window_k_field > 3'd4) ? 3'd4 : window_k_field;
    assign window_settle = (window_settle_field == 4'd0) ? 4'd1 : window_settle_field;
    assign step_gain = step_gain_field;
    assign step_offset = step_offset_field;
    assign step_skew = step_skew_field;
    assign threshold = {threshold_high, threshold_low};
    assign centre = centre_field;
    assign loop_delay = loop_delay_field;

    // sticky alarms, a set wins over a clearing write
    always @(posedge clk) begin
        alarm_sample <= dac_alarm;
    end

    always @(posedge clk) begin
        if (reset)
            alarm_sticky <= 4'h0;
        else if (config_write[ADDRESS_ALARM[3:0]])
            alarm_sticky <= alarm_sample | (alarm_sticky & ~write_data[3:0]);
        else
            alarm_sticky <= alarm_sample | alarm_sticky;
    end

    // only unmasked alarms pause the engine
    always @(posedge clk) begin
        if (reset)
            alarm_mask <= 4'h0;
        else if (config_write[ADDRESS_ALARM_MASK[3:0]])
            alarm_mask <= write_data[3:0];
    end

    assign alarm_any = |(alarm_sticky & ~alarm_mask);

    // window counter and memory data
    always @(posedge clk) begin
        if (reset)
            windows_count <= 16'h0000;
        else if (window_done)
            windows_count <= windows_count + 16'h0001;
    end

    always @(posedge clk) begin
        if (reset)
            memory_data_word <= 64'h0;
        else if (memory_data_valid)
            memory_data_word <= memory_data;
    end

    // coefficients
    wire override_apply = override_active & ~override_blocked & ~coefficient_written;

    reg [47:0] base_gain_field;
    reg [63:0] base_offset_field;
    reg [39:0] base_skew_field;
    wire [47:0] gain_next;
    wire [63:0] offset_next;
    wire [39:0] skew_next;
    wire [47:0] applied_gain_next;
    wire [63:0] applied_offset_next;
    wire [39:0] applied_skew_next;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            localparam [3:0] INDEX_GAIN = p;
            localparam [3:0] INDEX_OFFSET = p + 4;
            localparam [3:0] INDEX_SKEW = p + 8;

            wire packet_gain = coefficient_write[p];
            wire packet_offset = coefficient_write[p + 4];
            wire packet_skew = coefficient_write[p + 8];
            wire engine_gain = engine_write & (engine_index == INDEX_GAIN);
            wire engine_offset = engine_write & (engine_index == INDEX_OFFSET);
            wire engine_skew = engine_write & (engine_index == INDEX_SKEW);
            wire override_gain = override_apply & (override_index == INDEX_GAIN);
            wire override_offset = override_apply & (override_index == INDEX_OFFSET);
            wire override_skew = override_apply & (override_index == INDEX_SKEW);

            // a packet write wins over the engine on one coefficient
            assign gain_next[12*p +: 12] = packet_gain ? write_data[11:0] : engine_gain ? engine_value[11:0] : base_gain_field[12*p +: 12];
            assign offset_next[16*p +: 16] = packet_offset ? write_data : engine_offset ? engine_value : base_offset_field[16*p +: 16];
            assign skew_next[10*p +: 10] = packet_skew ? write_data[9:0] : engine_skew ? engine_value[9:0] : base_skew_field[10*p +: 10];

            assign applied_gain_next[12*p +: 12] = override_gain ? override_value[11:0] : gain_next[12*p +: 12];
            assign applied_offset_next[16*p +: 16] = override_offset ? override_value : offset_next[16*p +: 16];
            assign applied_skew_next[10*p +: 10] = override_skew ? override_value[9:0] : skew_next[10*p +: 10];
        end
    endgenerate

    wire applied_change = (applied_gain_next != gain) | (applied_offset_next != offset) | (applied_skew_next != skew);

    always @(posedge clk) begin
        if (reset) begin
            base_gain_field <= {4{12'h400}};
            base_offset_field <= 64'h0;
            base_skew_field <= 40'h0;
            gain <= {4{12'h400}};
            offset <= 64'h0;
            skew <= 40'h0;
            restart_change <= 1'b0;
        end else begin
            base_gain_field <= gain_next;
            base_offset_field <= offset_next;
            base_skew_field <= skew_next;
            gain <= applied_gain_next;
            offset <= applied_offset_next;
            skew <= applied_skew_next;
            restart_change <= applied_change;
        end
    end

    // packet write of the coefficient that the engine updates in the same cycle
    assign engine_overwritten = engine_write & |(coefficient_write & (12'h001 << engine_index));

    // A packet write to any coefficient removes the perturbation at its own edge and keeps it removed until the engine
    // drops override_active, so the written value reaches the lanes at the write edge and not a cycle later.
    always @(posedge clk) begin
        if (reset)
            override_blocked <= 1'b0;
        else if (coefficient_written & override_active)
            override_blocked <= 1'b1;
        else if (~override_active)
            override_blocked <= 1'b0;
    end

    assign base_gain = base_gain_field;
    assign base_offset = base_offset_field;
    assign base_skew = base_skew_field;
    assign restart = restart_change | restart_request;

    // read mux
    wire [15:0] status_word = {status_rounds, status_index, status_paused, status_pair_active, status_map_copy, status_map_valid};

    always @(*) begin
        read_data = 16'h0000;
        case (packet_address)
            ADDRESS_IDENT: read_data = {8'h54, 4'h1, 1'b0, instance_id};
            ADDRESS_CONTROL: read_data = {15'h0000, control_adapt_enable};
            ADDRESS_WINDOW: read_data = {8'h00, window_settle_field, 1'b0, window_k_field};
            ADDRESS_STEP_GAIN: read_data = {3'b000, step_gain_field};
            ADDRESS_STEP_OFFSET: read_data = {3'b000, step_offset_field};
            ADDRESS_STEP_SKEW: read_data = {3'b000, step_skew_field};
            ADDRESS_THRESHOLD_LOW: read_data = threshold_low;
            ADDRESS_THRESHOLD_HIGH: read_data = threshold_high;
            ADDRESS_OBS_CENTRE: read_data = {7'h00, centre_field};
            ADDRESS_LOOP_DELAY: read_data = {6'h00, loop_delay_field};
            ADDRESS_ALARM: read_data = {12'h000, alarm_sticky};
            ADDRESS_STATUS: read_data = status_word;
            ADDRESS_MEMORY_ADDRESS: read_data = {7'h00, memory_address_field};
            ADDRESS_WINDOWS: read_data = windows_count;
            ADDRESS_ALARM_MASK: read_data = {12'h000, alarm_mask};
            ADDRESS_MEMORY_DATA: read_data = memory_data_word[15:0];
            ADDRESS_MEMORY_DATA + 8'd1: read_data = memory_data_word[31:16];
            ADDRESS_MEMORY_DATA + 8'd2: read_data = memory_data_word[47:32];
            ADDRESS_MEMORY_DATA + 8'd3: read_data = memory_data_word[63:48];
            ADDRESS_GAIN: read_data = {4'h0, base_gain_field[11:0]};
            ADDRESS_GAIN + 8'd1: read_data = {4'h0, base_gain_field[23:12]};
            ADDRESS_GAIN + 8'd2: read_data = {4'h0, base_gain_field[35:24]};
            ADDRESS_GAIN + 8'd3: read_data = {4'h0, base_gain_field[47:36]};
            ADDRESS_OFFSET: read_data = base_offset_field[15:0];
            ADDRESS_OFFSET + 8'd1: read_data = base_offset_field[31:16];
            ADDRESS_OFFSET + 8'd2: read_data = base_offset_field[47:32];
            ADDRESS_OFFSET + 8'd3: read_data = base_offset_field[63:48];
            ADDRESS_SKEW: read_data = {{6{base_skew_field[9]}}, base_skew_field[9:0]};
            ADDRESS_SKEW + 8'd1: read_data = {{6{base_skew_field[19]}}, base_skew_field[19:10]};
            ADDRESS_SKEW + 8'd2: read_data = {{6{base_skew_field[29]}}, base_skew_field[29:20]};
            ADDRESS_SKEW + 8'd3: read_data = {{6{base_skew_field[39]}}, base_skew_field[39:30]};
            default: read_data = 16'h0000;
        endcase
    end

endmodule
