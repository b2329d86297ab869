`timescale 1ns / 1ps

module supervisor_tb;

    // 10 us gates, so the measured values are in units of 100 kHz
    localparam int GATE = 1250;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic       station_run = 1'b1;
    logic       station_clk = 1'b0;
    logic [3:0] bit_run = 4'hf;
    logic [3:0] bit_clk = 4'h0;

    always #16.667 station_clk = station_run ? ~station_clk : station_clk;

    for (genvar c = 0; c < 4; c++) begin : g_bit
        always #2.778 bit_clk[c] = bit_run[c] ? ~bit_clk[c] : bit_clk[c];
    end

    // the station PLL loses lock on a reference switch and regains it 3 us later
    logic station_lock = 1'b1;
    logic lock_enable = 1'b1;
    logic ref_select_hold;

    always @(ref_select_hold) begin
        station_lock = 1'b0;
        #3000;
        station_lock = lock_enable;
    end

    logic        timing_lost, dp_reset_req, cap_reset_req_l, cap_reset_req_r;
    logic [2:0]  state;
    logic        station_present, clear_counters = 1'b0;
    logic [19:0] station_khz;
    logic [79:0] bit_clk_khz;
    logic [3:0]  bit_clk_present;
    logic [15:0] loss_count, lock_fail_count, restart_count;
    logic [63:0] bit_clk_loss_count;
    logic [31:0] return_cycles = 32'd500;

    clock_supervisor #(
        .LOCK_TIMEOUT_CYCLES(5000),
        .GATE_CYCLES(GATE),
        .STATION_MIN_KHZ(20'd297),
        .STATION_MAX_KHZ(20'd303),
        .BIT_CLK_MIN_KHZ(20'd1700),
        .BIT_CLK_MAX_KHZ(20'd1900)
    ) dut (
        .clk, .rst, .station_clk, .station_lock, .bit_clk, .return_cycles, .clear_counters,
        .ref_select_hold, .timing_lost, .dp_reset_req, .cap_reset_req_l, .cap_reset_req_r,
        .state, .station_present, .station_khz, .bit_clk_khz, .bit_clk_present,
        .loss_count, .lock_fail_count, .restart_count, .bit_clk_loss_count
    );

    integer errors = 0;
    integer reset_cycles = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("error at %0t: %s", $time, what);
    endtask

    always @(posedge clk) if (dp_reset_req) reset_cycles = reset_cycles + 1;

    task automatic wait_state(input logic [2:0] wanted, input integer limit_cycles);
        integer n;
        n = 0;
        while (state != wanted && n < limit_cycles) begin
            @(posedge clk);
            n = n + 1;
        end
        if (state != wanted) fail($sformatf("state %0d, wanted %0d", state, wanted));
    endtask

    realtime stop_time;

    initial begin
        repeat (4) @(posedge clk);
        #1;
        if ((^{ref_select_hold, timing_lost, dp_reset_req, cap_reset_req_l,
                        cap_reset_req_r, state, station_present, bit_clk_present}) === 1'bx)
            fail("unknown control output in reset");
        rst <= 1'b0;

        // start-up on a present station clock
        if (!ref_select_hold || !timing_lost) fail("start-up not on hold");
        wait_state(3'd1, 3 * GATE);
        if (station_khz < 20'd299 || station_khz > 20'd301)
            fail($sformatf("station measured %0d", station_khz));
        wait_state(3'd2, 600);
        if (ref_select_hold) fail("reference not switched back");
        wait_state(3'd3, 3000);
        wait_state(3'd4, 100);
        repeat (2) @(posedge clk);
        if (timing_lost) fail("timing lost in station state");
        if (reset_cycles != ($test$plusargs("plant") ? 63 : 64)) fail($sformatf("reset request for %0d cycles", reset_cycles));
        if (restart_count != 1) fail("restart count");
        if (bit_clk_present != 4'hf) fail("bit clocks not present");
        if (bit_clk_khz[19:0] != 20'd1800) fail($sformatf("bit clock measured %0d", bit_clk_khz[19:0]));

        // one missing edge is tolerated
        @(posedge station_clk);
        station_run = 1'b0;
        #50;
        station_run = 1'b1;
        repeat (50) @(posedge clk);
        if (state != 3'd4) fail("single missing edge taken as a loss");

        // a stop is caught between 100 and 130 ns after the last edge
        @(posedge station_clk);
        station_run = 1'b0;
        stop_time = $realtime;
        wait (ref_select_hold == 1'b1);
        if ($realtime - stop_time < 100.0 || $realtime - stop_time > 130.0)
            fail($sformatf("loss caught after %0.1f ns", $realtime - stop_time));
        $display("station stop caught after %0.1f ns", $realtime - stop_time);
        repeat (2) @(posedge clk);
        if (!timing_lost) fail("timing not lost");
        if (loss_count != 1) fail("loss count");

        // the clock returns, the sequence runs again
        #5000;
        station_run = 1'b1;
        wait_state(3'd4, 6 * GATE);
        if (restart_count != 2) fail("second restart");

        // lock never comes back
        lock_enable = 1'b0;
        @(posedge station_clk);
        station_run = 1'b0;
        #2000;
        station_run = 1'b1;
        wait_state(3'd2, 6 * GATE);
        wait_state(3'd0, 6000);
        repeat (2) @(posedge clk);
        if (lock_fail_count != 1) fail("lock failure not counted");
        lock_enable = 1'b1;
        wait_state(3'd4, 12 * GATE);

        // a capture bit clock stops
        bit_run[2] = 1'b0;
        #200;
        if (!cap_reset_req_r || cap_reset_req_l) fail("capture reset request for the right side");
        if (bit_clk_loss_count[47:32] != 16'd1) fail("bit clock loss count");
        bit_run[2] = 1'b1;
        repeat (3 * GATE) @(posedge clk);
        if (cap_reset_req_r) fail("capture reset request stays");

        // counters clear
        @(posedge clk);
        clear_counters <= 1'b1;
        @(posedge clk);
        clear_counters <= 1'b0;
        @(posedge clk);
        if (loss_count != 0 || restart_count != 0 || bit_clk_loss_count != 0)
            fail("counters not cleared");

        if (errors == 0)
            $display("PASS supervisor");
        else
            $display("FAIL supervisor: %0d errors", errors);
        $finish;
    end

endmodule
