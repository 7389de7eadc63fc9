module tic_update (
    input clk,
    input reset,

    input adapt_enable,
    input adapt_enable_written,
    input [2:0] window_k,
    input [3:0] window_settle,
    input [12:0] step_gain,
    input [12:0] step_offset,
    input [12:0] step_skew,
    input [31:0] threshold,
    input [8:0] centre,
    input alarm_any,
    input [47:0] base_gain,
    input [63:0] base_offset,
    input [39:0] base_skew,
    input coefficient_written,
    input engine_overwritten,

    input restart,
    input window_current,
    output reg [2:0] power_k,
    output reg [3:0] power_settle,

    output reg engine_read,
    output reg [6:0] engine_address,
    input reader_grant,
    input [63:0] bank_data,
    // verilator lint_off UNUSEDSIGNAL
    input [7:0] map_data,
    // verilator lint_on UNUSEDSIGNAL

    output reg classify_start,
    input classify_done,
    output reg [31:0] classify_threshold,
    output reg [8:0] classify_centre,

    output reg override_active,
    output [3:0] override_index,
    output [15:0] override_value,
    output reg engine_write,
    output reg [3:0] engine_index,
    output [15:0] engine_value,
    output reg restart_request,

    output reg status_pair_active,
    output reg status_paused,
    output [3:0] status_index,
    output reg [7:0] status_rounds
);

    localparam STATE_IDLE = 4'd0;
    localparam STATE_PAUSED = 4'd1;
    localparam STATE_START = 4'd2;
    localparam STATE_APPLY = 4'd3;
    localparam STATE_WAIT_RESTART = 4'd4;
    localparam STATE_WAIT_WINDOW = 4'd5;
    localparam STATE_CLASSIFY = 4'd6;
    localparam STATE_SUM = 4'd7;
    localparam STATE_SHIFT = 4'd8;
    localparam STATE_ROUND = 4'd9;
    localparam STATE_UPDATE = 4'd10;
    localparam STATE_WRITE = 4'd11;
    localparam STATE_READ_BACK = 4'd12;
    localparam STATE_CHECK = 4'd13;
    localparam STATE_MEAN_PREPARE = 4'd14;
    localparam STATE_MEAN = 4'd15;

    reg [3:0] state;
    reg classifying;
    reg minus;
    reg [3:0] index;

    // working copies
    reg [2:0] k_copy;
    reg [3:0] settle_copy;
    reg [7:0] delta_copy;
    reg [4:0] shift_copy;
    reg [16:0] base_value;
    reg [15:0] value;

    assign override_index = index;
    assign override_value = value;
    assign engine_value = value;
    assign status_index = index;

    // coefficient under test
    wire type_offset = (index[3:2] == 2'b01);
    wire type_skew = index[3];
    reg [11:0] gain_selected;
    reg [15:0] offset_selected;
    reg [9:0] skew_selected;
    reg [12:0] step_selected;
    reg [16:0] base_selected;

    always @(*) begin
        case (index[1:0])
            2'd0: gain_selected = base_gain[11:0];
            2'd1: gain_selected = base_gain[23:12];
            2'd2: gain_selected = base_gain[35:24];
            default: gain_selected = base_gain[47:36];
        endcase
        case (index[1:0])
            2'd0: offset_selected = base_offset[15:0];
            2'd1: offset_selected = base_offset[31:16];
            2'd2: offset_selected = base_offset[47:32];
            default: offset_selected = base_offset[63:48];
        endcase
        case (index[1:0])
            2'd0: skew_selected = base_skew[9:0];
            2'd1: skew_selected = base_skew[19:10];
            2'd2: skew_selected = base_skew[29:20];
            default: skew_selected = base_skew[39:30];
        endcase
    end

    always @(*) begin
        if (type_skew) begin
            step_selected = step_skew;
            base_selected = {{7{skew_selected[9]}}, skew_selected};
        end else if (type_offset) begin
            step_selected = step_offset;
            base_selected = {offset_selected[15], offset_selected};
        end else begin
            step_selected = step_gain;
            base_selected = {5'd0, gain_selected};
        end
    end

    // energy of the image or spur bins, two bins a cycle
    reg [1:0] issued;
    reg pair_valid;
    reg [32:0] pair_sum;
    reg [40:0] accumulator;
    reg [6:0] accumulate_count;

    wire issue = engine_read & reader_grant;
    wire select_low = type_offset ? map_data[2] : map_data[1];
    wire select_high = type_offset ? map_data[6] : map_data[5];
    wire [32:0] power_low = select_low ? {1'b0, bank_data[31:0]} : 33'd0;
    wire [32:0] power_high = select_high ? {1'b0, bank_data[63:32]} : 33'd0;
    wire [40:0] pair_extended = {8'd0, pair_sum};

    always @(posedge clk) begin
        if (reset) begin
            issued <= 2'b00;
            pair_valid <= 1'b0;
        end else begin
            issued <= {issued[0], issue};
            pair_valid <= issued[1];
        end
    end

    always @(posedge clk) begin
        pair_sum <= power_low + power_high;
    end

    // Step rounded toward zero: the arithmetic shift rounds down, so a negative difference with any bit shifted out is
    // raised by one. A shifted value beyond 18 bits is limited first, which the later range limit makes exact.
    wire signed [40:0] difference = accumulator;
    wire [40:0] shifted = difference >>> shift_copy;
    reg [30:0] lost_mask;
    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
            lost_mask[bit_index] = shift_copy > bit_index[4:0];
    end

    wire inexact = (accumulator[30:0] & lost_mask) != 31'd0;
    wire shifted_high = ~shifted[40] & (shifted[39:17] != 23'd0);
    wire shifted_low = shifted[40] & (shifted[39:17] != {23{1'b1}});
    reg [17:0] truncated;
    reg raise;
    reg [17:0] step;

    always @(posedge clk) begin
        if (shifted_high)
            truncated <= 18'h1FFFF;
        else if (shifted_low)
            truncated <= 18'h20000;
        else
            truncated <= shifted[17:0];
        raise <= accumulator[40] & inexact & ~shifted_low;
        step <= truncated + {17'd0, raise};
    end

    // one adder for the perturbed, updated and mean-corrected values
    reg mean_valid;
    reg [3:0] mean_index;
    reg [17:0] correction_selected;
    reg [18:0] operand;
    reg subtract;

    wire mean_offset = (mean_index[3:2] == 2'b01);
    wire mean_skew = mean_index[3];
    wire limit_offset = (state == STATE_MEAN) ? mean_offset : type_offset;
    wire limit_skew = (state == STATE_MEAN) ? mean_skew : type_skew;

    // sums of the applied changes of each type, which take in the residues before the mean correction
    reg [19:0] round_sum_gain;
    reg [19:0] round_sum_offset;
    reg [19:0] round_sum_skew;

    always @(*) begin
        if (mean_skew)
            correction_selected = round_sum_skew[19:2];
        else if (mean_offset)
            correction_selected = round_sum_offset[19:2];
        else
            correction_selected = round_sum_gain[19:2];

        if (state == STATE_APPLY) begin
            operand = {11'd0, delta_copy};
            subtract = minus;
        end else if (state == STATE_UPDATE) begin
            operand = {step[17], step};
            subtract = 1'b1;
        end else begin
            operand = {correction_selected[17], correction_selected};
            subtract = 1'b1;
        end
    end

    wire [18:0] candidate = {{2{base_value[16]}}, base_value} + (subtract ? ~operand : operand) + {18'd0, subtract};
    wire candidate_over = limit_skew ? (candidate[18:9] != {10{candidate[18]}})
        : limit_offset ? (candidate[18:15] != {4{candidate[18]}}) : (candidate[18:12] != 7'd0);
    reg [15:0] limited;

    always @(*) begin
        if (~candidate_over)
            limited = candidate[15:0];
        else if (limit_skew)
            limited = candidate[18] ? 16'hFE00 : 16'h01FF;
        else if (limit_offset)
            limited = candidate[18] ? 16'h8000 : 16'h7FFF;
        else
            limited = candidate[18] ? 16'h0000 : 16'h0FFF;
    end

    // residues carried between rounds
    reg [1:0] residue_gain;
    reg [1:0] residue_offset;
    reg [1:0] residue_skew;
    reg [17:0] change;
    reg [19:0] round_sum_selected;

    always @(*) begin
        if (type_skew)
            round_sum_selected = round_sum_skew;
        else if (type_offset)
            round_sum_selected = round_sum_offset;
        else
            round_sum_selected = round_sum_gain;
    end

    wire [19:0] round_sum_next = round_sum_selected + {{2{change[17]}}, change};
    wire [19:0] total_gain = round_sum_gain + {18'd0, residue_gain};
    wire [19:0] total_offset = round_sum_offset + {18'd0, residue_offset};
    wire [19:0] total_skew = round_sum_skew + {18'd0, residue_skew};
    reg overwritten;
    wire kept = ~overwritten;

    // abandonment
    wire abandonable = (state == STATE_START) | (state == STATE_APPLY) | (state == STATE_WAIT_RESTART)
        | (state == STATE_WAIT_WINDOW) | (state == STATE_SUM) | (state == STATE_SHIFT) | (state == STATE_ROUND)
        | (state == STATE_UPDATE);
    wire abandon = abandonable & (~adapt_enable | alarm_any | coefficient_written);

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            classifying <= 1'b0;
            minus <= 1'b0;
            index <= 4'd0;
            engine_read <= 1'b0;
            engine_address <= 7'd0;
            classify_start <= 1'b0;
            override_active <= 1'b0;
            engine_write <= 1'b0;
            engine_index <= 4'd0;
            restart_request <= 1'b0;
            status_rounds <= 8'd0;
            accumulate_count <= 7'd0;
            mean_valid <= 1'b0;
            round_sum_gain <= 20'd0;
            round_sum_offset <= 20'd0;
            round_sum_skew <= 20'd0;
        end else begin
            classify_start <= 1'b0;
            engine_write <= 1'b0;
            restart_request <= 1'b0;

            if (issue) begin
                engine_address <= engine_address + 7'd1;
                engine_read <= (engine_address != 7'd127);
            end

            if (abandon) begin
                override_active <= 1'b0;
                engine_read <= 1'b0;
                minus <= 1'b0;
                if (~adapt_enable)
                    state <= STATE_IDLE;
                else if (alarm_any)
                    state <= STATE_PAUSED;
                else
                    state <= STATE_START;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (adapt_enable) begin
                            classifying <= 1'b1;
                            minus <= 1'b0;
                            index <= 4'd0;
                            round_sum_gain <= 20'd0;
                            round_sum_offset <= 20'd0;
                            round_sum_skew <= 20'd0;
                            state <= alarm_any ? STATE_PAUSED : STATE_START;
                        end
                    end

                    STATE_PAUSED: begin
                        if (~adapt_enable)
                            state <= STATE_IDLE;
                        else if (~alarm_any)
                            state <= STATE_START;
                    end

                    STATE_START: begin
                        state <= STATE_APPLY;
                    end

                    STATE_APPLY: begin
                        override_active <= ~classifying;
                        restart_request <= 1'b1;
                        state <= STATE_WAIT_RESTART;
                    end

                    STATE_WAIT_RESTART: begin
                        if (restart)
                            state <= STATE_WAIT_WINDOW;
                    end

                    STATE_WAIT_WINDOW: begin
                        if (window_current & classifying) begin
                            classify_start <= 1'b1;
                            state <= STATE_CLASSIFY;
                        end else if (window_current) begin
                            engine_read <= 1'b1;
                            engine_address <= 7'd0;
                            accumulate_count <= 7'd0;
                            state <= STATE_SUM;
                        end
                    end

                    STATE_CLASSIFY: begin
                        if (classify_done) begin
                            classifying <= 1'b0;
                            index <= 4'd0;
                            if (~adapt_enable)
                                state <= STATE_IDLE;
                            else if (alarm_any)
                                state <= STATE_PAUSED;
                            else
                                state <= STATE_START;
                        end
                    end

                    STATE_SUM: begin
                        if (pair_valid) begin
                            accumulate_count <= accumulate_count + 7'd1;
                            if (accumulate_count == 7'd127) begin
                                minus <= 1'b1;
                                state <= minus ? STATE_SHIFT : STATE_APPLY;
                            end
                        end
                    end

                    STATE_SHIFT: begin
                        state <= STATE_ROUND;
                    end

                    STATE_ROUND: begin
                        state <= STATE_UPDATE;
                    end

                    STATE_UPDATE: begin
                        engine_write <= 1'b1;
                        engine_index <= index;
                        state <= STATE_WRITE;
                    end

                    STATE_WRITE: begin
                        override_active <= 1'b0;
                        state <= STATE_READ_BACK;
                    end

                    // a packet write to this coefficient at the update edge wins, and the pair is repeated
                    STATE_READ_BACK: begin
                        state <= STATE_CHECK;
                    end

                    STATE_CHECK: begin
                        minus <= 1'b0;
                        if (kept && type_skew)
                            round_sum_skew <= round_sum_next;
                        if (kept && type_offset)
                            round_sum_offset <= round_sum_next;
                        if (kept && ~type_skew && ~type_offset)
                            round_sum_gain <= round_sum_next;

                        if (kept && index == 4'd11) begin
                            state <= STATE_MEAN_PREPARE;
                        end else begin
                            if (kept)
                                index <= index + 4'd1;
                            if (~adapt_enable)
                                state <= STATE_IDLE;
                            else if (alarm_any)
                                state <= STATE_PAUSED;
                            else
                                state <= STATE_START;
                        end
                    end

                    STATE_MEAN_PREPARE: begin
                        round_sum_gain <= total_gain;
                        round_sum_offset <= total_offset;
                        round_sum_skew <= total_skew;
                        index <= 4'd0;
                        mean_valid <= 1'b0;
                        state <= STATE_MEAN;
                    end

                    // STATE_MEAN, the last code. The mean correction reads a coefficient in one cycle and computes its
                    // value in the next, so a packet write that commits in either cycle makes the value stale. Both
                    // are dropped and the sequence resumes from the older one.
                    default: begin
                        if (coefficient_written) begin
                            mean_valid <= 1'b0;
                            if (mean_valid)
                                index <= mean_index;
                        end else if (mean_valid && mean_index == 4'd11) begin
                            engine_write <= 1'b1;
                            engine_index <= mean_index;
                            mean_valid <= 1'b0;
                            status_rounds <= status_rounds + 8'd1;
                            classifying <= 1'b1;
                            index <= 4'd0;
                            round_sum_gain <= 20'd0;
                            round_sum_offset <= 20'd0;
                            round_sum_skew <= 20'd0;
                            if (~adapt_enable)
                                state <= STATE_IDLE;
                            else if (alarm_any)
                                state <= STATE_PAUSED;
                            else
                                state <= STATE_START;
                        end else begin
                            engine_write <= mean_valid;
                            if (mean_valid)
                                engine_index <= mean_index;
                            mean_valid <= 1'b1;
                            mean_index <= index;
                            index <= index + 4'd1;
                        end
                    end
                endcase
            end
        end
    end

    // working copies and values
    always @(posedge clk) begin
        if (state == STATE_START || state == STATE_MEAN)
            base_value <= base_selected;

        if (state == STATE_WRITE)
            overwritten <= engine_overwritten;

        if (state == STATE_START) begin
            k_copy <= window_k;
            settle_copy <= window_settle;
            delta_copy <= step_selected[7:0];
            shift_copy <= step_selected[12:8];
        end

        if (state == STATE_START && classifying) begin
            classify_threshold <= threshold;
            classify_centre <= centre;
        end

        if (state == STATE_APPLY || state == STATE_UPDATE || state == STATE_MEAN)
            value <= limited;

        if (state == STATE_WAIT_WINDOW && !minus)
            accumulator <= 41'd0;
        else if (state == STATE_SUM && pair_valid && minus)
            accumulator <= accumulator - pair_extended;
        else if (state == STATE_SUM && pair_valid)
            accumulator <= accumulator + pair_extended;

        if (state == STATE_WRITE)
            change <= {value[15], value[15], value} - {base_value[16], base_value};
    end

    // residues, cleared whenever ADAPT_ENABLE is written
    always @(posedge clk) begin
        if (reset | adapt_enable_written) begin
            residue_gain <= 2'd0;
            residue_offset <= 2'd0;
            residue_skew <= 2'd0;
        end else if (state == STATE_MEAN_PREPARE) begin
            residue_gain <= total_gain[1:0];
            residue_offset <= total_offset[1:0];
            residue_skew <= total_skew[1:0];
        end
    end

    // window settings for the power stage and status, with the register values passed through while the copies load
    wire adapting = (state != STATE_IDLE) & (state != STATE_PAUSED) & (state != STATE_START);
    wire pair_state = abandonable | (state == STATE_WRITE);

    always @(posedge clk) begin
        if (reset) begin
            power_k <= 3'd0;
            power_settle <= 4'd1;
            status_pair_active <= 1'b0;
            status_paused <= 1'b0;
        end else begin
            power_k <= adapting ? k_copy : window_k;
            power_settle <= adapting ? settle_copy : window_settle;
            status_pair_active <= pair_state & ~classifying & ~(adapt_enable & alarm_any);
            status_paused <= adapt_enable & alarm_any;
        end
    end

endmodule
