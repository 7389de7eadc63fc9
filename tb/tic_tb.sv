`timescale 1ns/1ps

module tic_tb;

    localparam int TAPS = 9;
    localparam int HALF = (TAPS - 1) / 2;
    localparam int RING = 64;

    localparam logic [7:0] IDENT = 8'h00;
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] WINDOW = 8'h02;
    localparam logic [7:0] STEP_GAIN = 8'h03;
    localparam logic [7:0] STEP_OFFSET = 8'h04;
    localparam logic [7:0] STEP_SKEW = 8'h05;
    localparam logic [7:0] THRESHOLD_LOW = 8'h06;
    localparam logic [7:0] THRESHOLD_HIGH = 8'h07;
    localparam logic [7:0] OBS_CENTRE = 8'h08;
    localparam logic [7:0] LOOP_DELAY = 8'h09;
    localparam logic [7:0] ALARM = 8'h0A;
    localparam logic [7:0] STATUS = 8'h0B;
    localparam logic [7:0] MEMORY_ADDRESS = 8'h0C;
    localparam logic [7:0] WINDOWS = 8'h0D;
    localparam logic [7:0] MEMORY_DATA = 8'h10;
    localparam logic [7:0] GAIN = 8'h20;
    localparam logic [7:0] OFFSET = 8'h24;
    localparam logic [7:0] SKEW = 8'h28;

    localparam int TX_IDLE = 0;
    localparam int TX_RANDOM = 1;
    localparam int TX_FILE = 2;
    localparam int TX_LOOP = 3;
    localparam int TX_PATTERN = 4;

    // one cycle repeated: every lane moves with each coefficient of its phase, skew included
    localparam logic [63:0] EDGE_PATTERN = {16'hE890, 16'hD120, 16'h1770, 16'h2EE0};

    // run selection
    real period_ns = 1.0;
    string test_name = "workload";
    string case_name = "";
    int seed = 1;
    int max_edges = 200000;
    int min_checks = 100;

    // dut
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [2:0] instance_id = 3'd3;
    logic [63:0] up_data = 64'h0;
    logic up_valid = 1'b0;
    wire [63:0] dac_data;
    wire dac_valid;
    logic [3:0] dac_alarm = 4'h0;
    logic [27:0] west_obs_data = 28'h0;
    logic west_obs_valid = 1'b0;
    logic [2:0] west_obs_chain = 3'd0;
    logic [15:0] west_pkt_data = 16'h0;
    logic west_pkt_start = 1'b0;
    logic west_pkt_end = 1'b0;
    logic west_pkt_valid = 1'b0;
    logic west_frame = 1'b0;
    wire [27:0] east_obs_data;
    wire east_obs_valid;
    wire [2:0] east_obs_chain;
    wire [15:0] east_pkt_data;
    wire east_pkt_start;
    wire east_pkt_end;
    wire east_pkt_valid;
    wire east_frame;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    tic dut (
        .clk(clk),
        .rst_n(rst_n),
        .instance_id(instance_id),
        .up_data(up_data),
        .up_valid(up_valid),
        .dac_data(dac_data),
        .dac_valid(dac_valid),
        .dac_alarm(dac_alarm),
        .west_obs_data(west_obs_data),
        .west_obs_valid(west_obs_valid),
        .west_obs_chain(west_obs_chain),
        .west_pkt_data(west_pkt_data),
        .west_pkt_start(west_pkt_start),
        .west_pkt_end(west_pkt_end),
        .west_pkt_valid(west_pkt_valid),
        .west_frame(west_frame),
        .east_obs_data(east_obs_data),
        .east_obs_valid(east_obs_valid),
        .east_obs_chain(east_obs_chain),
        .east_pkt_data(east_pkt_data),
        .east_pkt_start(east_pkt_start),
        .east_pkt_end(east_pkt_end),
        .east_pkt_valid(east_pkt_valid),
        .east_frame(east_frame),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // next instance on the bus
    int next_writes;
    logic [7:0] next_address;
    logic [15:0] next_data;

    tic_tb_chain #(
        .ID(3'd5)
    ) u_next (
        .clk(clk),
        .enable(edge_count >= 3),
        .pkt_data(east_pkt_data),
        .pkt_start(east_pkt_start),
        .pkt_end(east_pkt_end),
        .pkt_valid(east_pkt_valid),
        .writes(next_writes),
        .last_address(next_address),
        .last_data(next_data)
    );

    // bookkeeping
    int edge_count = 0;
    int reset_first = 1;
    int reset_release = 9;
    int checks = 0;
    int failures = 0;

    function automatic void fail(string message);
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL %s: cycle %0d: %s", test_name, edge_count, message);
        if (failures == 20) begin
            $display("BENCH FAIL %s: too many failures, stopping", test_name);
            $finish;
        end
    endfunction

    function automatic void expect_value(string what, logic [63:0] got, logic [63:0] want);
        checks++;
        if (got !== want)
            fail($sformatf("%s: got %h, expected %h", what, got, want));
    endfunction

    function automatic bit output_forced(int c);
        return c >= reset_first + 2 && c <= reset_release + 3;
    endfunction

    // inputs sampled at these edges are not accepted
    function automatic bit port_ignored(int e);
        return e >= reset_first + 1 && e <= reset_release + 2;
    endfunction

    function automatic bit sample_ignored(int e);
        return e >= reset_first && e <= reset_release + 2;
    endfunction

    // A pulse shorter than four edges is outside the reset rules except for the forced outputs, so the outputs that
    // come from samples taken before R+3 are left unchecked after it.
    function automatic bit short_pulse_shadow(int c);
        return reset_release - reset_first < 4 && c >= reset_release + 4 && c <= reset_release + 10;
    endfunction

    task automatic wait_edge(int e);
        while (edge_count < e)
            @(negedge clk);
    endtask

    // clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // reset plan
    task automatic plan_reset(int first, int edges);
        if (first < edge_count + 2)
            fail("reset planned too late");
        reset_first = first;
        reset_release = first + edges;
    endtask

    always @(negedge clk) begin
        int c;
        c = edge_count + 1;
        rst_n = !(c >= reset_first && c < reset_release);
    end

    // packet plan
    typedef struct packed {
        logic valid;
        logic start;
        logic stop;
        logic [15:0] data;
    } word_t;

    word_t packet_plan [int];

    function automatic logic [15:0] header(logic [2:0] id, logic read, logic [7:0] address);
        return {id, read, 1'b0, 3'b000, address};
    endfunction

    function automatic void plan_word(int c, logic start, logic stop, logic [15:0] data);
        if (c < edge_count + 2)
            fail($sformatf("packet word for cycle %0d planned too late", c));
        else if (packet_plan.exists(c))
            fail($sformatf("packet words overlap in cycle %0d", c));
        else
            packet_plan[c] = {1'b1, start, stop, data};
    endfunction

    always @(negedge clk) begin
        int c;
        c = edge_count + 1;
        if (packet_plan.exists(c)) begin
            {west_pkt_valid, west_pkt_start, west_pkt_end, west_pkt_data} = packet_plan[c];
            packet_plan.delete(c);
        end else begin
            west_pkt_valid = 1'b0;
            west_pkt_start = 1'b0;
            west_pkt_end = 1'b0;
            west_pkt_data = 16'($urandom);
        end
    end

    // alarm plan
    logic [3:0] alarm_plan [int];

    always @(negedge clk) begin
        int c;
        c = edge_count + 1;
        if (alarm_plan.exists(c)) begin
            dac_alarm = alarm_plan[c];
            alarm_plan.delete(c);
        end else begin
            dac_alarm = 4'h0;
        end
    end

    // transmit stimulus
    int tx_mode = TX_IDLE;
    int tx_force_valid = -1;
    int tx_file_base = 0;
    int tx_file_lines = 0;
    logic [64:0] tx_in [0:8191];
    logic [64:0] tx_out [0:8191];
    logic [47:0] tx_coef [0:1023];
    logic [63:0] tx_frame [0:256];
    logic [63:0] tx_frame_out [0:256];
    int loop_first = 0;
    bit loop_known = 0;

    function automatic logic [15:0] random_sample();
        case ($urandom % 10)
            0: return 16'h8000;
            1: return 16'h7FFF;
            2: return 16'(($urandom % 64) - 32);
            default: return 16'($urandom);
        endcase
    endfunction

    function automatic int frame_index(int c);
        return (((c - loop_first) % 256) + 256) % 256;
    endfunction

    always @(negedge clk) begin
        int c;
        c = edge_count + 1;
        up_valid = 1'b0;
        up_data = {$urandom, $urandom};
        case (tx_mode)
            TX_RANDOM: begin
                up_valid = ($urandom % 100) < 85;
                up_data = {random_sample(), random_sample(), random_sample(), random_sample()};
            end
            TX_FILE: begin
                if (c >= tx_file_base && c < tx_file_base + tx_file_lines)
                    {up_valid, up_data} = tx_in[c - tx_file_base + 1];
            end
            TX_LOOP: begin
                if (loop_known) begin
                    up_valid = 1'b1;
                    up_data = tx_frame[frame_index(c) + 1];
                end
            end
            TX_PATTERN: begin
                up_valid = 1'b1;
                up_data = EDGE_PATTERN;
            end
            default: ;
        endcase
        if (c == tx_force_valid)
            up_valid = 1'b1;
    end

    // packet port reference
    bit packet_open = 0;
    int packet_index = 0;
    bit packet_mine = 0;
    bit packet_read = 0;
    logic [7:0] packet_address = 8'h00;
    bit pkt_expect_valid = 0;
    bit pkt_expect_start = 0;
    bit pkt_expect_end = 0;
    bit pkt_expect_read = 0;
    logic [15:0] pkt_expect_data = 16'h0;
    logic [15:0] read_capture [int];

    // coefficients that the lanes apply, as far as packets set them
    logic [47:0] model_gain = {4{12'h400}};
    logic [63:0] model_offset = 64'h0;
    logic [39:0] model_skew = 40'h0;

    function automatic void commit_write(logic [7:0] address, logic [15:0] data);
        if (address >= GAIN && address < GAIN + 4)
            model_gain[12 * (address - GAIN) +: 12] = data[11:0];
        else if (address >= OFFSET && address < OFFSET + 4)
            model_offset[16 * (address - OFFSET) +: 16] = data;
        else if (address >= SKEW && address < SKEW + 4)
            model_skew[10 * (address - SKEW) +: 10] = data[9:0];
    endfunction

    // observation forwarding reference
    bit obs_forwarding = 0;
    bit obs_expect_forward = 0;
    logic [27:0] obs_expect_data = 28'h0;
    logic obs_expect_valid = 1'b0;
    logic [2:0] obs_expect_chain = 3'd0;
    logic obs_expect_frame = 1'b0;

    // transmit reference
    logic [63:0] tx_x [0:RING-1];
    bit tx_v [0:RING-1];
    logic [47:0] tx_gain_at [0:RING-1];
    logic [63:0] tx_offset_at [0:RING-1];
    logic [39:0] tx_skew_at [0:RING-1];
    logic [63:0] tx_reference [0:RING-1];
    // differentiator taps of the specification's table for TAPS = 9
    int taps [1:6] = '{1852, -670, 236, -49, 0, 0};
    int loop_check_first = 0;
    int loop_check_last = -1;
    bit up_raw [0:RING-1];
    int lag_agree [1:16];
    int lag_cycles = 0;
    int dac_valid_count = 0;
    int dac_count_first = 0;
    int dac_count_last = -1;

    // edges at which the applied coefficients changed, as dac_data shows them
    bit dac_tracking = 0;
    logic [63:0] dac_last = 64'h0;
    int change_edge [$];
    logic [63:0] change_word [$];

    function automatic longint stream_sample(int c, int lane);
        int cycle;
        int position;
        cycle = c;
        position = lane;
        if (position < 0) begin
            cycle = cycle - 1;
            position = position + 4;
        end else if (position > 3) begin
            cycle = cycle + 1;
            position = position - 4;
        end
        return longint'($signed(tx_x[cycle & (RING - 1)][16 * position +: 16]));
    endfunction

    function automatic logic [63:0] reference_output(int c);
        logic [63:0] y;
        longint sum;
        longint derivative;
        longint gain;
        longint offset;
        longint skew;
        longint value;
        longint rounded;
        for (int p = 0; p < 4; p++) begin
            sum = 0;
            for (int k = 1; k <= HALF; k++)
                sum = sum + longint'(taps[k]) * (stream_sample(c, p + k) - stream_sample(c, p - k));
            derivative = (sum + 128) >>> 8;
            gain = longint'(tx_gain_at[c & (RING - 1)][12 * p +: 12]);
            offset = longint'($signed(tx_offset_at[c & (RING - 1)][16 * p +: 16]));
            skew = longint'($signed(tx_skew_at[c & (RING - 1)][10 * p +: 10]));
            value = gain * stream_sample(c, p) + 1024 * offset + skew * derivative;
            rounded = (value + 512) >>> 10;
            if (rounded > 32767)
                rounded = 32767;
            if (rounded < -32768)
                rounded = -32768;
            y[16 * p +: 16] = 16'(rounded);
        end
        return y;
    endfunction

    // monitors, in input order at every edge
    always @(posedge clk) begin
        int e;
        int c;
        bit mine;
        bit known;
        logic [63:0] want;
        edge_count = edge_count + 1;
        e = edge_count;

        // east packet word
        if (e >= 3) begin
            if (output_forced(e)) begin
                if (east_pkt_valid !== 1'b0)
                    fail("east_pkt_valid not held low in the reset window");
            end else if (pkt_expect_valid) begin
                checks++;
                if (east_pkt_valid !== 1'b1 || east_pkt_start !== pkt_expect_start || east_pkt_end !== pkt_expect_end)
                    fail($sformatf("east packet flags %b%b%b, expected 1%b%b", east_pkt_valid, east_pkt_start, east_pkt_end,
                        pkt_expect_start, pkt_expect_end));
                else if (pkt_expect_read)
                    read_capture[e - 1] = east_pkt_data;
                else if (east_pkt_data !== pkt_expect_data)
                    fail($sformatf("east packet word %h, expected %h", east_pkt_data, pkt_expect_data));
            end else if (east_pkt_valid !== 1'b0) begin
                fail("east_pkt_valid set for a word that must be dropped");
            end
        end

        // west packet word
        pkt_expect_valid = 0;
        pkt_expect_read = 0;
        if (port_ignored(e)) begin
            packet_open = 0;
        end else if (west_pkt_valid) begin
            if (west_pkt_start) begin
                mine = west_pkt_data[15:13] == instance_id;
                pkt_expect_valid = 1;
                pkt_expect_start = 1;
                pkt_expect_end = west_pkt_end;
                pkt_expect_data = west_pkt_data | ((mine && !west_pkt_end) ? 16'h0800 : 16'h0000);
                packet_open = !west_pkt_end;
                packet_index = 0;
                packet_mine = mine && !west_pkt_end;
                packet_read = west_pkt_data[12];
                packet_address = west_pkt_data[7:0];
            end else if (packet_open) begin
                packet_index++;
                pkt_expect_valid = 1;
                pkt_expect_start = 0;
                pkt_expect_end = west_pkt_end;
                pkt_expect_data = west_pkt_data;
                if (packet_mine && packet_index == 1) begin
                    if (packet_read)
                        pkt_expect_read = 1;
                    else if (west_pkt_end)
                        commit_write(packet_address, west_pkt_data);
                end
                if (west_pkt_end)
                    packet_open = 0;
            end
        end

        // east observation bus
        if (e >= 3) begin
            if (output_forced(e) || !obs_expect_forward) begin
                if (east_obs_valid !== 1'b0 || east_frame !== 1'b0)
                    fail("east_obs_valid or east_frame set before forwarding may start");
            end else begin
                checks++;
                if ({east_frame, east_obs_chain, east_obs_valid, east_obs_data} !==
                    {obs_expect_frame, obs_expect_chain, obs_expect_valid, obs_expect_data})
                    fail($sformatf("east observation %b %0d %b %h, expected %b %0d %b %h", east_frame, east_obs_chain,
                        east_obs_valid, east_obs_data, obs_expect_frame, obs_expect_chain, obs_expect_valid, obs_expect_data));
            end
        end

        // west observation bus
        if (port_ignored(e))
            obs_forwarding = 0;
        else if (west_frame)
            obs_forwarding = 1;
        obs_expect_forward = obs_forwarding && !port_ignored(e);
        obs_expect_frame = west_frame;
        obs_expect_chain = west_obs_chain;
        obs_expect_valid = west_obs_valid;
        obs_expect_data = west_obs_data;

        // transmit input and coefficients
        if (e == reset_first) begin
            model_gain = {4{12'h400}};
            model_offset = 64'h0;
            model_skew = 40'h0;
            memory_last = 64'h0;
        end
        tx_v[e & (RING - 1)] = !sample_ignored(e) && up_valid === 1'b1;
        tx_x[e & (RING - 1)] = tx_v[e & (RING - 1)] ? up_data : 64'h0;
        tx_gain_at[e & (RING - 1)] = model_gain;
        tx_offset_at[e & (RING - 1)] = model_offset;
        tx_skew_at[e & (RING - 1)] = model_skew;
        up_raw[e & (RING - 1)] = up_valid === 1'b1;
        if (e >= 2)
            tx_reference[(e - 1) & (RING - 1)] = reference_output(e - 1);

        // south outputs
        c = e - 8;
        if (e >= 3) begin
            if (output_forced(e)) begin
                if (dac_valid !== 1'b0 || dac_data !== 64'h0)
                    fail("dac_valid or dac_data not held low in the reset window");
            end else if (c >= 1 && !short_pulse_shadow(e)) begin
                if (dac_valid !== tx_v[c & (RING - 1)])
                    fail($sformatf("dac_valid %b, expected %b from up_valid 8 cycles before", dac_valid, tx_v[c & (RING - 1)]));
                else if (!tx_v[c & (RING - 1)]) begin
                    if (dac_data !== 64'h0)
                        fail($sformatf("dac_data %h while dac_valid is low", dac_data));
                end else begin
                    known = 0;
                    want = 64'h0;
                    if (tx_mode == TX_FILE && c >= tx_file_base && c < tx_file_base + tx_file_lines) begin
                        known = 1;
                        want = tx_out[c - tx_file_base + 1][63:0];
                        if (tx_out[c - tx_file_base + 1][64] !== 1'b1)
                            fail($sformatf("model expects dac_valid low for tx line %0d, which is valid", c - tx_file_base));
                        if (tx_reference[c & (RING - 1)] !== want)
                            fail($sformatf("model and bench reference disagree on tx line %0d: %h against %h", c - tx_file_base,
                                want, tx_reference[c & (RING - 1)]));
                    end else if (tx_mode == TX_LOOP) begin
                        known = c >= loop_check_first && c <= loop_check_last;
                        want = tx_frame_out[frame_index(c) + 1];
                    end else if (tx_mode == TX_PATTERN) begin
                        known = 0;
                    end else begin
                        known = 1;
                        want = tx_reference[c & (RING - 1)];
                    end
                    if (known) begin
                        checks++;
                        if (dac_data !== want)
                            fail($sformatf("dac_data %h, expected %h (input cycle %0d)", dac_data, want, c));
                    end
                end
            end

            // latency as the lag at which dac_valid follows up_valid, over outputs of accepted inputs only
            if (!output_forced(e) && e - 16 >= reset_release + 3) begin
                lag_cycles++;
                for (int lag = 1; lag <= 16; lag++)
                    if (dac_valid === up_raw[(e - lag) & (RING - 1)])
                        lag_agree[lag]++;
            end
            if (dac_valid === 1'b1 && e >= dac_count_first && e <= dac_count_last)
                dac_valid_count++;

            // output cycle e shows the coefficients applied from edge e-6 on
            if (dac_tracking && dac_data !== dac_last) begin
                change_edge.push_back(e - 6);
                change_word.push_back(dac_data);
            end
            dac_last = dac_data;
        end

        if (e > max_edges) begin
            fail("watchdog: the run did not end in time");
            $finish;
        end
    end

    // packet accesses
    task automatic write_at(int c, logic [7:0] address, logic [15:0] data, logic [2:0] id = instance_id);
        plan_word(c - 1, 1'b1, 1'b0, header(id, 1'b0, address));
        plan_word(c, 1'b0, 1'b1, data);
    endtask

    task automatic read_plan(int c, logic [7:0] address, logic [2:0] id = instance_id);
        plan_word(c - 1, 1'b1, 1'b0, header(id, 1'b1, address));
        plan_word(c, 1'b0, 1'b1, 16'h0000);
    endtask

    function automatic logic [15:0] read_result(int c);
        logic [15:0] value;
        if (!read_capture.exists(c)) begin
            fail($sformatf("no read data came back for the data word of cycle %0d", c));
            return 16'h0000;
        end
        value = read_capture[c];
        read_capture.delete(c);
        return value;
    endfunction

    task automatic read_at(int c, logic [7:0] address, output logic [15:0] value);
        read_plan(c, address);
        wait_edge(c + 1);
        value = read_result(c);
    endtask

    task automatic write_register(logic [7:0] address, logic [15:0] data, logic [2:0] id = instance_id);
        int c;
        c = edge_count + 3;
        write_at(c, address, data, id);
        wait_edge(c + 2);
    endtask

    task automatic read_register(logic [7:0] address, output logic [15:0] value);
        int c;
        c = edge_count + 3;
        read_at(c, address, value);
    endtask

    task automatic check_register(logic [7:0] address, logic [15:0] want, logic [15:0] mask = 16'hFFFF, string what = "");
        logic [15:0] value;
        read_register(address, value);
        expect_value($sformatf("register %h %s", address, what), value & mask, want & mask);
    endtask

    task automatic idle(int cycles);
        wait_edge(edge_count + cycles);
    endtask

    // observation drive, one cycle a call
    task automatic drive_obs(logic frame, logic [2:0] chain, logic valid, logic [27:0] data);
        west_frame = frame;
        west_obs_chain = chain;
        west_obs_valid = valid;
        west_obs_data = data;
        @(negedge clk);
    endtask

    task automatic obs_quiet();
        west_frame = 1'b0;
        west_obs_valid = 1'b0;
        west_obs_chain = 3'($urandom);
        west_obs_data = 28'($urandom);
    endtask

    task automatic obs_idle(int cycles);
        for (int i = 0; i < cycles; i++) begin
            obs_quiet();
            @(negedge clk);
        end
    endtask

    function automatic logic [27:0] dc_sample(int value);
        return {14'(value), 14'(value)};
    endfunction

    // a frame of constant I = Q = value
    task automatic dc_frame(logic [2:0] chain, int value, int samples);
        for (int s = 0; s < samples; s++)
            drive_obs(s == 0, chain, 1'b1, dc_sample(value));
        obs_quiet();
    endtask

    // memory reads
    logic [63:0] memory_last = 64'h0;

    task automatic memory_plan(int c, logic [8:0] address);
        write_at(c, MEMORY_ADDRESS, {7'h00, address});
        for (int n = 0; n < 4; n++)
            read_plan(c + 10 + 2 * n, MEMORY_DATA + 8'(n));
    endtask

    function automatic logic [63:0] memory_result(int c);
        logic [63:0] word;
        for (int n = 0; n < 4; n++)
            word[16 * n +: 16] = read_result(c + 10 + 2 * n);
        memory_last = word;
        return word;
    endfunction

    // The first words also check that MEMORY_DATA keeps the previous word up to edge e+2 and holds the new one from
    // edge e+8, read by data words sampled at e+3 and e+9.
    task automatic read_memory_block(logic map, int first, int count, output logic [63:0] words [0:255]);
        int c;
        logic [15:0] early;
        logic [63:0] previous;
        int base [0:255];
        c = edge_count + 4;
        for (int m = 0; m < count; m++) begin
            base[m] = c;
            if (m < 4) begin
                write_at(c, MEMORY_ADDRESS, {7'h00, map, 8'(first + m)});
                read_plan(c + 3, MEMORY_DATA);
                read_plan(c + 9, MEMORY_DATA);
                for (int n = 0; n < 4; n++)
                    read_plan(c + 12 + 2 * n, MEMORY_DATA + 8'(n));
                c = c + 20;
            end else begin
                memory_plan(c, {map, 8'(first + m)});
                c = c + 18;
            end
        end
        wait_edge(c + 2);
        previous = memory_last;
        for (int m = 0; m < count; m++) begin
            if (m < 4) begin
                expect_value($sformatf("MEMORY_DATA0 before edge e+3, word %0d", m), read_result(base[m] + 3), previous[15:0]);
                early = read_result(base[m] + 9);
                for (int n = 0; n < 4; n++)
                    words[m][16 * n +: 16] = read_result(base[m] + 12 + 2 * n);
                expect_value($sformatf("MEMORY_DATA0 at edge e+9, word %0d", m), early, words[m][15:0]);
            end else begin
                words[m] = memory_result(base[m]);
            end
            previous = words[m];
        end
        memory_last = words[count - 1];
    endtask

    // alarm set latency in edges after the sampling edge, measured by polling
    int alarm_latency = -1;

    task automatic measure_alarm_latency();
        logic [15:0] value;
        int c;
        for (int j = 1; j <= 4 && alarm_latency < 0; j++) begin
            c = edge_count + 4;
            alarm_plan[c] = 4'h1;
            read_at(c + j, ALARM, value);
            if (value[0] === 1'b1)
                alarm_latency = j - 1;
            idle(4);
            write_register(ALARM, 16'h000F);
            idle(2);
            check_register(ALARM, 16'h0000, 16'hFFFF, "cleared after the latency probe");
        end
        expect_value("edges from an alarm's sampling edge to its ALARM bit", 64'(alarm_latency), 64'd1);
    endtask

    // clear write and alarm acting on one edge, given the alarm's cycle
    task automatic plan_alarm_and_clear(int c, logic [3:0] bits);
        alarm_plan[c] = bits;
        write_at(c + alarm_latency - 2, ALARM, {12'h000, bits});
    endtask

    // file loading
    function automatic string case_file(string name);
        return $sformatf("tests/cases/%s/%s", case_name, name);
    endfunction

    function automatic int record_count(string name, logic [127:0] first, int limit);
        if ($isunknown(first) || first > 128'(limit)) begin
            fail($sformatf("cannot read %s (missing, empty or too long)", case_file(name)));
            return 0;
        end
        return int'(first);
    endfunction

    // run: registers and packets
    task automatic run_registers();
        logic [15:0] value;
        logic [15:0] reset_values [0:63];
        logic [15:0] masks [0:63];
        logic [15:0] patterns [0:3];
        int c;

        for (int a = 0; a < 64; a++) begin
            reset_values[a] = 16'h0000;
            masks[a] = 16'h0000;
        end
        reset_values[IDENT] = 16'h5410 | 16'(instance_id);
        reset_values[WINDOW] = 16'h0010;
        reset_values[STEP_GAIN] = 16'h1404;
        reset_values[STEP_OFFSET] = 16'h1404;
        reset_values[STEP_SKEW] = 16'h1404;
        reset_values[THRESHOLD_HIGH] = 16'h0010;
        reset_values[OBS_CENTRE] = 16'h0100;
        reset_values[LOOP_DELAY] = 16'h0040;
        for (int p = 0; p < 4; p++)
            reset_values[GAIN + p] = 16'h0400;
        masks[CONTROL] = 16'h0001;
        masks[WINDOW] = 16'h00F7;
        masks[STEP_GAIN] = 16'h1FFF;
        masks[STEP_OFFSET] = 16'h1FFF;
        masks[STEP_SKEW] = 16'h1FFF;
        masks[THRESHOLD_LOW] = 16'hFFFF;
        masks[THRESHOLD_HIGH] = 16'hFFFF;
        masks[OBS_CENTRE] = 16'h01FF;
        masks[LOOP_DELAY] = 16'h03FF;
        for (int p = 0; p < 4; p++) begin
            masks[GAIN + p] = 16'h0FFF;
            masks[OFFSET + p] = 16'hFFFF;
            masks[SKEW + p] = 16'h03FF;
        end
        patterns[0] = 16'hFFFF;
        patterns[1] = 16'h0000;
        patterns[2] = 16'hA5A5;
        patterns[3] = 16'h5A5A;

        // reset values, unused addresses included
        tx_mode = TX_RANDOM;
        for (int a = 0; a < 64; a++)
            check_register(8'(a), reset_values[a], 16'hFFFF, "reset value");
        check_register(8'h80, 16'h0000, 16'hFFFF, "unused");
        check_register(8'hFF, 16'h0000, 16'hFFFF, "unused");

        // read-write fields, with transmit idle while the coefficients move
        tx_mode = TX_IDLE;
        idle(12);
        for (int a = 0; a < 64; a++) begin
            if (masks[a] != 16'h0000 && a != CONTROL) begin
                for (int i = 0; i < 4; i++) begin
                    write_register(8'(a), patterns[i]);
                    value = patterns[i] & masks[a];
                    if (a >= SKEW && a < SKEW + 4)
                        value = {{6{patterns[i][9]}}, patterns[i][9:0]};
                    check_register(8'(a), value, 16'hFFFF, "after a write");
                end
                write_register(8'(a), reset_values[a]);
            end
        end
        write_register(SKEW + 2, 16'h0200);
        check_register(SKEW + 2, 16'hFE00, 16'hFFFF, "skew -512");
        write_register(SKEW + 2, 16'hFDFF);
        check_register(SKEW + 2, 16'h01FF, 16'hFFFF, "skew 511 with junk above");
        write_register(SKEW + 2, 16'h0000);
        write_register(CONTROL, 16'hFFFF);
        check_register(CONTROL, 16'h0001, 16'hFFFF, "adaptation enabled");
        write_register(CONTROL, 16'h0000);
        check_register(CONTROL, 16'h0000, 16'hFFFF, "adaptation disabled");

        // read-only and unused addresses ignore writes
        foreach (patterns[i]) begin
            write_register(IDENT, patterns[i]);
            write_register(STATUS, patterns[i]);
            write_register(WINDOWS, patterns[i]);
            for (int n = 0; n < 4; n++)
                write_register(MEMORY_DATA + 8'(n), patterns[i]);
            write_register(8'h0E, patterns[i]);
            write_register(8'h2C, patterns[i]);
            write_register(8'h3F, patterns[i]);
            write_register(8'hC3, patterns[i]);
        end
        check_register(IDENT, reset_values[IDENT], 16'hFFFF, "read-only");
        check_register(STATUS, 16'h0000, 16'hFFFF, "read-only");
        check_register(WINDOWS, 16'h0000, 16'hFFFF, "read-only");
        for (int n = 0; n < 4; n++)
            check_register(MEMORY_DATA + 8'(n), 16'h0000, 16'hFFFF, "read-only");
        check_register(8'h0E, 16'h0000, 16'hFFFF, "unused");
        check_register(8'h2C, 16'h0000, 16'hFFFF, "unused");
        check_register(8'h3F, 16'h0000, 16'hFFFF, "unused");
        check_register(8'hC3, 16'h0000, 16'hFFFF, "unused");

        // write then read back to back: the read returns the value held in the cycle ending at its data edge
        tx_mode = TX_RANDOM;
        c = edge_count + 4;
        write_at(c, THRESHOLD_LOW, 16'h1111);
        read_plan(c + 2, THRESHOLD_LOW);
        read_plan(c + 5, THRESHOLD_LOW);
        wait_edge(c + 7);
        expect_value("read two edges after a write", read_result(c + 2), 16'h0000);
        expect_value("read three edges after a write", read_result(c + 5), 16'h1111);

        // gaps between the words of a packet
        c = edge_count + 4;
        plan_word(c, 1'b1, 1'b0, header(instance_id, 1'b0, THRESHOLD_LOW));
        plan_word(c + 5, 1'b0, 1'b1, 16'h2222);
        plan_word(c + 9, 1'b1, 1'b0, header(instance_id, 1'b1, THRESHOLD_LOW));
        plan_word(c + 12, 1'b0, 1'b1, 16'hFFFF);
        wait_edge(c + 14);
        expect_value("read with gaps", read_result(c + 12), 16'h2222);

        // one-word packets cause no access and no acknowledgement
        c = edge_count + 4;
        plan_word(c, 1'b1, 1'b1, header(instance_id, 1'b0, THRESHOLD_LOW));
        plan_word(c + 1, 1'b0, 1'b1, 16'h3333);
        plan_word(c + 3, 1'b1, 1'b1, header(instance_id, 1'b1, THRESHOLD_LOW));
        wait_edge(c + 6);
        check_register(THRESHOLD_LOW, 16'h2222, 16'hFFFF, "after one-word packets and a stray word");

        // three-word packets are acknowledged, and only a read acts
        c = edge_count + 4;
        plan_word(c, 1'b1, 1'b0, header(instance_id, 1'b0, THRESHOLD_LOW));
        plan_word(c + 1, 1'b0, 1'b0, 16'h4444);
        plan_word(c + 2, 1'b0, 1'b1, 16'h5555);
        plan_word(c + 4, 1'b1, 1'b0, header(instance_id, 1'b1, THRESHOLD_LOW));
        plan_word(c + 5, 1'b0, 1'b0, 16'h6666);
        plan_word(c + 7, 1'b0, 1'b1, 16'h7777);
        wait_edge(c + 9);
        expect_value("three-word read", read_result(c + 5), 16'h2222);
        check_register(THRESHOLD_LOW, 16'h2222, 16'hFFFF, "after a three-word write");

        // a start inside an open packet discards it
        c = edge_count + 4;
        plan_word(c, 1'b1, 1'b0, header(instance_id, 1'b0, THRESHOLD_LOW));
        plan_word(c + 1, 1'b1, 1'b0, header(instance_id, 1'b0, THRESHOLD_HIGH));
        plan_word(c + 3, 1'b0, 1'b1, 16'h0ABC);
        wait_edge(c + 6);
        check_register(THRESHOLD_LOW, 16'h2222, 16'hFFFF, "discarded packet");
        check_register(THRESHOLD_HIGH, 16'h0ABC, 16'hFFFF, "packet after a start inside an open one");

        // stray words between packets are dropped
        c = edge_count + 4;
        plan_word(c, 1'b0, 1'b0, 16'h1357);
        plan_word(c + 1, 1'b0, 1'b1, 16'h2468);
        plan_word(c + 3, 1'b0, 1'b1, 16'h1234);
        write_at(c + 6, OBS_CENTRE, 16'h0033);
        plan_word(c + 7, 1'b0, 1'b1, 16'h4321);
        wait_edge(c + 9);
        check_register(OBS_CENTRE, 16'h0033, 16'hFFFF, "write between stray words");

        // packets to the other instances pass unchanged and change nothing here
        for (int id = 0; id < 8; id++) begin
            if (3'(id) != instance_id) begin
                write_register(OBS_CENTRE, 16'h00EE, 3'(id));
                c = edge_count + 3;
                plan_word(c, 1'b1, 1'b0, header(3'(id), 1'b1, OBS_CENTRE) | 16'h0700);
                plan_word(c + 1, 1'b0, 1'b1, 16'hBEEF);
                plan_word(c + 3, 1'b1, 1'b0, header(3'(id), 1'b0, OBS_CENTRE) | 16'h0800);
                plan_word(c + 4, 1'b0, 1'b1, 16'h0011);
                wait_edge(c + 6);
            end
        end
        check_register(OBS_CENTRE, 16'h0033, 16'hFFFF, "after packets to other instances");

        // the address register of memory reads
        foreach (patterns[i]) begin
            write_register(MEMORY_ADDRESS, patterns[i] | 16'h0100);
            check_register(MEMORY_ADDRESS, (patterns[i] | 16'h0100) & 16'h01FF, 16'hFFFF, "after a write");
        end
        write_register(MEMORY_ADDRESS, 16'h0000);

        // sticky alarms, a set winning over a clear on one edge
        measure_alarm_latency();
        for (int p = 0; p < 4; p++) begin
            c = edge_count + 4;
            alarm_plan[c] = 4'(1 << p);
            wait_edge(c + 4);
            check_register(ALARM, 16'(1 << p), 16'hFFFF, "one alarm");
            write_register(ALARM, 16'hFFF0 | {12'h000, 4'hF & ~4'(1 << p)});
            check_register(ALARM, 16'(1 << p), 16'hFFFF, "clear of the other bits");
            write_register(ALARM, 16'(1 << p));
            check_register(ALARM, 16'h0000, 16'hFFFF, "cleared");
        end
        c = edge_count + 4;
        for (int i = 0; i < 6; i++)
            alarm_plan[c + i] = 4'hA;
        write_at(c + 2, ALARM, 16'h000F);
        wait_edge(c + 8);
        check_register(ALARM, 16'h000A, 16'hFFFF, "clear while the alarm is held");
        write_register(ALARM, 16'h000F);
        if (alarm_latency >= 0) begin
            for (int shift = -1; shift <= 1; shift++) begin
                c = edge_count + 6;
                alarm_plan[c] = 4'h4;
                write_at(c + alarm_latency - 2 + shift, ALARM, 16'h0004);
                wait_edge(c + 6);
                check_register(ALARM, (shift <= 0) ? 16'h0004 : 16'h0000, 16'hFFFF,
                    $sformatf("alarm and clear, clear %0d edges after the set", shift));
                write_register(ALARM, 16'h000F);
            end
        end

        // observation bus forwarded unchanged after the first flag, whatever the chain
        for (int i = 0; i < 64; i++)
            drive_obs(1'b0, 3'($urandom), 1'($urandom), 28'($urandom));
        for (int i = 0; i < 300; i++)
            drive_obs(i % 37 == 0, 3'($urandom), 1'($urandom), 28'($urandom));
        obs_quiet();

        // writes to other instances of the coefficients leave the lanes alone
        for (int id = 0; id < 8; id++)
            if (3'(id) != instance_id)
                write_register(GAIN + 8'(id % 4), 16'h0123, 3'(id));
        idle(40);
        tx_mode = TX_IDLE;
        idle(12);
    endtask

    // run: reset
    task automatic run_reset();
        logic [63:0] words [0:255];
        int first;
        logic [15:0] value;

        instance_id = 3'd3;
        tx_mode = TX_RANDOM;

        // coefficients that differ from reset, checked through the lanes
        write_register(GAIN + 1, 16'd1500);
        write_register(OFFSET + 2, 16'hFF00);
        write_register(SKEW + 3, 16'h0040);
        write_register(LOOP_DELAY, 16'h0010);
        write_register(OBS_CENTRE, 16'h0011);
        idle(20);

        // DR-7: reset after the header of a packet for the next instance, released inside the following packet
        fork
            begin
                for (int i = 0; i < 120; i++)
                    drive_obs(i % 50 == 0, 3'(i % 5), 1'b1, 28'($urandom));
                obs_quiet();
            end
            begin
                first = edge_count + 20;
                plan_word(first - 2, 1'b1, 1'b0, header(3'd5, 1'b0, 8'h21));
                plan_reset(first, 6);
                plan_word(first + 2, 1'b0, 1'b1, 16'hDEAD);
                plan_word(first + 5, 1'b1, 1'b0, header(3'd5, 1'b0, 8'h22));
                plan_word(first + 8, 1'b0, 1'b1, 16'hBEEF);
                plan_word(first + 9, 1'b0, 1'b1, 16'hCAFE);
                plan_word(first + 10, 1'b1, 1'b0, header(3'd3, 1'b0, GAIN));
                plan_word(first + 12, 1'b0, 1'b1, 16'h0001);
                write_at(first + 30, 8'h23, 16'h1234, 3'd5);
                wait_edge(first + 40);
            end
        join
        expect_value("writes decoded by the next instance", 32'(next_writes), 32'd1);
        expect_value("the next instance's write", {next_address, next_data}, {8'h23, 16'h1234});
        check_register(GAIN + 1, 16'h0400, 16'hFFFF, "reset value after a reset");
        check_register(OFFSET + 2, 16'h0000, 16'hFFFF, "reset value after a reset");
        check_register(SKEW + 3, 16'h0000, 16'hFFFF, "reset value after a reset");
        check_register(GAIN, 16'h0001, 16'hFFFF, "write after the reset, behind stray words");
        check_register(OBS_CENTRE, 16'h0100, 16'hFFFF, "reset value after a reset");
        check_register(LOOP_DELAY, 16'h0040, 16'hFFFF, "reset value after a reset");

        write_register(GAIN, 16'h0400);
        idle(10);

        // DR-14: a complete frame and a partial one inside the FFT, this chain then absent while reset arrives
        dc_frame(3'd3, 700, 256);
        dc_frame(3'd3, 650, 100);
        for (int i = 0; i < 80; i++)
            drive_obs(1'b0, 3'd2, 1'b1, 28'($urandom));
        obs_quiet();

        // first accepted edge R+3: a packet start, a frame flag and a transmit sample all at once
        first = edge_count + 6;
        plan_reset(first, 5);
        plan_word(first + 8, 1'b1, 1'b0, header(3'd3, 1'b0, OBS_CENTRE));
        plan_word(first + 9, 1'b0, 1'b1, 16'h0055);
        tx_force_valid = first + 8;
        wait_edge(first + 7);
        dc_frame(3'd3, 1000, 256);
        dc_frame(3'd3, 500, 256);
        dc_frame(3'd3, 300, 64);
        obs_idle(400);
        check_register(OBS_CENTRE, 16'h0055, 16'hFFFF, "write whose start word was sampled at R+3");
        check_register(WINDOWS, 16'h0001, 16'hFFFF, "one window after reset: the frame flagged at R+3");
        read_memory_block(1'b0, 0, 128, words);
        for (int m = 0; m < 128; m++)
            expect_value($sformatf("bank word %0d of a constant frame", m), words[m], (m == 0) ? 64'd2000000 : 64'd0);

        // short pulses still hold the outputs low through the whole window
        for (int edges = 1; edges <= 3; edges++) begin
            fork
                begin
                    for (int i = 0; i < 60; i++)
                        drive_obs(i % 20 == 3, 3'd3, 1'b1, 28'($urandom));
                    obs_quiet();
                end
                begin
                    first = edge_count + 20;
                    plan_reset(first, edges);
                    for (int i = 0; i < 30; i++)
                        plan_word(first - 8 + 2 * i, i % 2 == 0, i % 2 == 1, (i % 2 == 0) ? header(3'd6, 1'b0, 8'h01) : 16'(i));
                    wait_edge(first + 60);
                end
            join
        end

        // the same with the minimum pulse of four edges
        fork
            begin
                for (int i = 0; i < 60; i++)
                    drive_obs(i % 20 == 3, 3'd3, 1'b1, 28'($urandom));
                obs_quiet();
            end
            begin
                first = edge_count + 20;
                plan_reset(first, 4);
                for (int i = 0; i < 30; i++)
                    plan_word(first - 8 + 2 * i, i % 2 == 0, i % 2 == 1, (i % 2 == 0) ? header(3'd6, 1'b0, 8'h01) : 16'(i));
                wait_edge(first + 60);
            end
        join
        check_register(IDENT, 16'h5413, 16'hFFFF, "after the shortest reset");
        read_register(WINDOWS, value);
        expect_value("WINDOWS after the shortest reset", value, 16'h0000);
        tx_mode = TX_IDLE;
        idle(12);
    endtask

    // run: transmit from the model's vectors
    task automatic run_transmit();
        int coefficients;
        int line;
        logic [15:0] data;
        logic [7:0] address;
        logic [15:0] last [0:11];
        bit written [0:11];

        tx_in[0] = '1;
        tx_out[0] = '1;
        tx_coef[0] = '1;
        $readmemh(case_file("tx_in.hex"), tx_in);
        $readmemh(case_file("tx_out.hex"), tx_out);
        $readmemh(case_file("tx_coef.hex"), tx_coef);
        tx_file_lines = record_count("tx_in.hex", 128'(tx_in[0]), 8191);
        if (record_count("tx_out.hex", 128'(tx_out[0]), 8191) != tx_file_lines)
            fail("tx_out.hex and tx_in.hex differ in length");
        coefficients = record_count("tx_coef.hex", 128'(tx_coef[0]), 1023);
        if (tx_file_lines == 0)
            return;

        tx_file_base = reset_release + 3;
        tx_mode = TX_FILE;
        for (int i = 0; i < 12; i++)
            written[i] = 0;
        for (int i = 1; i <= coefficients; i++) begin
            line = int'(tx_coef[i][47:24]);
            address = tx_coef[i][23:16];
            data = tx_coef[i][15:0];
            if (address < GAIN || address > SKEW + 3)
                fail($sformatf("tx_coef.hex record %0d writes address %h", i, address));
            else begin
                write_at(tx_file_base + line, address, data);
                written[address - GAIN] = 1;
                last[address - GAIN] = data;
            end
        end
        wait_edge(tx_file_base + tx_file_lines + 20);

        // read back the coefficients left by the stream
        for (int i = 0; i < 12; i++) begin
            if (!written[i])
                last[i] = (i < 4) ? 16'h0400 : 16'h0000;
            if (i < 4)
                check_register(GAIN + 8'(i), {4'h0, last[i][11:0]}, 16'hFFFF, "after the stream");
            else if (i < 8)
                check_register(GAIN + 8'(i), last[i], 16'hFFFF, "after the stream");
            else
                check_register(GAIN + 8'(i), {{6{last[i][9]}}, last[i][9:0]}, 16'hFFFF, "after the stream");
        end
    endtask

    // runs: observation script (adaptation off)
    logic [63:0] script [0:65535];
    logic [63:0] spectra [0:16383];

    task automatic run_script();
        int records;
        int spectrum_records;
        int spectrum_next;
        logic [63:0] record;
        logic [63:0] words [0:255];
        logic [15:0] value;

        script[0] = '1;
        spectra[0] = '1;
        $readmemh(case_file("obs.hex"), script);
        $readmemh(case_file("spectra.hex"), spectra);
        records = record_count("obs.hex", 128'(script[0]), 65535);
        spectrum_records = record_count("spectra.hex", 128'(spectra[0]), 16383);
        spectrum_next = 1;
        tx_mode = TX_RANDOM;
        wait_edge(reset_release + 2);
        for (int i = 1; i <= records && failures < 20; i++) begin
            record = script[i];
            case (record[63:60])
                4'd0: drive_obs(record[32], record[31:29], record[28], record[27:0]);
                4'd1: obs_idle(int'(record[15:0]));
                4'd2: begin
                    obs_quiet();
                    write_register(record[23:16], record[15:0]);
                end
                4'd3: begin
                    obs_quiet();
                    read_register(record[23:16], value);
                    expect_value($sformatf("script record %0d reads %h", i, record[23:16]), value & record[47:32],
                        record[15:0] & record[47:32]);
                end
                4'd4: begin
                    obs_idle(400);
                    if (spectrum_next + 127 > spectrum_records)
                        fail($sformatf("script record %0d: spectra.hex holds too few words", i));
                    else begin
                        read_memory_block(1'b0, 0, 128, words);
                        for (int m = 0; m < 128; m++)
                            expect_value($sformatf("script record %0d, bank word %0d", i, m), words[m], spectra[spectrum_next + m]);
                        spectrum_next = spectrum_next + 128;
                    end
                end
                4'd5: begin
                    obs_quiet();
                    plan_reset(edge_count + 3, int'(record[15:0]));
                    wait_edge(reset_release + 2);
                end
                4'd6: write_at(edge_count + 1 + int'(record[47:32]), record[23:16], record[15:0]);
                default: fail($sformatf("script record %0d has action %0d", i, record[63:60]));
            endcase
        end
        obs_quiet();
        if (spectrum_next != spectrum_records + 1)
            fail("spectra.hex holds words that no BANK action used");
        tx_mode = TX_IDLE;
        idle(12);
    endtask

    // runs: continuous observation with adaptation
    logic [23:0] setup [0:255];
    logic [27:0] frame_library [0:65535];
    logic [15:0] schedule [0:2047];
    logic [127:0] events [0:4095];
    logic [15:0] params [0:15];
    int windows_reads = 0;
    int windows_cycle [0:1];
    logic [15:0] windows_value [0:1];

    task automatic run_loop();
        int setups;
        int library_words;
        int frames;
        int event_count;
        int c;
        int last_effect;
        int located [0:1];
        int locate_count;
        int update_offset;
        logic [127:0] record;
        logic [15:0] value;
        logic [15:0] previous;
        logic [63:0] word;

        setup[0] = '1;
        frame_library[0] = '1;
        schedule[0] = '1;
        events[0] = '1;
        tx_frame[0] = '1;
        tx_frame_out[0] = '1;
        params[0] = '1;
        $readmemh(case_file("setup.hex"), setup);
        $readmemh(case_file("frames.hex"), frame_library);
        $readmemh(case_file("schedule.hex"), schedule);
        $readmemh(case_file("events.hex"), events);
        $readmemh(case_file("tx_frame.hex"), tx_frame);
        $readmemh(case_file("tx_frame_out.hex"), tx_frame_out);
        $readmemh(case_file("params.hex"), params);
        setups = record_count("setup.hex", 128'(setup[0]), 255);
        library_words = record_count("frames.hex", 128'(frame_library[0]), 65535);
        frames = record_count("schedule.hex", 128'(schedule[0]), 2047);
        event_count = record_count("events.hex", 128'(events[0]), 4095);
        if (record_count("tx_frame.hex", 128'(tx_frame[0]), 256) != 256)
            fail("tx_frame.hex must hold 256 records");
        if (record_count("tx_frame_out.hex", 128'(tx_frame_out[0]), 256) != 256)
            fail("tx_frame_out.hex must hold 256 records");
        if (record_count("params.hex", 128'(params[0]), 15) < 1)
            fail("params.hex must hold at least one record");
        for (int f = 1; f <= frames; f++)
            if (256 * (int'(schedule[f]) + 1) > library_words)
                fail($sformatf("schedule.hex frame %0d names a frame that frames.hex lacks", f - 1));
        if (failures > 0)
            return;
        max_edges = edge_count + 2000 + 256 * frames + 256 * 4;

        // alarm latency, then settings
        wait_edge(reset_release + 2);
        measure_alarm_latency();
        c = edge_count + 3;
        for (int i = 1; i <= setups; i++) begin
            write_at(c, setup[i][23:16], setup[i][15:0]);
            last_effect = c + 2;
            c = c + 2;
        end
        if (setups == 0)
            last_effect = edge_count;
        loop_first = last_effect + 128;
        loop_known = 1;
        tx_mode = TX_LOOP;
        loop_check_first = loop_first - 64;
        loop_check_last = loop_first + 256 * int'(params[1]) - 1;
        dac_count_first = loop_first + 8;
        dac_count_last = loop_first + 256 * frames + 7;

        fork
            begin
                wait_edge(loop_first - 1);
                for (int f = 0; f < frames; f++)
                    for (int s = 0; s < 256; s++)
                        drive_obs(s == 0, instance_id, 1'b1, frame_library[256 * int'(schedule[f + 1]) + s + 1]);
                obs_quiet();
            end
            begin
                locate_count = 0;
                update_offset = -1;
                for (int i = 1; i <= event_count && failures < 20; i++) begin
                    record = events[i];
                    c = loop_first + 256 * int'(record[127:112]) + int'(record[111:96]);
                    if (c - 1 < edge_count + 2 || (record[95:92] == 4'd7 && c + alarm_latency - 3 < edge_count + 2)) begin
                        fail($sformatf("event %0d at cycle %0d cannot be placed", i, c));
                        continue;
                    end
                    case (record[95:92])
                        4'd1: write_at(c, record[87:80], record[79:64]);
                        4'd2: begin
                            read_at(c, record[87:80], value);
                            expect_value($sformatf("event %0d reads %h in frame %0d", i, record[87:80], record[127:112]),
                                value & record[63:48], record[79:64] & record[63:48]);
                            if (record[87:80] == WINDOWS && windows_reads < 2) begin
                                windows_cycle[windows_reads] = c;
                                windows_value[windows_reads] = value;
                                windows_reads++;
                            end
                        end
                        4'd3: begin
                            memory_plan(c, record[88:80]);
                            wait_edge(c + 17);
                            word = memory_result(c);
                            expect_value($sformatf("event %0d reads memory %h in frame %0d", i, record[88:80], record[127:112]),
                                word, record[63:0]);
                        end
                        4'd4: alarm_plan[c] = record[67:64];
                        4'd5: begin
                            for (int n = 0; n < int'(record[79:64]); n++)
                                read_plan(c + 2 * n, record[87:80]);
                            wait_edge(c + 2 * int'(record[79:64]) + 1);
                            previous = read_result(c);
                            located[locate_count % 2] = -1;
                            for (int n = 1; n < int'(record[79:64]); n++) begin
                                value = read_result(c + 2 * n);
                                if (value !== previous && located[locate_count % 2] < 0)
                                    located[locate_count % 2] = c + 2 * n - 2 - (loop_first + 256 * int'(record[127:112]));
                                previous = value;
                            end
                            if (located[locate_count % 2] < 0)
                                fail($sformatf("event %0d: the polled register never changed", i));
                            locate_count++;
                        end
                        4'd6, 4'd8: begin
                            // each poll brackets the update edge by two; the two parities leave one
                            update_offset = -1;
                            if (locate_count >= 2) begin
                                for (int u = located[0]; u <= located[0] + 1; u++)
                                    if (u >= located[1] && u <= located[1] + 1)
                                        update_offset = u;
                            end
                            if (update_offset < 0)
                                fail($sformatf("event %0d: the engine update edge was not located", i));
                            else if (record[95:92] == 4'd6) begin
                                c = loop_first + 256 * int'(record[127:112]) + update_offset;
                                $display("note: engine update located at offset %0d; packet write placed on edge %0d", update_offset, c);
                                write_at(c - 2, record[87:80], record[79:64]);
                            end else begin
                                // the bit is set one edge after its sampling edge, so shift 0 sets it at the update edge plus one
                                c = loop_first + 256 * int'(record[127:112]) + update_offset + int'($signed(record[79:72]));
                                $display("note: alarm %h sampled at edge %0d, the update edge %0d", record[67:64], c,
                                    loop_first + 256 * int'(record[127:112]) + update_offset);
                                alarm_plan[c] = record[67:64];
                            end
                        end
                        4'd7: begin
                            if (alarm_latency < 0)
                                fail("alarm and clear cannot be placed without the alarm latency");
                            else
                                plan_alarm_and_clear(c, record[67:64]);
                        end
                        default: fail($sformatf("event %0d has kind %0d", i, record[95:92]));
                    endcase
                end
            end
        join
        wait_edge(loop_first + 256 * frames + 16);
        obs_quiet();
    endtask

    // runs: edges of the engine at an alarm and at the end of a round, seen on dac_data and in STATUS
    logic [63:0] edge_params [0:15];
    bit edge_observing = 0;
    int edge_target = -1;
    int edge_levels [$];
    logic [63:0] tracked_word = 64'h0;
    int last_update_edge = -1;

    function automatic int lane_value(logic [63:0] word, int lane);
        return int'($signed(word[16 * lane +: 16]));
    endfunction

    // the lane that changed, or 4 for several
    function automatic int changed_lane(logic [63:0] prior, logic [63:0] latest);
        int lane;
        lane = -1;
        for (int p = 0; p < 4; p++)
            if (prior[16 * p +: 16] !== latest[16 * p +: 16])
                lane = (lane < 0) ? p : 4;
        return lane;
    endfunction

    // The observed level follows the lanes' mean departure from the pattern, so an offset pair sees its own
    // perturbation in bin 0 and takes a step. Gain and skew pairs find no image bin in a constant frame.
    function automatic int plant_level();
        int sum;
        sum = 0;
        for (int p = 0; p < 4; p++)
            sum = sum + lane_value(dac_last, p) - lane_value(EDGE_PATTERN, p);
        return 500 + sum / 4;
    endfunction

    task automatic edge_frames();
        int next;
        int level;
        next = edge_count + 4;
        while (edge_observing) begin
            if (edge_target >= 0) begin
                if (edge_target < next)
                    fail($sformatf("no frame can start at edge %0d, the earliest is %0d", edge_target, next));
                next = edge_target;
                edge_target = -1;
            end
            wait_edge(next - 1);
            level = (edge_levels.size() > 0) ? edge_levels.pop_front() : plant_level();
            for (int s = 0; s < 256; s++)
                drive_obs(s == 0, instance_id, 1'b1, dc_sample(level));
            obs_quiet();
            next = next + 256;
        end
    endtask

    task automatic next_change(output int at, output int lane, output logic [63:0] prior);
        int deadline;
        deadline = edge_count + 20000;
        while (change_edge.size() == 0 && edge_count < deadline)
            @(negedge clk);
        prior = tracked_word;
        if (change_edge.size() == 0) begin
            fail("no coefficient change reached dac_data");
            at = -1;
            lane = -1;
            return;
        end
        at = change_edge.pop_front();
        tracked_word = change_word.pop_front();
        lane = changed_lane(prior, tracked_word);
    endtask

    // plus and minus perturbations of one pair, then its update edge, with the lane's change over the pair
    task automatic follow_pair(int index, bit plus_seen, logic [63:0] base, output int minus_edge, output int update_edge,
                               output int change);
        int at;
        int lane;
        logic [63:0] prior;
        if (!plus_seen) begin
            next_change(at, lane, base);
            expect_value($sformatf("lane of pair %0d, plus", index), 64'(lane), 64'(index % 4));
            if (last_update_edge >= 0)
                expect_value($sformatf("edges from an update to pair %0d's plus perturbation", index),
                    64'(at - last_update_edge), edge_params[12]);
        end
        next_change(minus_edge, lane, prior);
        expect_value($sformatf("lane of pair %0d, minus", index), 64'(lane), 64'(index % 4));
        next_change(update_edge, lane, prior);
        expect_value($sformatf("lane of pair %0d, update", index), 64'(lane), 64'(index % 4));
        change = lane_value(tracked_word, index % 4) - lane_value(base, index % 4);
        if (index < 4 || index >= 8)
            expect_value($sformatf("change made by pair %0d, which sees no image energy", index), 64'(change), 64'd0);
        last_update_edge = update_edge;
    endtask

    // The mean correction moves the offsets only, and the next classification window starts with the frame placed
    // at the restart edge plus LOOP_DELAY plus shift. At shift 0 that frame settles and the next forms the window.
    task automatic follow_round_end(int update_edge, int shift, int offset_sum, inout int residue);
        int total;
        int correction;
        int at;
        int lane;
        int c;
        logic [63:0] prior;
        logic [63:0] word;
        last_update_edge = -1;
        total = offset_sum + residue;
        correction = (total >= 0) ? total / 4 : -((3 - total) / 4);
        residue = total - 4 * correction;
        edge_levels = {int'(edge_params[6]), int'(edge_params[7]), int'(edge_params[8])};
        edge_target = update_edge + int'(edge_params[4]) + int'(edge_params[5]) + shift;
        $display("note: round ends at update edge %0d, offset correction %0d, classification frame at edge %0d",
            update_edge, correction, edge_target);
        expect_value("offset correction of the round is not zero", 64'(correction != 0), 64'd1);
        for (int p = 0; p < 4 && correction != 0; p++) begin
            next_change(at, lane, prior);
            expect_value($sformatf("edge of the mean correction of OFFSET%0d", p), 64'(at - update_edge),
                64'(int'(edge_params[3]) + 4 + p));
            expect_value("lane of the mean correction", 64'(lane), 64'(p));
            expect_value("mean correction", 64'(lane_value(tracked_word, p) - lane_value(prior, p)), 64'(-correction));
        end
        wait_edge(update_edge + int'(edge_params[4]) + int'(edge_params[5]) + shift + 5 * 256 + 100);
        c = edge_count + 3;
        memory_plan(c, 9'h000);
        wait_edge(c + 17);
        word = memory_result(c);
        expect_value($sformatf("classification window with its first frame at shift %0d", shift), word,
            (shift >= 0) ? edge_params[10] : edge_params[11]);
    endtask

    task automatic run_edges();
        int loop_delay;
        int at;
        int lane;
        int e;
        int minus_edge;
        int update_edge;
        int pair_span;
        int change;
        int offset_sum;
        int residue;
        logic [63:0] base;
        logic [63:0] prior;
        logic [15:0] value;

        edge_params[0] = '1;
        $readmemh("tests/cases/edges/params.hex", edge_params);
        if (record_count("edges/params.hex", 128'(edge_params[0]), 15) != 12)
            fail("edges/params.hex must hold 12 records");
        if (failures > 0 || alarm_latency < 0)
            return;
        loop_delay = int'(edge_params[5]);

        // fresh start, with the reference model's transmit checks from the reset on
        obs_quiet();
        plan_reset(edge_count + 3, 4);
        wait_edge(reset_first + 2);
        tx_mode = TX_RANDOM;
        wait_edge(reset_release + 2);
        max_edges = edge_count + 110000;
        write_register(WINDOW, 16'h0010);
        write_register(STEP_GAIN, 16'h1408);
        write_register(STEP_OFFSET, 16'h0B10);
        write_register(STEP_SKEW, 16'h1404);
        write_register(LOOP_DELAY, 16'(loop_delay));
        tx_mode = TX_PATTERN;
        idle(30);
        tracked_word = dac_last;
        change_edge.delete();
        change_word.delete();
        dac_tracking = 1;

        edge_observing = 1;
        fork
            edge_frames();
            begin
                idle(600);
                write_register(CONTROL, 16'h0001);

                // an alarm in mid-window: STATUS changes at edge e+2 and the perturbation leaves at edge e+3
                next_change(at, lane, base);
                expect_value("lane of pair 0, plus", 64'(lane), 64'd0);
                e = at + 300;
                alarm_plan[e] = 4'h2;
                read_plan(e + int'(edge_params[2]), STATUS);
                next_change(at, lane, prior);
                expect_value("edges from an alarm to the removal of the perturbation", 64'(at - e), edge_params[1]);
                expect_value("lanes after the removal", tracked_word, base);
                expect_value("STATUS read at the alarm's status edge", read_result(e + int'(edge_params[2])) & 16'h000C,
                    16'h0004);
                idle(20);
                write_register(ALARM, 16'h000F);

                // the pair again from its start, and STATUS read one edge later
                next_change(at, lane, prior);
                expect_value("lane of pair 0 after the clear", 64'(lane), 64'd0);
                e = at + 300;
                alarm_plan[e] = 4'h4;
                read_plan(e + int'(edge_params[2]) + 1, STATUS);
                next_change(at, lane, prior);
                expect_value("edges from an alarm to the removal of the perturbation", 64'(at - e), edge_params[1]);
                expect_value("STATUS read one edge after the alarm's status edge",
                    read_result(e + int'(edge_params[2]) + 1) & 16'h000C, 16'h0008);
                idle(20);
                write_register(ALARM, 16'h000F);

                // pair 0 in full gives the span from the minus perturbation to the update edge
                last_update_edge = -1;
                follow_pair(0, 1'b0, base, minus_edge, update_edge, change);
                pair_span = update_edge - minus_edge;
                $display("note: update edge %0d edges after the minus perturbation", pair_span);

                // an alarm sampled three edges prior the update edge abandons the pair
                next_change(at, lane, base);
                expect_value("lane of pair 1, plus", 64'(lane), 64'd1);
                next_change(minus_edge, lane, prior);
                e = minus_edge + pair_span - int'(edge_params[1]);
                alarm_plan[e] = 4'h1;
                next_change(at, lane, prior);
                expect_value("edge at which an alarm prior the update edge removes the perturbation", 64'(at - e),
                    edge_params[1]);
                idle(20);
                write_register(ALARM, 16'h000F);
                next_change(at, lane, base);
                expect_value("lane after an abandoned pair", 64'(lane), 64'd1);
                read_register(STATUS, value);
                expect_value("STATUS after an abandoned pair", value & 16'h00FC, 16'h0014);

                // one edge later the update stands and the next pair follows the clear
                next_change(minus_edge, lane, prior);
                e = minus_edge + pair_span - int'(edge_params[1]) + 1;
                alarm_plan[e] = 4'h1;
                next_change(at, lane, prior);
                expect_value("update edge with an alarm sampled two edges prior it", 64'(at), 64'(minus_edge + pair_span));
                idle(20);
                write_register(ALARM, 16'h000F);
                next_change(at, lane, base);
                expect_value("lane after an update that an alarm followed", 64'(lane), 64'd2);
                read_register(STATUS, value);
                expect_value("STATUS after an update that an alarm followed", value & 16'h00FC, 16'h0024);

                // the rest of the round, then its end with the first frame one edge early
                offset_sum = 0;
                residue = 0;
                follow_pair(2, 1'b1, base, minus_edge, update_edge, change);
                for (int i = 3; i < 12; i++) begin
                    follow_pair(i, 1'b0, base, minus_edge, update_edge, change);
                    if (i >= 4 && i < 8)
                        offset_sum = offset_sum + change;
                end
                follow_round_end(update_edge, -1, offset_sum, residue);

                // a second round, whose end places the first frame on the edge
                offset_sum = 0;
                for (int i = 0; i < 12; i++) begin
                    follow_pair(i, 1'b0, base, minus_edge, update_edge, change);
                    if (i >= 4 && i < 8)
                        offset_sum = offset_sum + change;
                end
                follow_round_end(update_edge, 0, offset_sum, residue);
                read_register(STATUS, value);
                expect_value("rounds", value & 16'hFF00, 16'h0200);
                edge_observing = 0;
            end
        join
        dac_tracking = 0;
        idle(12);
    endtask

    // main
    initial begin
        int latency;
        int perfect;
        for (int lag = 1; lag <= 16; lag++)
            lag_agree[lag] = 0;
        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        reset_first = 1;
        reset_release = 9;

        case (test_name)
            "registers": begin
                instance_id = 3'd5;
                max_edges = 8000;
                min_checks = 400;
            end
            "reset": begin
                max_edges = 12000;
                min_checks = 2000;
            end
            "transmit": begin
                max_edges = 20000;
                min_checks = 1000;
            end
            "fft", "frames": begin
                max_edges = 120000;
                min_checks = 500;
            end
            "workload", "classify", "adapt": begin
                max_edges = 120000;
                min_checks = 500;
            end
            "collisions": begin
                max_edges = 200000;
                min_checks = 500;
            end
            default: begin
                $display("BENCH FAIL unknown test %s", test_name);
                $finish;
            end
        endcase

        fork
            begin
                #(period_ns * (max_edges + 100));
                fail("watchdog: the clock or the run stalled");
                $finish;
            end
        join_none

        wait_edge(reset_release + 1);
        case (test_name)
            "registers": run_registers();
            "reset": run_reset();
            "transmit": run_transmit();
            "fft", "frames": run_script();
            "collisions": begin
                run_loop();
                run_edges();
            end
            default: run_loop();
        endcase

        // figures and verdict
        latency = 0;
        perfect = 0;
        for (int lag = 1; lag <= 16; lag++)
            if (lag_cycles >= 32 && lag_agree[lag] == lag_cycles) begin
                latency = lag;
                perfect++;
            end
        if (perfect != 1)
            fail($sformatf("no single lag from up_valid to dac_valid holds over %0d cycles (%0d do)", lag_cycles, perfect));
        else begin
            expect_value("transmit latency in cycles", 64'(latency), 64'd8);
            $display("FIGURE tx_latency_cycles %0d", latency);
        end
        if (test_name == "workload") begin
            if (dac_count_last >= dac_count_first)
                $display("FIGURE tx_samples_per_cycle %0.3f", 4.0 * dac_valid_count / (dac_count_last - dac_count_first + 1));
            if (windows_reads < 2 || windows_value[1] == windows_value[0])
                fail("the workload did not read WINDOWS twice over completed spectra");
            else
                $display("FIGURE spectrum_cycles %0.1f", real'(windows_cycle[1] - windows_cycle[0]) /
                    real'(16'(windows_value[1] - windows_value[0])));
        end
        $display("FIGURE cycles %0d", edge_count);
        $display("note: %0d checks, %0d failures", checks, failures);
        if (checks < min_checks)
            fail($sformatf("only %0d checks ran, %0d are required", checks, min_checks));
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        $finish;
    end

endmodule
