`timescale 1ns / 1ps

module tb_unit_timebase;

    localparam int TPS = 5000;
    localparam int LAG = 7;
    localparam int L0 = 4;
    localparam int WIDTH = 288;

    logic clk = 1'b0;
    always #4 clk = ~clk;

    logic rst = 1'b1;
    logic tick = 1'b0, pps = 1'b0, phase_error = 1'b0, cap_error = 1'b0, clock_lost = 1'b0, arm = 1'b0;
    logic [1:0] side_base_l = '0, side_base_r = '0;
    logic [31:0] arm_second = '0;
    logic [11:0] wr_addr_l, wr_addr_r, blk_addr;
    logic blk_start, eval_start, spectrum_done, spectrum_valid, spectrum_timing_lost;
    logic [47:0] eval_count, spectrum_count, count, first_count;
    logic running, armed, timing_lost, clock_lost_sync, pps_error, tick_error;
    logic [9:0] first_offset;
    logic [31:0] pps_count;

    timebase #(.TICKS_PER_SECOND(TPS), .PPS_LAG(LAG), .L0(L0)) dut (
        .clk, .rst, .tick, .pps, .side_base_l, .side_base_r, .phase_error, .cap_error, .clock_lost,
        .arm_second, .arm, .wr_addr_l, .wr_addr_r, .blk_start, .blk_addr, .eval_start, .eval_count,
        .spectrum_done, .spectrum_count, .spectrum_valid, .spectrum_timing_lost, .running, .armed,
        .timing_lost, .clock_lost_sync, .pps_error, .tick_error, .count, .first_count, .first_offset,
        .pps_count
    );

    // second instance at the station rate, for the first count and offset only
    logic full_rst = 1'b1, full_arm = 1'b0;
    logic [31:0] full_second = '0;
    logic [47:0] full_first;
    logic [9:0] full_offset;

    timebase full (
        .clk, .rst(full_rst), .tick, .pps(1'b0), .side_base_l(2'd0), .side_base_r(2'd0),
        .phase_error(1'b0), .cap_error(1'b0), .clock_lost(1'b0), .arm_second(full_second), .arm(full_arm),
        .wr_addr_l(), .wr_addr_r(), .blk_start(), .blk_addr(), .eval_start(), .eval_count(),
        .spectrum_done(), .spectrum_count(), .spectrum_valid(), .spectrum_timing_lost(), .running(),
        .armed(), .timing_lost(), .clock_lost_sync(), .pps_error(), .tick_error(), .count(),
        .first_count(full_first), .first_offset(full_offset), .pps_count()
    );

    string dir;
    integer stimulus_file, expected_file, arith_file, status;
    integer passed = 0, failed = 0, shown = 0;
    integer cycle = 0;

    task automatic report(input string what);
        failed = failed + 1;
        if (shown < 40) $display("FAIL cycle %0d: %s", cycle - 1, what);
        shown = shown + 1;
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir)) $fatal(1, "tb_unit_timebase: +dir is required");
        stimulus_file = $fopen({dir, "/stimulus.hex"}, "r");
        expected_file = $fopen({dir, "/expected.hex"}, "r");
        arith_file = $fopen({dir, "/arith.hex"}, "r");
        if (stimulus_file == 0 || expected_file == 0 || arith_file == 0)
            $fatal(1, "tb_unit_timebase: vector files missing in %s", dir);
    end

    // one stimulus word per tick, applied in the cycles up to and including that tick
    logic [63:0] word;
    logic [WIDTH-1:0] expect_value, expect_mask, actual, difference;
    integer position = 0, length = 0, ticks = 0, arm_before = 0;
    logic pulse_cap = 1'b0, pulse_phase = 1'b0;
    integer tick_errors = 0;
    logic done = 1'b0, tick_seen = 1'b0;

    function automatic string fields(input logic [WIDTH-1:0] bits);
        string text = "";
        if (|bits[11:0]) text = {text, " wr_addr_l"};
        if (|bits[23:12]) text = {text, " wr_addr_r"};
        if (bits[24]) text = {text, " blk_start"};
        if (|bits[36:25]) text = {text, " blk_addr"};
        if (bits[37]) text = {text, " eval_start"};
        if (|bits[85:38]) text = {text, " eval_count"};
        if (bits[86]) text = {text, " spectrum_done"};
        if (|bits[134:87]) text = {text, " spectrum_count"};
        if (bits[135]) text = {text, " spectrum_valid"};
        if (bits[136]) text = {text, " spectrum_timing_lost"};
        if (bits[137]) text = {text, " running"};
        if (bits[138]) text = {text, " armed"};
        if (bits[139]) text = {text, " timing_lost"};
        if (bits[140]) text = {text, " clock_lost_sync"};
        if (bits[141]) text = {text, " pps_error"};
        if (|bits[189:142]) text = {text, " count"};
        if (|bits[237:190]) text = {text, " first_count"};
        if (|bits[247:238]) text = {text, " first_offset"};
        if (|bits[279:248]) text = {text, " pps_count"};
        if (|bits[281:280]) text = {text, " tick_error"};
        return text;
    endfunction

    always @(posedge clk) begin
        // outputs of the cycle that ends on this edge
        if (tick_seen && !rst && ^{wr_addr_l, wr_addr_r, blk_start, blk_addr, eval_start, eval_count, spectrum_done,
                                   spectrum_count, spectrum_valid, spectrum_timing_lost, running, armed, timing_lost,
                                   clock_lost_sync, pps_error, tick_error, count, first_count, first_offset,
                                   pps_count} === 1'bx)
            report("unknown output");
        if (tick_error === 1'b1) tick_errors = tick_errors + 1;

        if (tick) begin
            status = $fscanf(expected_file, "%h %h\n", expect_value, expect_mask);
            if (status != 2) $fatal(1, "tb_unit_timebase: expected.hex ends before tick %0d", ticks);
            actual = '0;
            actual[281:0] = {2'(tick_errors), pps_count, first_offset, first_count, count, pps_error,
                             clock_lost_sync, timing_lost, armed, running, spectrum_timing_lost, spectrum_valid,
                             spectrum_count, spectrum_done, eval_count, eval_start, blk_addr, blk_start,
                             wr_addr_r, wr_addr_l};
            difference = (actual ^ expect_value) & expect_mask;
            if (difference == '0 && !$isunknown(actual & expect_mask)) passed = passed + 1;
            else report($sformatf("tick %0d:%s differ\n  actual   %h\n  expected %h", ticks, fields(difference),
                                  actual, expect_value));
            tick_errors = 0;
            ticks = ticks + 1;
        end else if (tick_seen && (blk_start !== 1'b0 || eval_start !== 1'b0 || spectrum_done !== 1'b0
                                   || pps_error !== 1'b0)) begin
            report($sformatf("strobe off the tick: blk_start %b eval_start %b spectrum_done %b pps_error %b",
                             blk_start, eval_start, spectrum_done, pps_error));
        end

        if (done) begin
            status = $fscanf(expected_file, "%h %h\n", expect_value, expect_mask);
            if (status == 2) report("expected ticks left over");
            $display("timebase: %0d ticks compared", ticks);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0 || passed == 0) $fatal(1, "tb_unit_timebase: failed");
            $finish;
        end

        // inputs of the cycle that starts on this edge
        if (position == length) begin
            status = $fscanf(stimulus_file, "%h\n", word);
            if (status != 1) begin
                done <= 1'b1;
                length = length + 1000;
            end else begin
                rst <= word[0];
                pps <= word[1];
                clock_lost <= word[6];
                side_base_l <= word[8:7];
                side_base_r <= word[10:9];
                arm_before = int'(word[15:12]);
                pulse_cap = word[4];
                pulse_phase = word[5];
                arm_second <= word[63:32];
                position = 0;
                length = word[11] ? 5 : 4;
            end
        end
        position = position + 1;
        tick <= position == length;
        if (position == length) tick_seen = 1'b1;
        arm <= arm_before != 0 && position == length - arm_before;
        cap_error <= pulse_cap && position == length - 2;
        phase_error <= pulse_phase && position == length - 2;

        cycle = cycle + 1;
    end

    // station rate arithmetic, one arm every 64 cycles
    logic [31:0] arith_second;
    logic [47:0] arith_first;
    logic [9:0] arith_offset;
    integer arith_cycle = 0;
    logic arith_active = 1'b1;

    always @(posedge clk) begin
        arith_cycle = arith_cycle + 1;
        if (arith_cycle == 4) full_rst <= 1'b0;
        full_arm <= 1'b0;
        if (arith_active && arith_cycle >= 8 && arith_cycle % 64 == 8) begin
            if (arith_cycle > 8) begin
                if (full_first === arith_first && full_offset === arith_offset) passed = passed + 1;
                else report($sformatf("P = %0d gave first count %0d offset %0d, expected %0d and %0d", arith_second,
                                      full_first, full_offset, arith_first, arith_offset));
            end
            status = $fscanf(arith_file, "%h %h %h\n", arith_second, arith_first, arith_offset);
            if (status == 3) begin
                full_arm <= 1'b1;
                full_second <= arith_second;
            end else begin
                arith_active = 1'b0;
            end
        end
    end

endmodule
