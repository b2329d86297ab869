module io_ring_top (
`include "tile_ports.svh"
);

    logic clk_dp, clk_eth, clk_hr, clk_hr_90, clk_cap_l, clk_cap_r;
    logic [1:0] bclk_monitor;
    logic station_lock, local_lock, hold_lock;

    // local reset from the local pll lock
    logic [3:0] eth_reset_count = '0;
    logic rst_eth;

    always_ff @(posedge clk_eth) begin
        if (!local_lock) eth_reset_count <= '0;
        else if (eth_reset_count != 4'hf) eth_reset_count <= eth_reset_count + 4'd1;
    end

    assign rst_eth = eth_reset_count != 4'hf;

    logic rst_dp;

    io_reset_sync dp_reset (.clk(clk_dp), .rst_async(!station_lock), .rst(rst_dp));

    logic capture_start, select_hold, auto_realign;
    logic [1:0] capture_busy, capture_done, capture_error;
    logic [5:0] capture_error_code;
    logic [27:0] train_tap;
    logic [31:0] train_eye;
    logic [15:0] train_edge;
    logic [3:0] train_slips;

    always_ff @(posedge clk_eth) begin
        capture_start <= eth_reset_count == 4'he;
        select_hold   <= pps;
        auto_realign  <= 1'b1;
    end

    logic tick, capture_valid, tick_locked, tick_missing, tick_slip;
    logic [191:0] sample;
    logic [1:0] side_base_l, side_base_r, side_running, side_word_error, side_frame_error, side_step;
    logic [3:0] write_phase;
    logic [23:0] link_word;

    io_ring ring (
        .adc_bclk, .adc_fclk, .adc_d, .station_clk, .osc_clk, .link_d, .link_clk,
        .clk_dp, .clk_eth, .clk_hr, .clk_hr_90, .clk_cap_l, .clk_cap_r, .bclk_monitor,
        .station_lock, .local_lock, .hold_lock,
        .rst_eth, .select_hold, .capture_start, .auto_realign,
        .cap_reset_l(rgmii_rxd[0]), .cap_reset_r(rgmii_rxd[1]),
        .capture_busy, .capture_done, .capture_error, .capture_error_code,
        .train_tap, .train_eye, .train_edge, .train_slips,
        .rst_dp, .tick, .sample, .side_base_l, .side_base_r, .capture_valid,
        .side_running, .side_word_error, .side_frame_error, .side_step, .write_phase,
        .tick_locked, .tick_missing, .tick_slip, .link_word
    );

    // fold everything the ring reports into the link word so that nothing is removed
    always_ff @(posedge clk_dp) begin
        logic [23:0] fold;
        fold = {side_base_l, side_base_r, side_running, side_word_error, side_frame_error,
                side_step, write_phase, tick, capture_valid, tick_locked, tick_missing,
                tick_slip, 3'd0};
        for (int i = 0; i < 8; i++) fold ^= sample[24*i +: 24];
        link_word <= fold;
    end

    logic [4:0] status_index;
    logic [127:0] status_bits;

    assign status_bits = {train_tap, train_eye, train_edge, train_slips, capture_error_code,
                          capture_busy, capture_done, capture_error, 32'd0};

    always_ff @(posedge clk_eth) begin
        status_index <= status_index + 5'd1;
        led <= {status_bits[4*status_index +: 3], ^bclk_monitor};
    end

    // remaining board pins are idle in this build
    assign adc_sclk    = 1'b0;
    assign adc_sdio    = 1'bz;
    assign adc_cs_n    = '1;
    logic [1:0] cap_count_l, cap_count_r;

    always_ff @(posedge clk_cap_l) cap_count_l <= cap_count_l + 2'd1;
    always_ff @(posedge clk_cap_r) cap_count_r <= cap_count_r + 2'd1;

    assign rgmii_txc    = cap_count_l[1];
    assign rgmii_tx_ctl = cap_count_r[1];
    assign rgmii_txd    = {clk_hr, clk_hr_90, hold_lock, rgmii_rx_ctl ^ rgmii_rxc ^ ^rgmii_rxd[3:2]};
    assign mdc         = 1'b0;
    assign mdio        = 1'bz;
    assign phy_reset_n = 1'b0;
    assign hr_ck       = 1'b0;
    assign hr_ck_n     = 1'b1;
    assign hr_cs_n     = 1'b1;
    assign hr_rwds     = 1'bz;
    assign hr_dq       = 'z;
    assign hr_reset_n  = ^spare;

endmodule
