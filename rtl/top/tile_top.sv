module tile_top #(
    parameter int TICKS_PER_SECOND = 30_000_000,
    parameter int PPS_LAG = 10,
    parameter int SUPERVISOR_GATE_CYCLES = 125_000,
    parameter int SUPERVISOR_LOCK_TIMEOUT = 1_250_000,
    parameter int CHAN_LATENCY = 28,
    parameter int QUIET_CYCLES = 250_000_000,
    parameter int CAPTURE_START_WAIT = 1024,
    parameter int TRANSIENT_RING_BITS = 23,
    parameter int PHY_RESET_CYCLES = 1_250_000
) (
`include "tile_ports.svh"
);

    // clocks, capture and link lanes
    logic         clk_dp, clk_eth, clk_eth_90, clk_hr, clk_hr_90, clk_cap_l, clk_cap_r;
    logic [1:0]   bclk_monitor;
    logic         station_lock, local_lock, hold_lock;
    logic         rst_eth, rst_dp, rst_hr, rst_mac;
    logic         select_hold, capture_start, auto_realign;
    logic         cap_reset_l, cap_reset_r;
    logic [1:0]   capture_busy, capture_done, capture_error;
    logic [5:0]   capture_error_code;
    logic [27:0]  train_tap;
    logic [31:0]  train_eye;
    logic [15:0]  train_edge;
    logic [3:0]   train_slips;
    logic         tick;
    logic [191:0] sample;
    logic [1:0]   side_base_l, side_base_r;
    logic         capture_valid;
    logic [1:0]   side_running, side_word_error, side_frame_error, side_step;
    logic [3:0]   write_phase;
    logic         tick_locked, tick_missing, tick_slip;
    logic [23:0]  link_word;

    io_ring ring (
        .adc_bclk, .adc_fclk, .adc_d, .station_clk, .osc_clk, .link_d, .link_clk,
        .clk_dp, .clk_eth, .clk_eth_90, .clk_hr, .clk_hr_90, .clk_cap_l, .clk_cap_r,
        .bclk_monitor, .station_lock, .local_lock, .hold_lock,
        .rst_eth, .select_hold, .capture_start, .auto_realign,
        .cap_reset_l, .cap_reset_r,
        .capture_busy, .capture_done, .capture_error, .capture_error_code,
        .train_tap, .train_eye, .train_edge, .train_slips,
        .rst_dp, .tick, .sample, .side_base_l, .side_base_r, .capture_valid,
        .side_running, .side_word_error, .side_frame_error, .side_step,
        .write_phase, .tick_locked, .tick_missing, .tick_slip,
        .link_word
    );

    // power-on and domain resets
    logic [4:0] host_reset;
    logic       host_capture_start;
    logic       dp_reset_req, cap_reset_req_l, cap_reset_req_r;
    logic       timing_lost_eth;
    logic [2:0] supervisor_state;

    // tile number straps, latched before the first clk_eth and clk_dp resets end
    logic [7:0] board_tile;
    logic       board_ready, link_down;

    board_straps straps (.clk(clk_eth), .local_lock, .strap, .board_tile, .board_ready);

    io_reset_sync eth_reset (.clk(clk_eth), .rst_async(!local_lock || !board_ready), .rst(rst_eth));
    io_reset_sync dp_reset (.clk(clk_dp), .rst_async(!local_lock || !board_ready || dp_reset_req || host_reset[0]), .rst(rst_dp));

    // clk_dp reset tree
    // Every datapath unit takes its own copy of the reset, so that the reset
    // crosses the die in a cycle of its own. The copies carry keep because
    // synthesis merges identical flops. The capture ring, the host bridge and
    // the transient buffer take rst_dp itself, because they must see a reset
    // asserted while clk_dp is stopped.
    localparam int DP_RESET_COPIES = 14;
    logic [DP_RESET_COPIES-1:0] rst_dp_unit;

    for (genvar u = 0; u < DP_RESET_COPIES; u++) begin : g_dp_reset
        (* keep *) always_ff @(posedge clk_dp) rst_dp_unit[u] <= rst_dp;
    end
    io_reset_sync hr_reset (.clk(clk_hr), .rst_async(!local_lock || host_reset[1]), .rst(rst_hr));
    io_reset_sync mac_reset (.clk(clk_eth), .rst_async(!local_lock || host_reset[4] || link_down), .rst(rst_mac));

    // capture resets are clk_eth levels into the sequencers
    always_ff @(posedge clk_eth) begin
        cap_reset_l <= rst_eth || cap_reset_req_l || host_reset[2];
        cap_reset_r <= rst_eth || cap_reset_req_r || host_reset[3];
    end

    // capture start, once after power-on and on host request
    localparam logic [2:0] SUPERVISOR_STATION = 3'd4;

    io_capture_start #(
        .WAIT_CYCLES(CAPTURE_START_WAIT)
    ) capture_starter (
        .clk(clk_eth), .rst(rst_eth), .station(supervisor_state == SUPERVISOR_STATION),
        .host_start(host_capture_start), .capture_start
    );

    // clock supervisor
    logic [31:0] return_cycles;
    logic        clear_counters, station_present, dp_clock_steady;
    logic        supervisor_auto_return, supervisor_force_holdover, supervisor_return_now;
    logic [15:0] supervisor_gap;
    logic [19:0] station_khz;
    logic [79:0] bit_clk_khz;
    logic [3:0]  bit_clk_present;
    logic [15:0] loss_count, lock_fail_count, restart_count;
    logic [63:0] bit_clk_loss_count;

    clock_supervisor #(
        .GATE_CYCLES(SUPERVISOR_GATE_CYCLES),
        .LOCK_TIMEOUT_CYCLES(SUPERVISOR_LOCK_TIMEOUT)
    ) supervisor (
        .clk(clk_eth), .rst(rst_eth),
        .station_clk, .station_lock, .bit_clk(adc_bclk),
        .return_cycles, .clear_counters,
        .gap_cycles(supervisor_gap), .auto_return(supervisor_auto_return),
        .force_hold(supervisor_force_holdover), .return_now(supervisor_return_now),
        .ref_select_hold(select_hold), .dp_clock_steady, .timing_lost(timing_lost_eth),
        .dp_reset_req, .cap_reset_req_l, .cap_reset_req_r,
        .state(supervisor_state), .station_present, .station_khz, .bit_clk_khz,
        .bit_clk_present, .loss_count, .lock_fail_count, .restart_count,
        .bit_clk_loss_count
    );

    // datapath register bus
    logic        dp_reg_wr, dp_reg_rd;
    logic [23:0] dp_reg_addr;
    logic [31:0] dp_reg_wdata, dp_reg_rdata;
    logic [4:0]  unit_wr, unit_rd;
    logic [23:0] unit_addr;
    logic [31:0] unit_wdata;
    logic [31:0] unit_rdata [5];
    logic [31:0] arm_second;
    logic        arm, lo_inverted, flag_inverted;
    logic [15:0] tile_number;

    // timebase
    logic [11:0] wr_addr_l, wr_addr_r, blk_addr;
    logic        blk_start, eval_start;
    logic [47:0] eval_count;
    logic        spectrum_done, spectrum_valid, spectrum_timing_lost;
    logic [47:0] spectrum_count;
    logic        running, armed, timing_lost, clock_lost_sync, pps_error, tick_error;
    logic [47:0] count, first_count;
    logic [9:0]  first_offset;
    logic [31:0] pps_count;
    logic        cap_error, phase_error;

    // a side that is not running delivers no samples, so its spectra are disturbed
    assign cap_error   = (|side_word_error) || (|side_frame_error) || tick_slip || tick_missing ||
                         !capture_valid;
    assign phase_error = |side_step;

    timebase #(
        .TICKS_PER_SECOND(TICKS_PER_SECOND),
        .PPS_LAG(PPS_LAG)
    ) time_base (
        .clk(clk_dp), .rst(rst_dp_unit[0]),
        .tick, .pps, .side_base_l, .side_base_r, .phase_error, .cap_error,
        .clock_lost(timing_lost_eth),
        .arm_second, .arm,
        .wr_addr_l, .wr_addr_r, .blk_start, .blk_addr, .eval_start, .eval_count,
        .spectrum_done, .spectrum_count, .spectrum_valid, .spectrum_timing_lost,
        .running, .armed, .timing_lost, .clock_lost_sync, .pps_error, .tick_error,
        .count, .first_count, .first_offset, .pps_count
    );

    // coarse delay and polyphase filter
    logic [127:0] delay, delay_active;
    logic         pfb_valid, pfb_first;
    logic [35:0]  pfb_re, pfb_im;

    pfb filter (
        .clk(clk_dp), .rst(rst_dp_unit[1]),
        .tick, .sample, .wr_addr_l, .wr_addr_r,
        .blk_start, .blk_addr, .delay,
        .pfb_valid, .pfb_first, .pfb_re, .pfb_im,
        .delay_active
    );

    // two FFTs
    logic [1:0]        fft_valid, fft_first;
    logic [1:0][17:0]  fft_re, fft_im;
    logic [1:0][9:0]   fft_pos;
    logic [1:0][1:0]   fft_ant;

    logic [1:0]        fft_out_valid, fft_out_first;
    logic [1:0][17:0]  fft_out_re, fft_out_im;
    logic [1:0][9:0]   fft_out_pos;
    logic [1:0][1:0]   fft_out_ant;

    for (genvar f = 0; f < 2; f++) begin : g_fft
        fft_r22 fft (
            .clk(clk_dp), .rst(rst_dp_unit[2 + f]),
            .in_valid(pfb_valid), .in_first(pfb_first),
            .in_re(pfb_re[18*f +: 18]), .in_im(pfb_im[18*f +: 18]),
            .fft_valid(fft_out_valid[f]), .fft_first(fft_out_first[f]),
            .fft_re(fft_out_re[f]), .fft_im(fft_out_im[f]),
            .fft_pos(fft_out_pos[f]), .fft_ant(fft_out_ant[f])
        );
    end

    // the FFTs sit at the sides and the channel memory in the middle
    logic [1:0]        fft_mid_valid, fft_mid_first;
    logic [1:0][17:0]  fft_mid_re, fft_mid_im;
    logic [1:0][9:0]   fft_mid_pos;
    logic [1:0][1:0]   fft_mid_ant;

    always_ff @(posedge clk_dp) begin
        if (rst_dp_unit[4]) begin
            fft_mid_valid <= '0;
            fft_mid_first <= '0;
            fft_valid     <= '0;
            fft_first     <= '0;
        end else begin
            fft_mid_valid <= fft_out_valid;
            fft_mid_first <= fft_out_first;
            fft_valid     <= fft_mid_valid;
            fft_first     <= fft_mid_first;
        end
        fft_mid_re  <= fft_out_re;
        fft_mid_im  <= fft_out_im;
        fft_mid_pos <= fft_out_pos;
        fft_mid_ant <= fft_out_ant;
        fft_re      <= fft_mid_re;
        fft_im      <= fft_mid_im;
        fft_pos     <= fft_mid_pos;
        fft_ant     <= fft_mid_ant;
    end

    // channel memory
    logic        rd_start;
    logic [47:0] rd_count;
    logic        ch_valid, ch_first;
    logic [8:0]  ch_bin;
    logic [2:0]  ch_ant;
    logic [16:0] ch_x_re, ch_x_im, ch_y_re, ch_y_im;
    logic [47:0] ch_count;
    logic [2:0]  ch_flags;
    logic        err_tag, err_overrun;

    chanmem #(
        .CHAN_LATENCY(CHAN_LATENCY)
    ) channels (
        .clk(clk_dp), .rst(rst_dp_unit[5]),
        .sp_push(spectrum_done), .sp_count(spectrum_count),
        .sp_flags({spectrum_timing_lost, flag_inverted, spectrum_valid}),
        .fft_valid, .fft_first, .fft_re, .fft_im, .fft_pos, .fft_ant,
        .rd_start, .rd_count,
        .ch_valid, .ch_first, .ch_bin, .ch_ant,
        .ch_x_re(ch_x_re), .ch_x_im(ch_x_im), .ch_y_re(ch_y_re), .ch_y_im(ch_y_im), .ch_count, .ch_flags,
        .err_tag, .err_overrun
    );

    // phasor generator
    logic                w_valid, w_first, w_delay_limit;
    logic [7:0][15:0]    w_re, w_im;

    logic                phasor_reg_wr, phasor_reg_rd;
    logic [23:0]         phasor_reg_addr;
    logic [31:0]         phasor_reg_wdata, phasor_reg_rdata, phasor_rdata;
    logic [1:0]          phasor_reg_hit;

    // window hits: control page 0x00_4000, bank page 0x01_0000
    dp_reg_slice #(
        .HITS(2), .HIT_MASK({24'hFF_F000, 24'hFF_F000}), .HIT_VALUE({24'h01_0000, 24'h00_4000})
    ) phasor_slice (
        .clk(clk_dp), .rst(rst_dp_unit[6]),
        .bus_wr(unit_wr[0] || unit_wr[1]), .bus_rd(unit_rd[0] || unit_rd[1]),
        .bus_addr(unit_addr), .bus_wdata(unit_wdata), .bus_rdata(phasor_rdata),
        .reg_wr(phasor_reg_wr), .reg_rd(phasor_reg_rd), .reg_addr(phasor_reg_addr),
        .reg_wdata(phasor_reg_wdata), .reg_hit(phasor_reg_hit), .reg_rdata(phasor_reg_rdata)
    );

    phasor_gen #(
        .PHASOR_LATENCY(CHAN_LATENCY),
        .DECODED_HITS(1)
    ) phasors (
        .clk(clk_dp), .rst(rst_dp_unit[7]),
        .reg_wr(phasor_reg_wr), .reg_rd(phasor_reg_rd),
        .reg_addr(phasor_reg_addr), .reg_wdata(phasor_reg_wdata), .reg_rdata(phasor_reg_rdata),
        .reg_hit(phasor_reg_hit),
        .inverted(lo_inverted),
        .eval_start, .eval_count, .delay,
        .rd_start, .rd_count,
        .w_valid, .w_first, .w_re, .w_im, .w_delay_limit
    );

    assign unit_rdata[0] = phasor_rdata;
    assign unit_rdata[1] = phasor_rdata;

    // beam lanes and requantizer
    logic        bw_valid, bw_first, bw_sat;
    logic [15:0] bw_data;
    logic [47:0] bw_count;
    logic [3:0]  bw_flags;
    logic        err_align;
    logic [1:0]  cal_beam;
    logic        cal_valid, cal_first;
    logic [8:0]  cal_bin;
    logic [2:0]  cal_ant;
    logic signed [33:0] cal_x_re, cal_x_im, cal_y_re, cal_y_im;
    logic        beam_reg_wr, beam_reg_rd;
    logic [23:0] beam_reg_addr;
    logic [31:0] beam_reg_wdata, beam_reg_rdata, beam_rdata;

    // the saturation counters sit in the link window, so the beam lanes see both strobes
    dp_reg_slice beam_slice (
        .clk(clk_dp), .rst(rst_dp_unit[8]),
        .bus_wr(unit_wr[2] || unit_wr[3]), .bus_rd(unit_rd[2] || unit_rd[3]),
        .bus_addr(unit_addr), .bus_wdata(unit_wdata), .bus_rdata(beam_rdata),
        .reg_wr(beam_reg_wr), .reg_rd(beam_reg_rd), .reg_addr(beam_reg_addr),
        .reg_wdata(beam_reg_wdata), .reg_hit(), .reg_rdata(beam_reg_rdata)
    );

    assign unit_rdata[2] = beam_rdata;
    assign unit_rdata[3] = beam_rdata;

    beam beams (
        .clk(clk_dp), .rst(rst_dp_unit[9]),
        .ch_valid, .ch_first, .ch_bin, .ch_ant,
        .ch_x_re(ch_x_re), .ch_x_im(ch_x_im), .ch_y_re(ch_y_re), .ch_y_im(ch_y_im), .ch_count, .ch_flags,
        .w_valid, .w_first, .w_re, .w_im, .w_delay_limit,
        .bw_valid, .bw_first, .bw_data, .bw_sat, .bw_count, .bw_flags,
        .cal_beam, .cal_valid, .cal_first, .cal_bin, .cal_ant,
        .cal_x_re, .cal_x_im, .cal_y_re, .cal_y_im,
        .reg_wr(beam_reg_wr), .reg_rd(beam_reg_rd), .reg_addr(beam_reg_addr),
        .reg_wdata(beam_reg_wdata), .reg_rdata(beam_reg_rdata),
        .err_align
    );

    // link framer
    link_framer framer (
        .clk(clk_dp), .rst(rst_dp_unit[10]),
        .bw_valid, .bw_first, .bw_data, .bw_sat, .bw_count, .bw_flags,
        .timing_lost, .tile_number,
        .link_word
    );

    // calibration correlator
    logic        corr_reg_wr, corr_reg_rd, corr_frozen, err_stream;
    logic [23:0] corr_reg_addr;
    logic [31:0] corr_reg_wdata, corr_reg_rdata, corr_rdata;
    logic [1:0]  corr_reg_hit;

    // window hits: accumulators 0x04_0000, control page 0x06_0000
    dp_reg_slice #(
        .HITS(2), .HIT_MASK({24'hFF_FF80, 24'hFE_0000}), .HIT_VALUE({24'h06_0000, 24'h04_0000})
    ) corr_slice (
        .clk(clk_dp), .rst(rst_dp_unit[11]),
        .bus_wr(unit_wr[4]), .bus_rd(unit_rd[4]),
        .bus_addr(unit_addr), .bus_wdata(unit_wdata), .bus_rdata(corr_rdata),
        .reg_wr(corr_reg_wr), .reg_rd(corr_reg_rd), .reg_addr(corr_reg_addr),
        .reg_wdata(corr_reg_wdata), .reg_hit(corr_reg_hit), .reg_rdata(corr_reg_rdata)
    );

    assign unit_rdata[4] = corr_rdata;

    correlator #(.DECODED_HITS(1)) calibration (
        .clk(clk_dp), .rst(rst_dp_unit[12]),
        .ch_first, .ch_count, .ch_flags,
        .cal_valid, .cal_first, .cal_bin, .cal_ant,
        .cal_x_re, .cal_x_im, .cal_y_re, .cal_y_im,
        .cal_beam, .frozen(corr_frozen),
        .reg_wr(corr_reg_wr), .reg_rd(corr_reg_rd), .reg_addr(corr_reg_addr),
        .reg_wdata(corr_reg_wdata), .reg_rdata(corr_reg_rdata), .reg_hit(corr_reg_hit),
        .err_stream
    );

    // clk_eth status fields of the datapath registers, copied whole
    logic [1:0]  capture_busy_dp, capture_done_dp, capture_error_dp;
    logic [5:0]  capture_error_code_dp;
    logic [27:0] train_tap_dp;
    logic [31:0] train_eye_dp;
    logic [15:0] train_edge_dp;
    logic [3:0]  train_slips_dp;
    logic [2:0]  supervisor_state_dp;

    status_cross #(
        .WIDTH(95)
    ) status_copy (
        .clk_source(clk_eth),
        .source({supervisor_state, train_slips, train_edge, train_eye, train_tap, capture_error_code,
                 capture_error, capture_done, capture_busy}),
        .clk_target(clk_dp),
        .target({supervisor_state_dp, train_slips_dp, train_edge_dp, train_eye_dp, train_tap_dp,
                 capture_error_code_dp, capture_error_dp, capture_done_dp, capture_busy_dp})
    );

    // datapath registers
    logic [8*32-1:0] cap_status;

    assign cap_status = {
        {16'd0, train_edge_dp},
        train_eye_dp,
        {4'd0, train_tap_dp},
        {20'd0, train_slips_dp, write_phase, side_step, side_frame_error},
        {22'd0, side_word_error, side_running, side_base_r, side_base_l, capture_valid, tick_locked},
        {26'd0, capture_error_code_dp},
        {26'd0, capture_error_dp, capture_done_dp, capture_busy_dp},
        {30'd0, tick_missing, tick_slip}
    };

    dp_regs #(
        .CAP_WORDS(8)
    ) registers (
        .clk(clk_dp), .rst(rst_dp_unit[13]),
        .reg_wr(dp_reg_wr), .reg_rd(dp_reg_rd), .reg_addr(dp_reg_addr),
        .reg_wdata(dp_reg_wdata), .reg_rdata(dp_reg_rdata),
        .unit_wr, .unit_rd, .unit_addr, .unit_wdata,
        .unit_rdata({unit_rdata[4], unit_rdata[3], unit_rdata[2], unit_rdata[1], unit_rdata[0]}),
        .board_tile, .eval_start, .blk_start,
        .arm_second, .arm, .tile_number, .lo_inverted, .flag_inverted,
        .running, .armed, .timing_lost, .clock_lost_sync, .pps_error,
        .phase_error, .cap_error, .tick_error, .side_base_l, .side_base_r,
        .count, .first_count, .first_offset, .pps_count,
        .domain_status({rst_hr, rst_mac, 1'b0, supervisor_state_dp, station_lock, local_lock}),
        .unit_status({4'd0, err_stream, err_align, err_overrun, err_tag}),
        .cap_status, .delay_active
    );

    // Ethernet port
    logic        udp_rx_valid, udp_rx_first, udp_rx_last, udp_rx_error;
    logic [7:0]  udp_rx_data;
    logic [31:0] udp_rx_src_ip;
    logic [15:0] udp_rx_src_port;
    logic        udp_tx_valid, udp_tx_ready, udp_tx_first, udp_tx_last;
    logic [7:0]  udp_tx_data;
    logic [15:0] udp_tx_length, udp_tx_dst_port;
    logic [31:0] udp_tx_dst_ip;
    logic [47:0] tile_mac;
    logic [31:0] tile_ip;
    logic        eth_reg_wr, eth_reg_rd;
    logic [23:0] eth_reg_addr;
    logic [31:0] eth_reg_wdata, eth_reg_rdata, port_rdata, status_rdata;

    eth_port ethernet (
        .clk_eth, .clk_eth_90, .rst_eth, .mac_rst(rst_mac),
        .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
        .tile_mac, .tile_ip,
        .udp_rx_valid, .udp_rx_data, .udp_rx_first, .udp_rx_last, .udp_rx_error,
        .udp_rx_src_ip, .udp_rx_src_port,
        .udp_tx_valid, .udp_tx_ready, .udp_tx_data, .udp_tx_first, .udp_tx_last,
        .udp_tx_length, .udp_tx_dst_ip, .udp_tx_dst_port,
        .reg_wr(eth_reg_wr), .reg_rd(eth_reg_rd), .reg_addr(eth_reg_addr),
        .reg_wdata(eth_reg_wdata), .reg_rdata(port_rdata)
    );

    // register protocol engine and bridge
    logic        hr_reg_wr, hr_reg_rd;
    logic [23:0] hr_reg_addr;
    logic [31:0] hr_reg_wdata, hr_reg_rdata;
    logic        hr_reg_ready, transient_frozen;
    logic [15:0] health, link_loss_count;
    logic [31:0] capture_error_count;
    logic        link_lost;

    board_health health_bits (
        .clk(clk_eth), .rst(rst_eth), .clk_dp,
        .timing_lost(timing_lost_eth), .station_present, .station_lock, .hold_lock,
        .bit_clk_present, .capture_error, .link_down, .link_lost,
        .side_running, .dp_timing_lost(timing_lost), .dp_running(running),
        .dp_unit_error({err_stream, err_align, err_overrun, err_tag}),
        .clear_counters, .health, .link_loss_count, .capture_error_count
    );

    host_port #(
        .QUIET_CYCLES(QUIET_CYCLES),
        .DP_READ_LATENCY(6)
    ) host (
        .clk_eth, .rst_eth, .clk_dp, .rst_dp, .clk_hr, .rst_hr,
        .udp_rx_valid, .udp_rx_data, .udp_rx_first, .udp_rx_last, .udp_rx_error,
        .udp_rx_src_ip, .udp_rx_src_port,
        .udp_tx_valid, .udp_tx_ready, .udp_tx_data, .udp_tx_first, .udp_tx_last,
        .udp_tx_length, .udp_tx_dst_ip, .udp_tx_dst_port,
        .eth_reg_wr, .eth_reg_rd, .eth_reg_addr, .eth_reg_wdata, .eth_reg_rdata,
        .dp_reg_wr, .dp_reg_rd, .dp_reg_addr, .dp_reg_wdata, .dp_reg_rdata,
        .hr_reg_wr, .hr_reg_rd, .hr_reg_addr, .hr_reg_wdata, .hr_reg_rdata, .hr_reg_ready,
        .corr_frozen, .transient_frozen,
        .tile_number(board_tile), .health_in(health),
        .domain_in_reset({rst_mac, cap_reset_r, cap_reset_l, rst_hr, rst_dp}), .dp_clock_steady,
        .host_reset, .supervisor_auto_return, .supervisor_force_holdover, .supervisor_return_now,
        .supervisor_gap, .supervisor_return(return_cycles),
        .tile_mac, .tile_ip
    );

    // transient buffer
    transient_buffer #(.RING_BITS(TRANSIENT_RING_BITS)) transient (
        .clk_dp, .rst_dp, .tick, .sample, .side_base_l, .side_base_r, .blk_start, .count,
        .running, .timing_lost,
        .clk_hr, .clk_hr_90, .rst_hr,
        .hr_ck, .hr_ck_n, .hr_cs_n, .hr_rwds, .hr_dq, .hr_reset_n,
        .reg_wr(hr_reg_wr), .reg_rd(hr_reg_rd), .reg_addr(hr_reg_addr), .reg_wdata(hr_reg_wdata),
        .reg_rdata(hr_reg_rdata), .reg_ready(hr_reg_ready), .frozen(transient_frozen)
    );

    // adc serial port
    logic        adc_start, adc_busy, adc_sdio_out, adc_sdio_enable;
    logic [18:0] adc_command;
    logic [31:0] adc_write_data, adc_read_data;

    adc_spi_master adc_port (
        .clk(clk_eth), .rst(rst_eth),
        .start(adc_start), .command(adc_command), .write_data(adc_write_data),
        .busy(adc_busy), .read_data(adc_read_data),
        .sclk(adc_sclk), .sdio_out(adc_sdio_out), .sdio_enable(adc_sdio_enable),
        .sdio_in(adc_sdio), .cs_n(adc_cs_n)
    );

    assign adc_sdio = adc_sdio_enable ? adc_sdio_out : 1'bz;

    // phy management and link poll
    logic        mdio_start, mdio_busy, mdio_out, mdio_enable, phy_release;
    logic [26:0] mdio_command;
    logic [4:0]  mdio_poll_address;
    logic [15:0] mdio_read_data, mdio_poll_status;

    mdio_master #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_DELAY_SETUP(1'b1)) phy_management (
        .clk(clk_eth), .rst(rst_eth),
        .start(mdio_start), .command(mdio_command), .poll_address(mdio_poll_address),
        .busy(mdio_busy), .read_data(mdio_read_data), .poll_status(mdio_poll_status),
        .link_down, .link_lost, .phy_release,
        .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio)
    );

    assign mdio        = mdio_enable ? mdio_out : 1'bz;
    assign phy_reset_n = local_lock && phy_release;

    // clk_eth status and capture control
    tile_eth_regs eth_status (
        .clk(clk_eth), .rst(rst_eth),
        .reg_wr(eth_reg_wr), .reg_rd(eth_reg_rd), .reg_addr(eth_reg_addr),
        .reg_wdata(eth_reg_wdata), .reg_rdata(status_rdata),
        .capture_start(host_capture_start), .auto_realign,
        .supervisor_state, .station_present, .station_khz, .bit_clk_khz, .bit_clk_present,
        .loss_count, .lock_fail_count, .restart_count, .bit_clk_loss_count, .clear_counters,
        .link_loss_count, .capture_error_count,
        .capture_busy, .capture_done, .capture_error, .capture_error_code,
        .train_tap, .train_eye, .train_edge, .train_slips,
        .adc_start, .adc_command, .adc_write_data, .adc_busy, .adc_read_data,
        .mdio_start, .mdio_command, .mdio_poll_address, .mdio_busy, .mdio_read_data,
        .mdio_poll_status, .link_down, .phy_release
    );

    assign eth_reg_rdata = port_rdata | status_rdata;

    // ports of later units held idle
    assign led         = {timing_lost, running, station_lock, local_lock};

endmodule
