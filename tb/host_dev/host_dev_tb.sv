`timescale 1ns / 1ps

module host_dev_tb;

    localparam integer QUIET = 300;
    localparam integer DEPTH = 16384;

    reg clk_eth = 1'b0, clk_dp = 1'b0, clk_hr = 1'b0;
    reg rst_eth = 1'b1, rst_dp = 1'b1, rst_hr = 1'b1;
    reg dp_clock_on = 1'b1;

    always #4 clk_eth = ~clk_eth;
    always #4.167 clk_dp = dp_clock_on ? ~clk_dp : clk_dp;
    always #5 clk_hr = ~clk_hr;

    reg         rx_valid = 1'b0, rx_first = 1'b0, rx_last = 1'b0, rx_error = 1'b0;
    reg  [7:0]  rx_data = 8'd0;
    reg  [31:0] rx_ip = 32'd0;
    reg  [15:0] rx_port = 16'd0;
    reg         tx_ready = 1'b1;
    wire        tx_valid, tx_first, tx_last;
    wire [7:0]  tx_data;
    wire [15:0] tx_length, tx_port;
    wire [31:0] tx_ip;

    wire        eth_wr, eth_rd, dp_wr, dp_rd, hr_wr, hr_rd;
    wire [23:0] eth_addr, dp_addr, hr_addr;
    wire [31:0] eth_wdata, dp_wdata, hr_wdata;
    reg  [31:0] eth_rdata, dp_rdata, hr_rdata;
    reg         corr_frozen = 1'b0, transient_frozen = 1'b0;
    reg         hr_strobe = 1'b0, hr_ready = 1'b0;

    wire [4:0]  host_reset;
    wire        auto_return, force_holdover;
    wire [15:0] gap;
    wire [31:0] return_time, tile_ip;
    wire [47:0] tile_mac;

    host_port #(.QUIET_CYCLES(QUIET), .TIMEOUT_CYCLES(64)) dut (
        .clk_eth(clk_eth), .rst_eth(rst_eth), .clk_dp(clk_dp), .rst_dp(rst_dp),
        .clk_hr(clk_hr), .rst_hr(rst_hr),
        .udp_rx_valid(rx_valid), .udp_rx_data(rx_data), .udp_rx_first(rx_first),
        .udp_rx_last(rx_last), .udp_rx_error(rx_error), .udp_rx_src_ip(rx_ip),
        .udp_rx_src_port(rx_port),
        .udp_tx_valid(tx_valid), .udp_tx_ready(tx_ready), .udp_tx_data(tx_data),
        .udp_tx_first(tx_first), .udp_tx_last(tx_last), .udp_tx_length(tx_length),
        .udp_tx_dst_ip(tx_ip), .udp_tx_dst_port(tx_port),
        .eth_reg_wr(eth_wr), .eth_reg_rd(eth_rd), .eth_reg_addr(eth_addr),
        .eth_reg_wdata(eth_wdata), .eth_reg_rdata(eth_rdata),
        .dp_reg_wr(dp_wr), .dp_reg_rd(dp_rd), .dp_reg_addr(dp_addr),
        .dp_reg_wdata(dp_wdata), .dp_reg_rdata(dp_rdata),
        .hr_reg_wr(hr_wr), .hr_reg_rd(hr_rd), .hr_reg_addr(hr_addr),
        .hr_reg_wdata(hr_wdata), .hr_reg_rdata(hr_rdata), .hr_reg_ready(hr_ready),
        .corr_frozen(corr_frozen), .transient_frozen(transient_frozen),
        .tile_number(8'd5), .health_in(16'd0), .domain_in_reset({3'd0, rst_hr, rst_dp}),
        .host_reset(host_reset), .supervisor_auto_return(auto_return),
        .supervisor_force_holdover(force_holdover), .supervisor_gap(gap),
        .supervisor_return(return_time), .tile_mac(tile_mac), .tile_ip(tile_ip)
    );

    // register targets: a word store per domain, read data and clk_hr ready two cycles after the strobe
    reg [31:0] dp_mem [0:255];
    reg [31:0] hr_mem [0:255];
    reg [31:0] dp_stage, hr_stage, eth_stage;
    integer dp_writes [0:255];
    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            dp_mem[i] = 32'd0;
            hr_mem[i] = 32'd0;
            dp_writes[i] = 0;
        end
    end

    always @(posedge clk_dp) begin
        if (dp_wr) begin
            dp_mem[dp_addr[9:2]] <= dp_wdata;
            dp_writes[dp_addr[9:2]] <= dp_writes[dp_addr[9:2]] + 1;
        end
        dp_stage <= dp_mem[dp_addr[9:2]];
        dp_rdata <= dp_stage;
    end

    always @(posedge clk_hr) begin
        if (hr_wr)
            hr_mem[hr_addr[9:2]] <= hr_wdata;
        hr_stage <= hr_mem[hr_addr[9:2]];
        hr_rdata <= hr_stage;
        hr_strobe <= hr_wr || hr_rd;
        hr_ready <= hr_strobe;
    end

    always @(posedge clk_eth) begin
        eth_stage <= {8'hE7, eth_addr};
        eth_rdata <= eth_stage;
    end

    // strobes never last longer than one cycle
    reg dp_wr_q, dp_rd_q;
    integer errors = 0;

    always @(posedge clk_dp) begin
        dp_wr_q <= dp_wr;
        dp_rd_q <= dp_rd;
        if ((dp_wr && dp_wr_q) || (dp_rd && dp_rd_q)) begin
            $display("ERROR: clk_dp strobe longer than one cycle at %0t", $time);
            errors = errors + 1;
        end
    end

    // engine accesses and register strobes, for the checks that nothing was executed
    integer counts [0:2];

    initial begin
        counts[0] = 0;
        counts[1] = 0;
        counts[2] = 0;
    end

    always @(posedge clk_eth)
        if (dut.acc_start)
            counts[0] <= counts[0] + 1;

    always @(posedge clk_dp)
        if (dp_wr || dp_rd)
            counts[1] <= counts[1] + 1;

    always @(posedge clk_hr)
        if (hr_wr || hr_rd)
            counts[2] <= counts[2] + 1;

    // stimulus and expected replies
    reg [15:0] stimulus [0:DEPTH-1];
    reg [15:0] expected [0:DEPTH-1];
    reg [1023:0] in_path, out_path;
    integer position, expect_position, replies, slow_phase;
    reg slow;
    reg [15:0] word, want;

    function [31:0] host_ip(input [3:0] host);
        host_ip = 32'hC0A8_0A01 + {28'd0, host};
    endfunction

    function [15:0] host_port_number(input [3:0] host);
        host_port_number = 16'd50000 + {12'd0, host};
    endfunction

    // reply checker
    integer length_left, scan;
    reg [31:0] expect_ip;
    reg [15:0] expect_port;

    always @(posedge clk_eth) begin
        slow_phase <= slow_phase + 1;
        tx_ready <= slow ? (slow_phase % 4 == 0) : 1'b1;

        if (tx_valid && tx_ready) begin
            if (expected[expect_position] === 16'hFFFF) begin
                $display("ERROR: reply byte %02x beyond the expected replies", tx_data);
                errors = errors + 1;
            end else begin
                if (expected[expect_position][15:12] == 4'h1) begin
                    expect_ip   = host_ip(expected[expect_position][3:0]);
                    expect_port = host_port_number(expected[expect_position][3:0]);
                    expect_position = expect_position + 1;
                end
                want = expected[expect_position];
                if (want[8]) begin
                    scan = expect_position;
                    while (!expected[scan][9])
                        scan = scan + 1;
                    length_left = scan - expect_position + 1;
                    if (!tx_first || tx_length != length_left[15:0] || tx_ip != expect_ip || tx_port != expect_port) begin
                        $display("ERROR: reply %0d starts with length %0d to %08x:%0d, expected %0d to %08x:%0d",
                                 replies, tx_length, tx_ip, tx_port, length_left, expect_ip, expect_port);
                        errors = errors + 1;
                    end
                end
                if ((tx_data != want[7:0] && !want[15]) || tx_first != want[8] || tx_last != want[9]) begin
                    $display("ERROR: reply %0d byte at word %0d is %02x first %0d last %0d, expected %04x",
                             replies, expect_position, tx_data, tx_first, tx_last, want);
                    errors = errors + 1;
                end
                if (want[15])
                    $display("reply %0d: unchecked byte %0d is %02x", replies, expect_position, tx_data);
                expect_position = expect_position + 1;
                if (tx_last)
                    replies = replies + 1;
            end
        end
    end

    // clk_dp reset pulse scheduled from the stimulus
    integer pulse_delay = -1;
    integer pulse_left = 0;
    reg held_reset = 1'b0, start_reset = 1'b1;

    always @(posedge clk_eth) begin
        if (pulse_delay > 0) begin
            pulse_delay <= pulse_delay - 1;
        end else if (pulse_delay == 0) begin
            pulse_delay <= -1;
            pulse_left  <= 20;
        end
        if (pulse_left > 0)
            pulse_left <= pulse_left - 1;
        rst_dp <= start_reset || held_reset || pulse_left > 0;
    end

    task automatic cycles(input integer count);
        integer k;
        for (k = 0; k < count; k = k + 1)
            @(posedge clk_eth);
    endtask

    integer wait_count;

    initial begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            stimulus[i] = 16'hFFFF;
            expected[i] = 16'hFFFF;
        end
        if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
            $display("ERROR: +in=FILE and +out=FILE are required");
            $finish;
        end
        $readmemh(in_path, stimulus);
        $readmemh(out_path, expected);
        if (stimulus[0] === 16'hFFFF) begin
            $display("ERROR: empty stimulus %0s", in_path);
            $finish;
        end

        position = 0;
        expect_position = 0;
        replies = 0;
        slow = 1'b0;
        slow_phase = 0;

        cycles(5);
        rst_eth     <= 1'b0;
        start_reset <= 1'b0;
        rst_hr      <= 1'b0;
        cycles(QUIET + 10);

        while (stimulus[position] !== 16'hFFFF) begin
            word = stimulus[position];
            position = position + 1;
            case (word[15:12])
                4'h0: begin
                    rx_valid <= 1'b1;
                    rx_data  <= word[7:0];
                    rx_first <= word[8];
                    rx_last  <= word[9];
                    @(posedge clk_eth);
                    rx_valid <= 1'b0;
                    rx_first <= 1'b0;
                    rx_last  <= 1'b0;
                    if (word[9])
                        cycles(16);
                end
                4'h1: begin
                    rx_ip   <= host_ip(word[3:0]);
                    rx_port <= host_port_number(word[3:0]);
                end
                4'h2: begin
                    case (word[11:0])
                        12'h001: begin
                            rst_eth <= 1'b1;
                            cycles(5);
                            rst_eth <= 1'b0;
                            @(posedge clk_eth);
                        end
                        12'h002: cycles(QUIET + 10);
                        12'h003: slow = 1'b1;
                        12'h004: slow = 1'b0;
                        12'h010: held_reset <= 1'b1;
                        12'h011: held_reset <= 1'b0;
                        12'h012: dp_clock_on = 1'b0;
                        12'h013: dp_clock_on = 1'b1;
                        12'h020: corr_frozen <= 1'b1;
                        12'h021: transient_frozen <= 1'b1;
                        12'h030: corr_frozen <= 1'b0;
                        12'h031: transient_frozen <= 1'b0;
                        default: begin
                            $display("ERROR: unknown control word %04x", word);
                            errors = errors + 1;
                        end
                    endcase
                end
                4'h3: cycles({20'd0, word[11:0]});
                4'h5, 4'h7: begin
                    if (word[15:12] == 4'h5 ? dp_writes[word[7:0]] != word[11:8] : dp_writes[word[7:0]] > word[11:8]) begin
                        $display("ERROR: clk_dp word %0d written %0d times, expected %s %0d",
                                 word[7:0], dp_writes[word[7:0]], word[15:12] == 4'h5 ? "exactly" : "at most", word[11:8]);
                        errors = errors + 1;
                    end
                end
                4'h6: pulse_delay = {20'd0, word[11:0]};
                4'h8: begin
                    if (word[11:8] == 4'hF) begin
                        counts[0] = 0;
                        counts[1] = 0;
                        counts[2] = 0;
                    end else if (word[11:8] > 4'd2) begin
                        $display("ERROR: unknown count word %04x", word);
                        errors = errors + 1;
                    end else begin
                        if (counts[word[9:8]] != word[7:0]) begin
                            $display("ERROR: %0d %0s since the last check, expected %0d", counts[word[9:8]],
                                     word[9:8] == 2'd0 ? "engine accesses" : word[9:8] == 2'd1 ? "clk_dp strobes"
                                                                                           : "clk_hr strobes",
                                     word[7:0]);
                            errors = errors + 1;
                        end
                        counts[word[9:8]] = 0;
                    end
                end
                4'h4: begin
                    wait_count = 0;
                    while (replies < word[11:0] && wait_count < 100000) begin
                        @(posedge clk_eth);
                        wait_count = wait_count + 1;
                    end
                    if (replies < word[11:0]) begin
                        $display("ERROR: %0d replies after %0d cycles, expected %0d", replies, wait_count, word[11:0]);
                        errors = errors + 1;
                    end
                end
                default: begin
                    $display("ERROR: unknown stimulus word %04x", word);
                    errors = errors + 1;
                end
            endcase
        end

        cycles(2000);
        if (expected[expect_position] !== 16'hFFFF) begin
            $display("ERROR: %0d replies received, more were expected", replies);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0s: %0d replies", in_path, replies);
        else
            $display("FAIL %0s: %0d errors", in_path, errors);
        $finish;
    end

endmodule
