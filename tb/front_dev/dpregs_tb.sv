`timescale 1ns / 1ps

module dpregs_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic        reg_wr = 1'b0, reg_rd = 1'b0;
    logic [23:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0, reg_rdata;
    logic [4:0]  unit_wr, unit_rd;
    logic [23:0] unit_addr;
    logic [31:0] unit_wdata;
    logic [159:0] unit_rdata;
    logic [31:0] arm_second;
    logic        arm, inverted;
    logic [15:0] tile_number;
    logic        pps_error = 1'b0, cap_error = 1'b0;
    logic [511:0] cap_status;
    logic [127:0] delay_active;

    dp_regs dut (
        .clk, .rst, .reg_wr, .reg_rd, .reg_addr, .reg_wdata, .reg_rdata,
        .unit_wr, .unit_rd, .unit_addr, .unit_wdata, .unit_rdata,
        .arm_second, .arm, .tile_number, .inverted,
        .running(1'b1), .armed(1'b0), .timing_lost(1'b0), .clock_lost_sync(1'b0),
        .pps_error, .phase_error(1'b0), .cap_error, .tick_error(1'b0),
        .side_base_l(2'd1), .side_base_r(2'd2),
        .count(48'h1234_5678_9abc), .first_count(48'h0000_0000_727d), .first_offset(10'd128),
        .pps_count(32'd7), .domain_status(8'h5a), .unit_status(8'h03), .cap_status,
        .delay_active
    );

    // each unit target answers two cycles after its read with its index and address
    logic [4:0]  rd_q1, rd_q2;
    logic [23:0] addr_q1, addr_q2;
    logic [31:0] target_writes [0:4];

    always @(posedge clk) begin
        rd_q1   <= unit_rd;
        rd_q2   <= rd_q1;
        addr_q1 <= unit_addr;
        addr_q2 <= addr_q1;
        for (int t = 0; t < 5; t++)
            if (unit_wr[t]) target_writes[t] <= unit_wdata;
    end

    always_comb
        for (int t = 0; t < 5; t++)
            unit_rdata[32*t +: 32] = rd_q2[t] ? {5'(t), 3'd0, addr_q2} : 32'hxxxx_xxxx;

    integer errors = 0;
    integer arms = 0;

    always @(posedge clk) if (arm) arms = arms + 1;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("error: %s", what);
    endtask

    // stimulus changes on the falling edge, so no simulator can race it
    task automatic write(input logic [23:0] addr, input logic [31:0] data);
        @(negedge clk);
        reg_wr = 1'b1;
        reg_addr = addr;
        reg_wdata = data;
        @(negedge clk);
        reg_wr = 1'b0;
    endtask

    // the strobe is sampled at the end of cycle c, the data are checked in c + 3
    task automatic read_check(input logic [23:0] addr, input logic [31:0] expected);
        @(negedge clk);
        reg_rd = 1'b1;
        reg_addr = addr;
        @(negedge clk);
        reg_rd = 1'b0;
        reg_addr = 24'hffffff;
        @(posedge clk);
        @(posedge clk);
        #1;
        if (reg_rdata !== expected)
            fail($sformatf("read %h: %h, expected %h", addr, reg_rdata, expected));
    endtask

    initial begin
        for (int t = 0; t < 5; t++) target_writes[t] = 32'd0;
        for (int w = 0; w < 16; w++) cap_status[32*w +: 32] = 32'hc000_0000 + w;
        for (int i = 0; i < 16; i++) delay_active[8*i +: 8] = 8'(17 * i);
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        #1;
        if ((^{unit_wr, unit_rd, arm, arm_second, tile_number, inverted, reg_rdata}) === 1'bx)
            fail("unknown output after reset");

        // reset values
        read_check(24'h000000, 32'h4c42_4450);
        read_check(24'h000004, 32'd0);
        read_check(24'h000014, 32'd0);
        read_check(24'h000018, 32'd0);
        read_check(24'h000010, 32'd0);

        // control registers
        write(24'h000004, 32'd1_000_001);
        read_check(24'h000004, $test$plusargs("plant") ? 32'd1_000_000 : 32'd1_000_001);
        write(24'h000014, 32'hffff_0017);
        read_check(24'h000014, 32'h0000_0017);
        write(24'h000018, 32'h3);
        read_check(24'h000018, 32'h1);
        if (tile_number != 16'h17 || !inverted || arm_second != 32'd1_000_001) fail("outputs");
        write(24'h000008, 32'h0);
        write(24'h000008, 32'h1);
        repeat (3) @(posedge clk);
        if (arms != 1) fail($sformatf("%0d arm pulses", arms));
        read_check(24'h00000c, 32'h0000_0901);
        read_check(24'h00001c, 32'h0000_005a);
        read_check(24'h000028, 32'h0000_727d);
        read_check(24'h000030, 32'd128);
        read_check(24'h000034, 32'd7);
        read_check(24'h000038, 32'h3);

        // the high count word is the one latched by the low read
        read_check(24'h000020, 32'h5678_9abc);
        read_check(24'h000024, 32'h0000_1234);

        // sticky flags, a set in the clearing cycle wins
        @(negedge clk);
        pps_error = 1'b1;
        @(negedge clk);
        pps_error = 1'b0;
        read_check(24'h000010, 32'h1);
        @(negedge clk);
        reg_wr = 1'b1;
        reg_addr = 24'h000010;
        reg_wdata = 32'h1f;
        @(negedge clk);
        reg_wr = 1'b0;
        cap_error = 1'b1;
        @(negedge clk);
        cap_error = 1'b0;
        read_check(24'h000010, 32'h8);
        write(24'h000010, 32'h8);
        read_check(24'h000010, 32'h0);

        // capture status and delay windows
        read_check(24'h001000, 32'hc000_0000);
        read_check(24'h00103c, 32'hc000_000f);
        read_check(24'h001040, 32'h0);
        read_check(24'h002000, 32'd0);
        read_check(24'h00203c, 32'd255);

        // unit targets and unmapped space
        read_check(24'h004000, {5'd0, 3'd0, 24'h004000});
        read_check(24'h00fffc, {5'd0, 3'd0, 24'h00fffc});
        read_check(24'h010010, {5'd1, 3'd0, 24'h010010});
        read_check(24'h02fffc, {5'd2, 3'd0, 24'h02fffc});
        read_check(24'h030000, {5'd3, 3'd0, 24'h030000});
        read_check(24'h040000, {5'd4, 3'd0, 24'h040000});
        read_check(24'h07fffc, {5'd4, 3'd0, 24'h07fffc});
        read_check(24'h080000, 32'h0);
        read_check(24'hfffffc, 32'h0);
        write(24'h030008, 32'hfeed_0003);
        write(24'h010000, 32'hfeed_0001);
        @(posedge clk);
        @(posedge clk);
        if (target_writes[3] !== 32'hfeed_0003 || target_writes[1] !== 32'hfeed_0001)
            fail("target writes");
        if (target_writes[0] !== 32'd0) fail("stray target write");

        // a domain reset alone returns the registers to their reset values
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        read_check(24'h000004, 32'd0);
        read_check(24'h000014, 32'd0);

        if (errors == 0)
            $display("PASS dpregs");
        else
            $display("FAIL dpregs: %0d errors", errors);
        $finish;
    end

endmodule
