`timescale 1ns / 1ps

module front_tb;

    parameter CASE_DIR = "build/front/front_case";
    parameter COEFF_FILE = "rtl/tables/pfb_coeffs.hex";

    localparam int TPS = 5000;
    localparam int LAG = 7;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic [191:0] samples [0:16383];
    logic [127:0] delays [0:15];
    logic [72:0]  expected [0:40959];
    logic [31:0]  plan [0:23];

    // timebase and filter as the top level joins them
    logic         tick = 1'b0, pps = 1'b0, arm = 1'b0;
    logic [31:0]  arm_second = '0;
    logic [191:0] sample = '0;
    logic [127:0] delay = '0;
    logic [11:0]  wr_addr_l, wr_addr_r, blk_addr;
    logic         blk_start, eval_start, spectrum_done, spectrum_valid, spectrum_timing_lost;
    logic [47:0]  eval_count, spectrum_count;
    logic         pfb_valid, pfb_first;
    logic [35:0]  pfb_re, pfb_im;

    timebase #(.TICKS_PER_SECOND(TPS), .PPS_LAG(LAG)) u_timebase (
        .clk, .rst, .tick, .pps, .side_base_l(2'd1), .side_base_r(2'd3),
        .phase_error(1'b0), .cap_error(1'b0), .clock_lost(1'b0),
        .arm_second, .arm,
        .wr_addr_l, .wr_addr_r, .blk_start, .blk_addr, .eval_start, .eval_count,
        .spectrum_done, .spectrum_count, .spectrum_valid, .spectrum_timing_lost,
        .running(), .armed(), .timing_lost(), .clock_lost_sync(), .pps_error(),
        .tick_error(), .count(), .first_count(), .first_offset(), .pps_count()
    );

    pfb #(.COEFF_FILE(COEFF_FILE)) u_pfb (
        .clk, .rst, .tick, .sample, .wr_addr_l, .wr_addr_r,
        .blk_start, .blk_addr, .delay,
        .pfb_valid, .pfb_first, .pfb_re, .pfb_im, .delay_active()
    );

    // the phasor generator's part: the delay of the count named by eval_start
    always @(posedge clk)
        if (eval_start) delay <= delays[eval_count - plan[6]];

    // sample stream, PPS pin rising at the start of the tick before the edge tick
    integer ticks = -1;
    integer phase = 0;
    integer total_ticks, edge_tick, first_arm_tick, second_arm_tick, stop_tick, spectra;

    always @(posedge clk) begin
        if (!rst) begin
            phase = (phase + 1) % 4;
            tick <= phase == 0;
            if (phase == 0) begin
                ticks = ticks + 1;
                sample <= samples[ticks];
                if (ticks >= edge_tick - 1 && (ticks - edge_tick + 1) % TPS == 0) pps <= 1'b1;
                if (ticks >= edge_tick - 1 && (ticks - edge_tick + 1) % TPS == 200) pps <= 1'b0;
                arm <= ticks == first_arm_tick || ticks == second_arm_tick || ticks == stop_tick;
                arm_second <= ticks == second_arm_tick ? plan[5] : plan[3];
            end else begin
                arm <= 1'b0;
            end
        end
    end

    // compare the filter words and the spectrum records
    integer words = 0, records = 0, errors = 0;
    logic [72:0] observed;

    assign observed = {pfb_first, pfb_re[17:0], pfb_im[17:0], pfb_re[35:18], pfb_im[35:18]};

    always @(posedge clk) begin
        if (pfb_valid) begin
            if (words >= 4096 * spectra || observed !== expected[words]) begin
                errors = errors + 1;
                if (errors <= 8)
                    $display("word %0d: got %h expected %h", words, observed, expected[words]);
            end
            words = words + 1;
        end
        if (spectrum_done) begin
            if (records >= spectra || spectrum_count != 48'(plan[9 + records]) ||
                !spectrum_valid || spectrum_timing_lost) begin
                errors = errors + 1;
                $display("record %0d: count %0d valid %b lost %b", records, spectrum_count,
                         spectrum_valid, spectrum_timing_lost);
            end
            records = records + 1;
        end
    end

    initial begin
        $readmemh({CASE_DIR, "/samples.hex"}, samples);
        $readmemh({CASE_DIR, "/delays.hex"}, delays);
        $readmemh({CASE_DIR, "/expected.hex"}, expected);
        $readmemh({CASE_DIR, "/plan.hex"}, plan);
        if ((^{plan[0], plan[7]}) === 1'bx || (^expected[0]) === 1'bx) begin
            $display("FAIL front: case files missing or unreadable in %s", CASE_DIR);
            $finish;
        end
        total_ticks = plan[0];
        edge_tick = plan[1];
        first_arm_tick = plan[2];
        second_arm_tick = plan[4];
        spectra = plan[7];
        stop_tick = plan[8];
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        while (ticks < total_ticks - 1) @(posedge clk);
        repeat (32) @(posedge clk);

        if (words != 4096 * spectra) begin
            errors = errors + 1;
            $display("saw %0d words, expected %0d", words, 4096 * spectra);
        end
        if (records != spectra) begin
            errors = errors + 1;
            $display("saw %0d records", records);
        end
        if (errors == 0)
            $display("PASS front: %0d spectra on the grid from second %0d and %0d",
                     spectra, plan[3], plan[5]);
        else
            $display("FAIL front: %0d errors", errors);
        $finish;
    end

endmodule
