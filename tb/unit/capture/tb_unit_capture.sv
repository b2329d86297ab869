`timescale 1ps / 1fs

module tb_unit_capture;

    localparam integer STATION_HALF = 16667;
    localparam integer OSC_HALF = 20000;
    localparam integer CASE_WORDS = 8;
    localparam integer MAX_CASES = 16;
    localparam integer TICKS_PER_CASE = 400;

    reg station_clk = 1'b0;
    reg osc_clk = 1'b0;

    always #(STATION_HALF) station_clk = ~station_clk;
    always #(OSC_HALF) osc_clk = ~osc_clk;

    // station edges and sample index
    reg [7:0] station_count = 8'd0;
    reg [7:0] adc_index = 8'd0;

    always @(posedge station_clk) station_count <= station_count + 8'd1;
    always @(negedge station_clk) adc_index <= adc_index + 8'd1;

    // four adc models, input number in bits 11:8 and sample index in bits 7:0
    integer    adc_delay [0:3];
    wire [3:0] adc_dco, adc_fco;
    wire [15:0] adc_lanes;
    reg  [3:0] fclk_hold_low = 4'd0;
    reg  [3:0] bclk_stop = 4'd0;

    genvar g;
    for (g = 0; g < 4; g = g + 1) begin : g_adc
        wire [47:0] word = {4'(4 * g + 3), adc_index, 4'(4 * g + 2), adc_index,
                            4'(4 * g + 1), adc_index, 4'(4 * g), adc_index};

        adc_serializer #(.LATENCY(8), .SEED(11 + g)) adc (
            .sample_clk(station_clk), .samples(word),
            .delay_ps(adc_delay[g]), .jitter_ps(30),
            .dco(adc_dco[g]), .fco(adc_fco[g]), .lanes(adc_lanes[4 * g +: 4])
        );
    end

    wire [3:0] adc_bclk = adc_dco & ~bclk_stop;
    wire [3:0] adc_fclk = adc_fco & ~fclk_hold_low;

    // design under test
    wire [5:0]   link_d;
    wire         link_clk, clk_dp, clk_eth, clk_hr, clk_hr_90, clk_cap_l, clk_cap_r;
    wire [1:0]   bclk_monitor;
    wire         station_lock, local_lock, hold_lock;
    reg          rst_eth = 1'b1;
    reg          capture_start = 1'b0;
    reg          auto_realign = 1'b0;
    wire [1:0]   capture_busy, capture_done, capture_error;
    wire [5:0]   capture_error_code;
    wire [27:0]  train_tap;
    wire [31:0]  train_eye;
    wire [15:0]  train_edge;
    wire [3:0]   train_slips;
    reg          rst_dp = 1'b1;
    wire         tick;
    wire [191:0] sample;
    wire [1:0]   side_base_l, side_base_r, side_running, side_word_error, side_frame_error, side_step;
    wire         capture_valid, tick_locked, tick_missing, tick_slip;
    wire [3:0]   write_phase;
    reg  [23:0]  link_word = 24'd0;

    io_ring ring (
        .adc_bclk, .adc_fclk, .adc_d(adc_lanes), .station_clk, .osc_clk, .link_d, .link_clk,
        .clk_dp, .clk_eth, .clk_hr, .clk_hr_90, .clk_cap_l, .clk_cap_r, .bclk_monitor,
        .station_lock, .local_lock, .hold_lock,
        .rst_eth, .select_hold(1'b0), .capture_start, .auto_realign,
        .cap_reset_l(1'b0), .cap_reset_r(1'b0),
        .capture_busy, .capture_done, .capture_error, .capture_error_code,
        .train_tap, .train_eye, .train_edge, .train_slips,
        .rst_dp, .tick, .sample, .side_base_l, .side_base_r, .capture_valid, .side_running,
        .side_word_error, .side_frame_error, .side_step, .write_phase,
        .tick_locked, .tick_missing, .tick_slip, .link_word
    );

    // check bookkeeping
    integer plant = 0;
    integer case_number = 0;
    integer check_number = 0;
    integer passed = 0;
    integer failed = 0;

    task automatic check(input integer condition, input [8*64-1:0] name, input integer got,
                         input integer expected);
        integer holds;
        begin
            check_number = check_number + 1;
            holds = condition != 0;
            if (plant == check_number) holds = !holds;
            if (holds) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL check %0d case %0d %0s: got %0d, expected %0d", check_number,
                         case_number, name, got, expected);
            end
        end
    endtask

    // tick monitor
    reg     checking = 1'b0;
    integer ticks [0:1];
    integer lane_errors [0:1];
    integer index_errors [0:1];
    integer latency_errors [0:1];
    integer latency_seen [0:1];
    integer tick_spacing_errors = 0;
    integer cycles_since_tick = 0;
    integer side, lane, latency;
    reg [11:0] word;
    reg [7:0]  first_index;
    reg [1:0]  base;

    always @(posedge clk_dp) begin
        cycles_since_tick = cycles_since_tick + 1;
        if (tick) begin
            if (checking && cycles_since_tick != 4) tick_spacing_errors = tick_spacing_errors + 1;
            cycles_since_tick = 0;
        end
        if (tick && checking) begin
            for (side = 0; side < 2; side = side + 1) begin
                base = side ? side_base_r : side_base_l;
                ticks[side] = ticks[side] + 1;
                first_index = sample[96 * side +: 8];
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    word = sample[96 * side + 12 * lane +: 12];
                    if (word[11:8] != 8 * side + lane) lane_errors[side] = lane_errors[side] + 1;
                    if (word[7:0] != first_index) index_errors[side] = index_errors[side] + 1;
                end
                latency = (station_count - base - first_index) & 255;
                if (latency_seen[side] < 0) latency_seen[side] = latency;
                else if (latency != latency_seen[side]) latency_errors[side] = latency_errors[side] + 1;
            end
        end
    end

    // sticky flags seen within a case
    reg [1:0] seen_word_error = 2'b00;
    reg [1:0] seen_frame_error = 2'b00;
    reg [1:0] seen_step = 2'b00;

    always @(posedge clk_dp) begin
        seen_word_error <= seen_word_error | side_word_error;
        seen_frame_error <= seen_frame_error | side_frame_error;
        seen_step <= seen_step | side_step;
    end

    // link lanes, sampled mid-bit after every forwarded clock edge
    localparam integer LINK_STEP = 5;
    integer    link_step = LINK_STEP;
    reg [15:0] link_count = 16'd0;
    integer    link_bits = 0;
    integer    link_phase = -1;
    integer    link_run [0:3];
    reg [3:0]  link_last [0:3];
    reg [3:0]  link_nibble [0:5];
    reg [3:0]  link_previous = 4'd0;
    integer    link_words = 0;
    integer    link_errors = 0;
    integer    link_edge_errors = 0;
    reg        link_rising;
    reg [3:0]  link_rising_at = 4'd0;
    integer    n;

    integer link_lane;

    always @(posedge clk_dp)
        for (link_lane = 0; link_lane < 6; link_lane = link_lane + 1)
            link_word[4 * link_lane +: 4] <= link_count[3:0] + LINK_STEP * link_lane;

    always @(posedge clk_dp) link_count <= link_count + 16'd1;

    initial for (n = 0; n < 4; n = n + 1) link_run[n] = 0;

    always @(link_clk) begin
        link_rising = link_clk;
        #1000;
        if (station_lock) begin
            for (n = 0; n < 6; n = n + 1) link_nibble[n] = {link_d[n], link_nibble[n][3:1]};
            link_bits = link_bits + 1;
            link_rising_at[link_bits % 4] = link_rising;
            if (link_phase < 0) begin
                if (link_nibble[0] == link_last[link_bits % 4] + 4'd1)
                    link_run[link_bits % 4] = link_run[link_bits % 4] + 1;
                else
                    link_run[link_bits % 4] = 0;
                link_last[link_bits % 4] = link_nibble[0];
                if (link_run[link_bits % 4] >= 16) begin
                    link_phase = link_bits % 4;
                    link_previous = link_nibble[0];
                end
            end else if (link_bits % 4 == link_phase) begin
                link_words = link_words + 1;
                if (!link_rising_at[(link_phase + 1) % 4]) link_edge_errors = link_edge_errors + 1;
                if (link_nibble[0] != link_previous + 4'd1) link_errors = link_errors + 1;
                for (n = 1; n < 6; n = n + 1)
                    if (link_nibble[n] != 4'(link_nibble[0] + link_step * n)) link_errors = link_errors + 1;
                link_previous = link_nibble[0];
            end
        end
    end

    // case table
    reg [15:0] cases [0:CASE_WORDS * MAX_CASES - 1];
    reg [8*256-1:0] case_file;

    integer kind, k, wait_cycles, expected_latency;
    integer phase_l, phase_r;

    function automatic integer base_of(input integer phase);
        base_of = (phase == 3) ? 2 : 1;
    endfunction

    task automatic pulse_start;
        begin
            @(posedge clk_eth) capture_start <= 1'b1;
            @(posedge clk_eth) capture_start <= 1'b0;
        end
    endtask

    task automatic wait_done;
        begin
            wait_cycles = 0;
            repeat (16) @(posedge clk_eth);
            while (capture_done != 2'b11 && capture_error == 2'b00 && wait_cycles < 200000) begin
                @(posedge clk_eth);
                wait_cycles = wait_cycles + 1;
            end
            check(capture_done == 2'b11 && capture_error == 2'b00, "alignment done without error",
                  capture_error_code, 0);
        end
    endtask

    task automatic clear_counts;
        begin
            for (side = 0; side < 2; side = side + 1) begin
                ticks[side] = 0;
                lane_errors[side] = 0;
                index_errors[side] = 0;
                latency_errors[side] = 0;
                latency_seen[side] = -1;
            end
            tick_spacing_errors = 0;
            seen_word_error = 2'b00;
            seen_frame_error = 2'b00;
            seen_step = 2'b00;
        end
    endtask

    task automatic traffic_checks;
        begin
            check(capture_valid, "capture_valid high", capture_valid, 1);
            for (side = 0; side < 2; side = side + 1) begin
                check(ticks[side] >= TICKS_PER_CASE, "ticks checked", ticks[side], TICKS_PER_CASE);
                check(lane_errors[side] == 0, "lane carries its own input", lane_errors[side], 0);
                check(index_errors[side] == 0, "side shares one index", index_errors[side], 0);
                check(latency_errors[side] == 0, "latency steady within case", latency_errors[side], 0);
                check(latency_seen[side] == expected_latency, "latency less base", latency_seen[side],
                      expected_latency);
            end
            check(tick_spacing_errors == 0, "tick one cycle in four", tick_spacing_errors, 0);
            phase_l = write_phase[1:0];
            phase_r = write_phase[3:2];
            if (cases[CASE_WORDS * case_number + 5] < 4)
                check(phase_l == cases[CASE_WORDS * case_number + 5], "left write phase", phase_l,
                      cases[CASE_WORDS * case_number + 5]);
            if (cases[CASE_WORDS * case_number + 6] < 4)
                check(phase_r == cases[CASE_WORDS * case_number + 6], "right write phase", phase_r,
                      cases[CASE_WORDS * case_number + 6]);
            check(side_base_l == base_of(phase_l), "left base from phase", side_base_l, base_of(phase_l));
            check(side_base_r == base_of(phase_r), "right base from phase", side_base_r, base_of(phase_r));
            $display("case %0d: delays %0d %0d %0d %0d, taps %0d %0d %0d %0d, edges %h, slips %b, phases %0d %0d, bases %0d %0d, latency %0d %0d",
                     case_number, adc_delay[0], adc_delay[1], adc_delay[2], adc_delay[3],
                     train_tap[6:0], train_tap[13:7], train_tap[20:14], train_tap[27:21], train_edge,
                     train_slips, phase_l, phase_r, side_base_l, side_base_r, latency_seen[0], latency_seen[1]);
        end
    endtask

    task automatic run_traffic;
        begin
            clear_counts;
            checking = 1'b1;
            repeat (4 * TICKS_PER_CASE + 40) @(posedge clk_dp);
            checking = 1'b0;
            check(seen_word_error == 2'b00 && seen_frame_error == 2'b00 && seen_step == 2'b00,
                  "no capture flag in traffic", {seen_step, seen_frame_error, seen_word_error}, 0);
            traffic_checks;
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/unit_capture/cases.hex";
        if ($value$plusargs("plant=%d", plant)) $display("plant: check %0d inverted", plant);
        if ($value$plusargs("link_step=%d", link_step)) $display("link lanes expected %0d apart", link_step);
        for (k = 0; k < CASE_WORDS * MAX_CASES; k = k + 1) cases[k] = 16'hffff;
        $readmemh(case_file, cases);
        if (cases[0] === 16'hffff || ^cases[0] === 1'bx) begin
            $display("FAIL no cases read from %0s", case_file);
            $fatal(1, "no cases");
        end
        for (k = 0; k < 4; k = k + 1) adc_delay[k] = cases[1 + k];

        // resets
        wait (local_lock);
        repeat (8) @(posedge clk_eth);
        rst_eth <= 1'b0;
        wait (station_lock);
        repeat (8) @(posedge clk_dp);
        rst_dp <= 1'b0;
        repeat (64) @(posedge clk_eth);

        for (case_number = 0; cases[CASE_WORDS * case_number] != 16'hffff && case_number < MAX_CASES;
             case_number = case_number + 1) begin
            kind = cases[CASE_WORDS * case_number];
            expected_latency = cases[CASE_WORDS * case_number + 7];
            case (kind)
                0: begin
                    auto_realign <= 1'b0;
                    for (k = 0; k < 4; k = k + 1) adc_delay[k] = cases[CASE_WORDS * case_number + 1 + k];
                    repeat (200) @(posedge clk_eth);
                    pulse_start;
                    wait_done;
                    run_traffic;
                end
                1, 2: begin
                    // the reader must raise its flag and the sequencer realign without a start pulse
                    auto_realign <= 1'b1;
                    clear_counts;
                    if (kind == 1) fclk_hold_low[0] = 1'b1;
                    else bclk_stop[2] = 1'b1;
                    #(kind == 1 ? 300000 : 150000);
                    fclk_hold_low = 4'd0;
                    bclk_stop = 4'd0;
                    repeat (2000) @(posedge clk_eth);
                    if (kind == 1)
                        check(seen_frame_error == 2'b01, "frame error on the held side only",
                              seen_frame_error, 1);
                    else
                        check(seen_word_error[1] == 1'b1 && seen_word_error[0] == 1'b0,
                              "word error on the stopped side only", seen_word_error, 2);
                    wait_done;
                    run_traffic;
                end
                3: begin
                    // a lone datapath reset must re-anchor both readers without a realignment
                    auto_realign <= 1'b0;
                    @(posedge clk_dp) rst_dp <= 1'b1;
                    repeat (20) @(posedge clk_dp);
                    rst_dp <= 1'b0;
                    wait_cycles = 0;
                    while (side_running != 2'b11 && wait_cycles < 20000) begin
                        @(posedge clk_dp);
                        wait_cycles = wait_cycles + 1;
                    end
                    check(side_running == 2'b11 && capture_busy == 2'b00, "readers run again without realignment",
                          {capture_busy, side_running}, 3);
                    run_traffic;
                end
                default: begin
                    $display("FAIL case %0d has unknown kind %0d", case_number, kind);
                    failed = failed + 1;
                end
            endcase
        end

        check(link_phase >= 0, "link lanes found", link_phase, 0);
        check(link_words >= 10000, "link words checked", link_words, 10000);
        check(link_errors == 0, "link lane and bit order", link_errors, 0);
        check(link_edge_errors == 0, "link bit 4l after rising clock", link_edge_errors, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "capture unit test failed");
        $finish;
    end

    initial begin
        #(3.0e9);
        $display("FAIL time-out in case %0d", case_number);
        $fatal(1, "time-out");
    end

endmodule
