`timescale 1ns / 1ps

module tb_unit_fft;

    parameter int LATENCY = 4125;
    parameter string TWIDDLE_FILE = "rtl/tables/fft_twiddles.hex";

    localparam int WORDS = 4096;
    localparam int MAX_SPECTRA = 8;
    localparam int REPORT_LIMIT = 20;

    logic clk = 1'b0;
    always #4 clk = ~clk;

    logic               rst = 1'b1;
    logic               in_valid = 1'b0, in_first = 1'b0;
    logic signed [17:0] in_re = '0, in_im = '0;
    logic               fft_valid, fft_first;
    logic signed [17:0] fft_re, fft_im;
    logic [9:0]         fft_pos;
    logic [1:0]         fft_ant;

    fft_r22 #(
        .TWIDDLE_FILE(TWIDDLE_FILE)
    ) dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_re     (in_re),
        .in_im     (in_im),
        .fft_valid (fft_valid),
        .fft_first (fft_first),
        .fft_re    (fft_re),
        .fft_im    (fft_im),
        .fft_pos   (fft_pos),
        .fft_ant   (fft_ant)
    );

    // checks
    int passed = 0, failed = 0;

    function automatic void fail(string what);
        failed++;
        if (failed <= REPORT_LIMIT) $display("FAIL: %s", what);
    endfunction

    // vectors
    string dir;
    int    spectra;
    logic [17:0] in_words [2 * WORDS * MAX_SPECTRA];
    logic [17:0] expect_words [2 * WORDS * MAX_SPECTRA];

    function automatic int open_vectors(string name);
        int fd;
        fd = $fopen({dir, "/", name}, "r");
        if (fd == 0) $fatal(1, "cannot open %s/%s", dir, name);
        return fd;
    endfunction

    function automatic void close_vectors(int fd, string name);
        logic [63:0] extra;
        if ($fscanf(fd, "%h", extra) == 1) $fatal(1, "%s/%s holds more words than %0d spectra", dir, name, spectra);
        $fclose(fd);
    endfunction

    initial begin
        int fd;
        if (!$value$plusargs("dir=%s", dir)) $fatal(1, "+dir= is missing");
        if (!$value$plusargs("spectra=%d", spectra)) $fatal(1, "+spectra= is missing");
        if (spectra < 1 || spectra > MAX_SPECTRA) $fatal(1, "spectra %0d out of range", spectra);

        fd = open_vectors("in.hex");
        for (int n = 0; n < 2 * WORDS * spectra; n++)
            if ($fscanf(fd, "%h", in_words[n]) != 1) $fatal(1, "%s/in.hex ends at word %0d", dir, n);
        close_vectors(fd, "in.hex");

        fd = open_vectors("expect.hex");
        for (int n = 0; n < 2 * WORDS * spectra; n++)
            if ($fscanf(fd, "%h", expect_words[n]) != 1) $fatal(1, "%s/expect.hex ends at word %0d", dir, n);
        close_vectors(fd, "expect.hex");
    end

    // cycle count, outputs seen on an edge belong to the cycle before
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // spectrum of the word being driven
    int in_spectrum = 0;

    // a spectrum with one word not valid must not be delivered, so it is tagged -1
    task automatic drive_spectrum(int s, int stop_at, int gap = -1);
        for (int n = 0; n < WORDS && n < stop_at; n++) begin
            @(posedge clk);
            rst         <= 1'b0;
            in_spectrum <= gap >= 0 ? -1 : s;
            in_valid    <= n != gap;
            in_first    <= n == 0;
            in_re       <= in_words[2 * (s * WORDS + n)];
            in_im       <= in_words[2 * (s * WORDS + n) + 1];
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_re    <= 'x;
            in_im    <= 'x;
        end
    endtask

    // output monitor, the only reader of the unit's outputs, because verilator resumes an initial
    // process after the nonblocking updates of its edge
    int start_cycle [64];
    int start_spectrum [64];
    int starts = 0, next_start = 0;
    // spectrum -2 is none, -1 one that must not be delivered
    int spectrum = -2, word = 0, done = 0, at, line;
    bit rst_prev = 1'b0, seen_reset = 1'b0;

    always @(posedge clk) begin
        at = cycle - 1;
        rst_prev <= rst;
        if (seen_reset && (^{fft_valid, fft_first}) === 1'bx)
            fail($sformatf("cycle %0d: control output unknown (valid %b first %b)", at, fft_valid, fft_first));

        if (rst_prev) begin
            seen_reset <= 1'b1;
            if (fft_valid !== 1'b0) fail($sformatf("cycle %0d: fft_valid not low in reset", at));
            spectrum = -2;
            next_start = starts;
        end else begin
            if (next_start < starts && at == start_cycle[next_start] + LATENCY) begin
                if (spectrum >= 0) fail($sformatf("cycle %0d: spectrum %0d cut short at word %0d", at, spectrum, word));
                spectrum = start_spectrum[next_start];
                word = 0;
                next_start++;
                if (spectrum >= 0) begin
                    if (fft_first === 1'b1 && fft_valid === 1'b1) passed++;
                    else fail($sformatf("cycle %0d: fft_first missing %0d cycles after in_first", at, LATENCY));
                end
            end else if (fft_first === 1'b1) begin
                fail($sformatf("cycle %0d: fft_first out of place", at));
            end

            if (spectrum == -1 && word < WORDS) begin
                if (fft_valid !== 1'b0) fail($sformatf("cycle %0d: word %0d of a spectrum with a gap is valid", at, word));
                else passed++;
                word++;
            end else if (spectrum >= 0) begin
                line = spectrum * WORDS + word;
                if (fft_valid !== 1'b1)
                    fail($sformatf("cycle %0d: fft_valid low at word %0d", at, word));
                else if (fft_re !== expect_words[2 * line] || fft_im !== expect_words[2 * line + 1]
                         || fft_pos !== 10'(word / 4) || fft_ant !== 2'(word % 4))
                    fail($sformatf("cycle %0d: spectrum %0d word %0d pos %0d ant %0d got %h %h want %h %h",
                                   at, spectrum, word, fft_pos, fft_ant, fft_re, fft_im,
                                   expect_words[2 * line], expect_words[2 * line + 1]));
                else
                    passed++;
                word++;
                if (word == WORDS) begin
                    spectrum = -2;
                    done++;
                end
            end else if (fft_valid === 1'b1) begin
                fail($sformatf("cycle %0d: fft_valid outside a spectrum", at));
            end
        end

        if (!rst && in_valid && in_first) begin
            start_cycle[starts] = at;
            start_spectrum[starts] = in_spectrum;
            starts++;
        end
    end

    initial begin
        idle(8);
        rst <= 1'b0;
        idle(20);

        // two runs back to back, the first with a gap in an extra spectrum, the second cut by a reset
        for (int s = 0; s < spectra; s++) begin
            drive_spectrum(s, WORDS);
            if (s == 1) drive_spectrum(s, WORDS, 1000);
        end
        for (int s = 0; s < 2 && s < spectra; s++) drive_spectrum(s, s == 1 ? 2000 : WORDS);
        @(posedge clk);
        rst <= 1'b1;
        idle(15);

        // the first word comes on the first cycle after the reset
        for (int s = 0; s < spectra; s++) drive_spectrum(s, WORDS);
        idle(LATENCY + 64);

        if (done == 2 * spectra) passed++;
        else fail($sformatf("%0d spectra compared, %0d expected", done, 2 * spectra));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fft unit testbench failed");
        $finish;
    end

endmodule
