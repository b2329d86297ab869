`timescale 1ns / 1ps

module pfb_tb;

    parameter CASE_DIR = "build/front/pfb_case";
    parameter COEFF_FILE = "rtl/tables/pfb_coeffs.hex";

    localparam int MAX_TICKS = 16384;
    localparam int MAX_SPECTRA = 16;
    localparam int MAX_WORDS = 65536;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic [191:0] samples [0:MAX_TICKS-1];
    logic [175:0] control [0:MAX_SPECTRA-1];
    logic [72:0]  expected [0:MAX_WORDS-1];
    logic [31:0]  sizes [0:2];

    logic           tick;
    logic [191:0]   sample;
    logic [11:0]    wr_addr_l, wr_addr_r;
    logic           blk_start;
    logic [11:0]    blk_addr;
    logic [127:0]   delay;
    logic           pfb_valid, pfb_first;
    logic [35:0]    pfb_re, pfb_im;
    logic [127:0]   delay_active;

    pfb #(.COEFF_FILE(COEFF_FILE)) dut (
        .clk, .rst, .tick, .sample, .wr_addr_l, .wr_addr_r,
        .blk_start, .blk_addr, .delay,
        .pfb_valid, .pfb_first, .pfb_re, .pfb_im, .delay_active
    );

    // observed words
    logic [72:0] observed;
    integer words_seen = 0;
    integer errors = 0;

    assign observed = {pfb_first, pfb_re[17:0], pfb_im[17:0], pfb_re[35:18], pfb_im[35:18]};

    always @(posedge clk) begin
        if (pfb_valid) begin
            if (words_seen >= sizes[2]) begin
                errors = errors + 1;
                if (errors <= 10) $display("extra word %0d", words_seen);
            end else if (observed !== expected[words_seen]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("word %0d: got %h expected %h", words_seen, observed,
                             expected[words_seen]);
            end
            words_seen = words_seen + 1;
        end
    end

    // stimulus
    integer t, s, base_l, base_r;

    initial begin
        $readmemh({CASE_DIR, "/samples.hex"}, samples);
        $readmemh({CASE_DIR, "/control.hex"}, control);
        $readmemh({CASE_DIR, "/expected.hex"}, expected);
        $readmemh({CASE_DIR, "/sizes.hex"}, sizes);
        if ((^{sizes[0], sizes[1], sizes[2]}) === 1'bx || sizes[2] == 0 ||
            (^control[0]) === 1'bx || (^expected[0]) === 1'bx) begin
            $display("FAIL pfb: case files missing or unreadable in %s", CASE_DIR);
            $finish;
        end
        if (!$value$plusargs("base_l=%d", base_l)) base_l = 1;
        if (!$value$plusargs("base_r=%d", base_r)) base_r = 3;

        tick = 1'b0;
        sample = '0;
        wr_addr_l = '0;
        wr_addr_r = '0;
        blk_start = 1'b0;
        blk_addr = '0;
        delay = '0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        #1;
        if ((^{pfb_valid, pfb_first, delay_active}) === 1'bx) begin
            errors = errors + 1;
            $display("unknown control output after reset");
        end
        repeat (3) @(posedge clk);

        s = 0;
        for (t = 0; t < sizes[0]; t = t + 1) begin
            tick      <= 1'b1;
            sample    <= samples[t];
            wr_addr_l <= 12'(t - base_l);
            wr_addr_r <= 12'(t - base_r);
            if (s < sizes[1] && control[s][175:144] == t) begin
                blk_start <= 1'b1;
                blk_addr  <= control[s][139:128];
                delay     <= control[s][127:0];
                s = s + 1;
            end
            @(posedge clk);
            tick      <= 1'b0;
            blk_start <= 1'b0;
            delay     <= {8{16'hdead}};
            repeat (3) @(posedge clk);
        end
        repeat (64) @(posedge clk);

        if (words_seen != sizes[2]) begin
            errors = errors + 1;
            $display("saw %0d words, expected %0d", words_seen, sizes[2]);
        end
        if (errors == 0)
            $display("PASS pfb: %0d words in %0d spectra", words_seen, sizes[1]);
        else
            $display("FAIL pfb: %0d errors", errors);
        $finish;
    end

endmodule
