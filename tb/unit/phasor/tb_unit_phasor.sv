`timescale 1ns / 1ps

module tb_unit_phasor;

    parameter int LATENCY = 0;
    localparam int SPECTRUM = 4096;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic reg_wr = 1'b0, reg_rd = 1'b0;
    logic [23:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    logic eval_start = 1'b0, rd_start = 1'b0;
    logic [47:0] eval_count = '0, rd_count = '0;
    logic [16*8-1:0] delay;
    logic w_valid, w_first, w_delay_limit;
    logic [8*16-1:0] w_re, w_im;

    // the inverted band comes from the datapath INVERTED register; the command
    // files still carry it as a write to the reserved phasor offset 0x00_4000
    logic inverted = 1'b0;

    always_ff @(posedge clk)
        if (reg_wr && reg_addr == 24'h00_4000) inverted <= reg_wdata[0];

    phasor_gen #(.PHASOR_LATENCY(LATENCY)) dut (
        .clk          (clk),
        .rst          (rst),
        .reg_wr       (reg_wr),
        .reg_rd       (reg_rd),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .inverted     (inverted),
        .eval_start   (eval_start),
        .eval_count   (eval_count),
        .delay        (delay),
        .rd_start     (rd_start),
        .rd_count     (rd_count),
        .w_valid      (w_valid),
        .w_first      (w_first),
        .w_re         (w_re),
        .w_im         (w_im),
        .w_delay_limit(w_delay_limit)
    );

    // vector files
    string dir;
    integer command_file, delay_file, weight_file, flag_file, status;
    integer next_cycle, next_op;
    logic [47:0] next_a;
    logic [63:0] next_b;
    logic have_command = 1'b0;

    task automatic fetch_command;
        status = $fscanf(command_file, "%h %h %h %h\n", next_cycle, next_op, next_a, next_b);
        have_command = status == 4;
    endtask

    initial begin
        if (LATENCY <= 0) $fatal(1, "tb_unit_phasor: LATENCY must be set from the specification");
        if (!$value$plusargs("dir=%s", dir)) $fatal(1, "tb_unit_phasor: +dir is required");
        command_file = $fopen({dir, "/commands.hex"}, "r");
        delay_file = $fopen({dir, "/delay.hex"}, "r");
        weight_file = $fopen({dir, "/weights.hex"}, "r");
        flag_file = $fopen({dir, "/flags.hex"}, "r");
        if (command_file == 0 || delay_file == 0 || weight_file == 0 || flag_file == 0)
            $fatal(1, "tb_unit_phasor: vector files missing in %s", dir);
        fetch_command();
        if (!have_command) $fatal(1, "tb_unit_phasor: %s/commands.hex is empty", dir);
    end

    integer cycle = 0;
    integer passed = 0, failed = 0, shown = 0;

    task automatic check(input logic good, input string what);
        if (good) passed = passed + 1;
        else begin
            failed = failed + 1;
            if (shown < 30) $display("FAIL cycle %0d: %s", cycle - 1, what);
            shown = shown + 1;
        end
    endtask

    // planted fault, +drop_step=N holds the scheduler's step pushes at zero on the cycle of the Nth
    integer drop_step = 0, step_pushes = 0;
    logic dropping = 1'b0;

    initial if (!$value$plusargs("drop_step=%d", drop_step)) drop_step = 0;

    always @(negedge clk) begin
        if (dropping) begin
            release dut.sched.lane_push_step;
            dropping = 1'b0;
        end else if (drop_step > 0 && dut.sched.lane_push_step != '0) begin
            step_pushes = step_pushes + 1;
            if (step_pushes == drop_step) begin
                force dut.sched.lane_push_step = '0;
                dropping = 1'b1;
                $display("planted: step push %0d dropped on cycle %0d", step_pushes, cycle - 1);
            end
        end
    end

    // monitor state
    integer read_due = -10;
    logic [31:0] read_expect;
    logic [23:0] read_address;
    logic [127:0] delay_expect, delay_next;
    integer delay_from = -10;
    logic delay_known = 1'b0, delay_cleared = 1'b0;
    integer first_due = -10;
    logic flag_next, flag_expect;
    integer lines_left = 0;
    logic [255:0] weight_expect;
    logic in_reset = 1'b1;
    logic finished = 1'b0;
    integer spectra = 0, spectra_cut = 0;

    task automatic skip_spectrum;
        while (lines_left > 0) begin
            status = $fscanf(weight_file, "%h\n", weight_expect);
            lines_left = lines_left - 1;
        end
    endtask

    always @(posedge clk) begin
        // outputs of the cycle that ends on this edge
        if (!in_reset && ^{w_valid, w_first, w_delay_limit, delay, reg_rdata} === 1'bx)
            check(1'b0, $sformatf("unknown output: valid %b first %b limit %b delay %h rdata %h",
                                  w_valid, w_first, w_delay_limit, delay, reg_rdata));

        if (in_reset && rst && cycle > 1)
            check(w_valid === 1'b0 && w_first === 1'b0, "weight stream active in reset");

        if (cycle - 1 == read_due) begin
            if (reg_rdata === read_expect) passed = passed + 1;
            else check(1'b0, $sformatf("read of %h gave %h, expected %h", read_address, reg_rdata, read_expect));
        end

        if (cycle - 1 == delay_from) begin
            delay_expect = delay_next;
            delay_known = 1'b1;
        end
        if (!rst && delay_known && delay !== delay_expect)
            check(1'b0, $sformatf("delay %h, expected %h", delay, delay_expect));
        else if (!rst && !delay_known && delay_cleared && delay !== '0)
            check(1'b0, $sformatf("delay %h after reset, expected zero", delay));
        else if (!rst && (delay_known || delay_cleared))
            passed = passed + 1;

        if (cycle - 1 == first_due) begin
            check(w_first === 1'b1, "no w_first on its cycle");
            if (lines_left != 0) check(1'b0, "spectrum started before the last one ended");
            skip_spectrum();
            lines_left = SPECTRUM;
            flag_expect = flag_next;
            spectra = spectra + 1;
        end else if (w_first === 1'b1) begin
            check(1'b0, "w_first off its cycle");
        end

        if (lines_left > 0) begin
            status = $fscanf(weight_file, "%h\n", weight_expect);
            if (status != 1) $fatal(1, "tb_unit_phasor: weights.hex ends early");
            lines_left = lines_left - 1;
            check(w_valid === 1'b1, "w_valid low inside a spectrum");
            check(w_delay_limit === flag_expect, "w_delay_limit differs from the model");
            for (int q = 0; q < 8; q++)
                if ({w_re[16*q +: 16], w_im[16*q +: 16]} === {weight_expect[128 + 16*q +: 16], weight_expect[16*q +: 16]})
                    passed = passed + 1;
                else
                    check(1'b0, $sformatf("bin %0d antenna %0d lane %0d weight %h %h, expected %h %h",
                                          (SPECTRUM - 1 - lines_left) / 8, (SPECTRUM - 1 - lines_left) % 8, q,
                                          w_re[16*q +: 16], w_im[16*q +: 16],
                                          weight_expect[128 + 16*q +: 16], weight_expect[16*q +: 16]));
        end else if (!in_reset && !rst) begin
            check(w_valid === 1'b0, "w_valid outside a spectrum");
        end

        if (finished) begin
            status = $fscanf(weight_file, "%h\n", weight_expect);
            if (status == 1) check(1'b0, "expected weights left over");
            status = $fscanf(delay_file, "%h\n", delay_next);
            if (status == 1) check(1'b0, "expected delays left over");
            $display("phasor: %0d spectra compared, %0d cut by the reset", spectra, spectra_cut);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0 || passed == 0) $fatal(1, "tb_unit_phasor: failed");
            $finish;
        end

        // inputs of the cycle that starts on this edge
        in_reset = rst;
        reg_wr <= 1'b0;
        reg_rd <= 1'b0;
        eval_start <= 1'b0;
        rd_start <= 1'b0;
        if (cycle == 10) begin
            rst <= 1'b0;
            in_reset = 1'b0;
            delay_cleared = 1'b1;
        end

        while (have_command && next_cycle == cycle) begin
            case (next_op)
                1: begin
                    reg_wr <= 1'b1;
                    reg_addr <= next_a[23:0];
                    reg_wdata <= next_b[31:0];
                    if (next_a[23:0] == 24'h004008) delay_cleared = 1'b0;
                end
                2: begin
                    reg_rd <= 1'b1;
                    reg_addr <= next_a[23:0];
                    read_address = next_a[23:0];
                    read_expect = next_b[31:0];
                    read_due = cycle + 2;
                end
                3: begin
                    eval_start <= 1'b1;
                    eval_count <= next_a;
                    status = $fscanf(delay_file, "%h\n", delay_next);
                    if (status != 1) $fatal(1, "tb_unit_phasor: delay.hex ends early");
                    delay_from = cycle + 3;
                    delay_cleared = 1'b0;
                end
                4: begin
                    rd_start <= 1'b1;
                    rd_count <= next_a;
                    status = $fscanf(flag_file, "%h\n", flag_next);
                    if (status != 1) $fatal(1, "tb_unit_phasor: flags.hex ends early");
                    first_due = cycle + LATENCY;
                end
                5: begin
                    rst <= 1'b1;
                    if (lines_left > 0) spectra_cut = spectra_cut + 1;
                    skip_spectrum();
                    first_due = -10;
                    delay_known = 1'b0;
                    delay_from = -10;
                end
                6: begin
                    rst <= 1'b0;
                    in_reset = 1'b0;
                    delay_cleared = 1'b1;
                end
                15: finished <= 1'b1;
                default: $fatal(1, "tb_unit_phasor: unknown command %0d", next_op);
            endcase
            fetch_command();
        end
        if (have_command && next_cycle < cycle) $fatal(1, "tb_unit_phasor: commands out of order at %0d", next_cycle);

        cycle = cycle + 1;
    end

endmodule
