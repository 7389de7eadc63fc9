module tic #(
    parameter TAPS = 9
) (
    input clk,
    input rst_n,
    input [2:0] instance_id,

    input [63:0] up_data,
    input up_valid,
    output [63:0] dac_data,
    output dac_valid,
    input [3:0] dac_alarm,

    input [27:0] west_obs_data,
    input west_obs_valid,
    input [2:0] west_obs_chain,
    input [15:0] west_pkt_data,
    input west_pkt_start,
    input west_pkt_end,
    input west_pkt_valid,
    input west_frame,

    output [27:0] east_obs_data,
    output east_obs_valid,
    output [2:0] east_obs_chain,
    output [15:0] east_pkt_data,
    output east_pkt_start,
    output east_pkt_end,
    output east_pkt_valid,
    output east_frame,

    input scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input [7:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [7:0] scan_out
);

    // scan chains are stitched by the flow
    assign scan_out = 8'h00;

    // reset tree
    wire reset_tx;
    wire reset_obs;
    wire reset_packet;
    wire reset_registers;
    wire reset_fft;
    wire reset_power;
    wire reset_classifier;
    wire reset_update;
    wire output_clear;
    wire gate_open;

    tic_reset u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .reset_tx(reset_tx),
        .reset_obs(reset_obs),
        .reset_packet(reset_packet),
        .reset_registers(reset_registers),
        .reset_fft(reset_fft),
        .reset_power(reset_power),
        .reset_classifier(reset_classifier),
        .reset_update(reset_update),
        .output_clear(output_clear),
        .gate_open(gate_open)
    );

    // applied coefficients and restart
    wire [47:0] gain;
    wire [63:0] offset;
    wire [39:0] skew;
    wire restart;
    wire [9:0] loop_delay;

    // register file to adaptation
    wire adapt_enable;
    wire adapt_enable_written;
    wire [2:0] window_k;
    wire [3:0] window_settle;
    wire [12:0] step_gain;
    wire [12:0] step_offset;
    wire [12:0] step_skew;
    wire [31:0] threshold;
    wire [8:0] centre;
    wire alarm_any;
    wire [47:0] base_gain;
    wire [63:0] base_offset;
    wire [39:0] base_skew;
    wire coefficient_written;
    wire engine_overwritten;
    wire reader_grant;
    wire packet_read_now;
    wire memory_read;
    wire memory_map;
    wire [7:0] memory_address;

    // adaptation to register file
    wire override_active;
    wire [3:0] override_index;
    wire [15:0] override_value;
    wire engine_write;
    wire [3:0] engine_index;
    wire [15:0] engine_value;
    wire restart_request;
    wire status_map_valid;
    wire status_map_copy;
    wire status_pair_active;
    wire status_paused;
    wire [3:0] status_index;
    wire [7:0] status_rounds;
    wire window_done;
    wire [63:0] memory_data;
    wire memory_data_valid;

    // packet port to register file
    wire [7:0] packet_address;
    wire [15:0] packet_data;
    wire write_request;
    wire [15:0] read_data;

    // observation port to fft
    wire fft_advance;
    wire [27:0] fft_data;
    wire [7:0] fft_position;
    wire fft_align;
    wire fft_complete;
    wire fft_good;
    wire fft_last_bin;

    // adaptation internals
    wire [2:0] power_k;
    wire [3:0] power_settle;
    wire window_current;
    wire engine_read;
    wire [6:0] engine_address;
    wire classify_read;
    wire [6:0] classify_address;
    wire [63:0] bank_data;
    wire [7:0] map_data;
    wire classify_start;
    wire classify_done;
    wire [31:0] classify_threshold;
    wire [8:0] classify_centre;

    // fft output
    wire bin_valid;
    wire [7:0] bin_position;
    wire [14:0] bin_i;
    wire [14:0] bin_q;
    wire bin_good;

    // transmit path
    tic_tx #(
        .TAPS(TAPS)
    ) u_tx (
        .clk(clk),
        .reset(reset_tx),
        .output_clear(output_clear),
        .up_data(up_data),
        .up_valid(up_valid),
        .gain(gain),
        .offset(offset),
        .skew(skew),
        .dac_data(dac_data),
        .dac_valid(dac_valid)
    );

    // packets and registers
    tic_packet_port u_packet (
        .clk(clk),
        .reset(reset_packet),
        .output_clear(output_clear),
        .instance_id(instance_id),
        .west_pkt_data(west_pkt_data),
        .west_pkt_start(west_pkt_start),
        .west_pkt_end(west_pkt_end),
        .west_pkt_valid(west_pkt_valid),
        .east_pkt_data(east_pkt_data),
        .east_pkt_start(east_pkt_start),
        .east_pkt_end(east_pkt_end),
        .east_pkt_valid(east_pkt_valid),
        .packet_address(packet_address),
        .packet_data(packet_data),
        .write_request(write_request),
        .read_data(read_data)
    );

    tic_registers u_registers (
        .clk(clk),
        .reset(reset_registers),
        .instance_id(instance_id),
        .dac_alarm(dac_alarm),
        .packet_address(packet_address),
        .packet_data(packet_data),
        .write_request(write_request),
        .read_data(read_data),
        .gain(gain),
        .offset(offset),
        .skew(skew),
        .restart(restart),
        .loop_delay(loop_delay),
        .adapt_enable(adapt_enable),
        .adapt_enable_written(adapt_enable_written),
        .window_k(window_k),
        .window_settle(window_settle),
        .step_gain(step_gain),
        .step_offset(step_offset),
        .step_skew(step_skew),
        .threshold(threshold),
        .centre(centre),
        .alarm_any(alarm_any),
        .base_gain(base_gain),
        .base_offset(base_offset),
        .base_skew(base_skew),
        .coefficient_written(coefficient_written),
        .engine_overwritten(engine_overwritten),
        .memory_read(memory_read),
        .memory_map(memory_map),
        .memory_address(memory_address),
        .override_active(override_active),
        .override_index(override_index),
        .override_value(override_value),
        .engine_write(engine_write),
        .engine_index(engine_index),
        .engine_value(engine_value),
        .restart_request(restart_request),
        .status_map_valid(status_map_valid),
        .status_map_copy(status_map_copy),
        .status_pair_active(status_pair_active),
        .status_paused(status_paused),
        .status_index(status_index),
        .status_rounds(status_rounds),
        .window_done(window_done),
        .memory_data(memory_data),
        .memory_data_valid(memory_data_valid)
    );

    // observation port and fft
    tic_obs_port u_obs (
        .clk(clk),
        .reset(reset_obs),
        .output_clear(output_clear),
        .instance_id(instance_id),
        .west_obs_data(west_obs_data),
        .west_obs_valid(west_obs_valid),
        .west_obs_chain(west_obs_chain),
        .west_frame(west_frame),
        .restart(restart),
        .loop_delay(loop_delay),
        .east_obs_data(east_obs_data),
        .east_obs_valid(east_obs_valid),
        .east_obs_chain(east_obs_chain),
        .east_frame(east_frame),
        .fft_advance(fft_advance),
        .fft_data(fft_data),
        .fft_position(fft_position),
        .fft_align(fft_align),
        .fft_complete(fft_complete),
        .fft_good(fft_good),
        .fft_last_bin(fft_last_bin)
    );

    tic_fft u_fft (
        .clk(clk),
        .reset(reset_fft),
        .gate_open(gate_open),
        .scan_en(scan_en),
        .restart(restart),
        .fft_advance(fft_advance),
        .fft_data(fft_data),
        .fft_position(fft_position),
        .fft_align(fft_align),
        .fft_complete(fft_complete),
        .fft_good(fft_good),
        .fft_last_bin(fft_last_bin),
        .bin_valid(bin_valid),
        .bin_position(bin_position),
        .bin_i(bin_i),
        .bin_q(bin_q),
        .bin_good(bin_good)
    );

    // adaptation
    tic_power u_power (
        .clk(clk),
        .reset(reset_power),
        .bin_valid(bin_valid),
        .bin_position(bin_position),
        .bin_i(bin_i),
        .bin_q(bin_q),
        .bin_good(bin_good),
        .restart(restart),
        .power_k(power_k),
        .power_settle(power_settle),
        .engine_read(engine_read),
        .engine_address(engine_address),
        .classify_read(classify_read),
        .classify_address(classify_address),
        .bank_data(bank_data),
        .reader_grant(reader_grant),
        .memory_read(memory_read),
        .packet_read_now(packet_read_now),
        .memory_map(memory_map),
        .memory_address(memory_address),
        .map_data(map_data),
        .memory_data(memory_data),
        .memory_data_valid(memory_data_valid),
        .window_done(window_done),
        .window_current(window_current)
    );

    tic_classifier u_classifier (
        .clk(clk),
        .reset(reset_classifier),
        .classify_threshold(classify_threshold),
        .classify_centre(classify_centre),
        .classify_start(classify_start),
        .classify_done(classify_done),
        .classify_read(classify_read),
        .classify_address(classify_address),
        .bank_data(bank_data),
        .engine_read(engine_read),
        .engine_address(engine_address),
        .map_data(map_data),
        .reader_grant(reader_grant),
        .packet_read_now(packet_read_now),
        .memory_map(memory_map),
        .memory_address(memory_address),
        .status_map_valid(status_map_valid),
        .status_map_copy(status_map_copy)
    );

    tic_update u_update (
        .clk(clk),
        .reset(reset_update),
        .adapt_enable(adapt_enable),
        .adapt_enable_written(adapt_enable_written),
        .window_k(window_k),
        .window_settle(window_settle),
        .step_gain(step_gain),
        .step_offset(step_offset),
        .step_skew(step_skew),
        .threshold(threshold),
        .centre(centre),
        .alarm_any(alarm_any),
        .base_gain(base_gain),
        .base_offset(base_offset),
        .base_skew(base_skew),
        .coefficient_written(coefficient_written),
        .engine_overwritten(engine_overwritten),
        .restart(restart),
        .window_current(window_current),
        .power_k(power_k),
        .power_settle(power_settle),
        .engine_read(engine_read),
        .engine_address(engine_address),
        .reader_grant(reader_grant),
        .bank_data(bank_data),
        .map_data(map_data),
        .classify_start(classify_start),
        .classify_done(classify_done),
        .classify_threshold(classify_threshold),
        .classify_centre(classify_centre),
        .override_active(override_active),
        .override_index(override_index),
        .override_value(override_value),
        .engine_write(engine_write),
        .engine_index(engine_index),
        .engine_value(engine_value),
        .restart_request(restart_request),
        .status_pair_active(status_pair_active),
        .status_paused(status_paused),
        .status_index(status_index),
        .status_rounds(status_rounds)
    );

endmodule
