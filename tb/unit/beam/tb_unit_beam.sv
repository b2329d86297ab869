`timescale 1ns / 1ps

module tb_unit_beam;

    parameter int LATENCY = 24;
    parameter int CAL_LATENCY = 6;

    localparam int WORDS = 4096;
    localparam int LANES = 8;
    localparam int MAX_SPECTRA = 8;
    localparam int MAX_READS = 16;
    localparam int REPORT_LIMIT = 20;
    localparam logic [23:0] GAIN_BASE = 24'h02_0000;
    localparam logic [23:0] SAT_BASE = 24'h03_0100;
    localparam logic [47:0] COUNT_BASE = 48'h0000_5a5a_7271;

    logic clk = 1'b0;
    always #4 clk = ~clk;

    logic              rst = 1'b1;
    logic              ch_valid = 1'b0, ch_first = 1'b0;
    logic [8:0]        ch_bin = '0;
    logic [2:0]        ch_ant = '0, ch_flags = '0;
    logic [16:0]       ch_x_re = '0, ch_x_im = '0, ch_y_re = '0, ch_y_im = '0;
    logic [47:0]       ch_count = '0;
    logic              w_valid = 1'b0, w_first = 1'b0, w_delay_limit = 1'b0;
    logic [7:0][15:0]  w_re = '0, w_im = '0;
    logic              bw_valid, bw_first, bw_sat;
    logic [15:0]       bw_data;
    logic [47:0]       bw_count;
    logic [3:0]        bw_flags;
    logic [1:0]        cal_beam = '0;
    logic              cal_valid, cal_first;
    logic [8:0]        cal_bin;
    logic [2:0]        cal_ant;
    logic [33:0]       cal_x_re, cal_x_im, cal_y_re, cal_y_im;
    logic              reg_wr = 1'b0, reg_rd = 1'b0;
    logic [23:0]       reg_addr = '0;
    logic [31:0]       reg_wdata = '0, reg_rdata;
    logic              err_align;

    beam dut (
        .clk           (clk),
        .rst           (rst),
        .ch_valid      (ch_valid),
        .ch_first      (ch_first),
        .ch_bin        (ch_bin),
        .ch_ant        (ch_ant),
        .ch_x_re       (ch_x_re),
        .ch_x_im       (ch_x_im),
        .ch_y_re       (ch_y_re),
        .ch_y_im       (ch_y_im),
        .ch_count      (ch_count),
        .ch_flags      (ch_flags),
        .w_valid       (w_valid),
        .w_first       (w_first),
        .w_re          (w_re),
        .w_im          (w_im),
        .w_delay_limit (w_delay_limit),
        .bw_valid      (bw_valid),
        .bw_first      (bw_first),
        .bw_data       (bw_data),
        .bw_sat        (bw_sat),
        .bw_count      (bw_count),
        .bw_flags      (bw_flags),
        .cal_beam      (cal_beam),
        .cal_valid     (cal_valid),
        .cal_first     (cal_first),
        .cal_bin       (cal_bin),
        .cal_ant       (cal_ant),
        .cal_x_re      (cal_x_re),
        .cal_x_im      (cal_x_im),
        .cal_y_re      (cal_y_re),
        .cal_y_im      (cal_y_im),
        .reg_wr        (reg_wr),
        .reg_rd        (reg_rd),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .err_align     (err_align)
    );

    // checks
    int passed = 0, failed = 0;

    function automatic void fail(string what);
        failed++;
        if (failed <= REPORT_LIMIT) $display("FAIL: %s", what);
    endfunction

    // vectors, the calibration products are optional and cover the first cal_spectra spectra
    string dir, cal_dir;
    int    spectra, cal_spectra;
    logic [15:0] gains [WORDS];
    logic [16:0] channels [MAX_SPECTRA * WORDS * 4];
    logic [15:0] weights [MAX_SPECTRA * WORDS * 2 * LANES];
    logic [15:0] expect_words [MAX_SPECTRA * WORDS * 2];
    logic [31:0] saturations [LANES];
    logic [35:0] cal_words [MAX_SPECTRA * WORDS * 4];
    logic [31:0] cal_control;

    function automatic int open_vectors(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) $fatal(1, "cannot open %s", path);
        return fd;
    endfunction

    function automatic void close_vectors(int fd, string path);
        logic [63:0] extra;
        if ($fscanf(fd, "%h", extra) == 1) $fatal(1, "%s holds more words than expected", path);
        $fclose(fd);
    endfunction

    initial begin
        int fd;
        if (!$value$plusargs("dir=%s", dir)) $fatal(1, "+dir= is missing");
        if (!$value$plusargs("spectra=%d", spectra)) $fatal(1, "+spectra= is missing");
        if (spectra < 1 || spectra > MAX_SPECTRA) $fatal(1, "spectra %0d out of range", spectra);
        if (!$value$plusargs("cal=%s", cal_dir)) cal_dir = "";
        if (!$value$plusargs("cal_spectra=%d", cal_spectra)) cal_spectra = 0;
        if (cal_spectra > spectra || (cal_spectra > 0) != (cal_dir != "")) $fatal(1, "+cal= and +cal_spectra= disagree");

        fd = open_vectors({dir, "/gains.hex"});
        for (int n = 0; n < WORDS; n++)
            if ($fscanf(fd, "%h", gains[n]) != 1) $fatal(1, "%s/gains.hex ends at word %0d", dir, n);
        close_vectors(fd, {dir, "/gains.hex"});

        fd = open_vectors({dir, "/channels.hex"});
        for (int n = 0; n < spectra * WORDS * 4; n++)
            if ($fscanf(fd, "%h", channels[n]) != 1) $fatal(1, "%s/channels.hex ends at word %0d", dir, n);
        close_vectors(fd, {dir, "/channels.hex"});

        fd = open_vectors({dir, "/weights.hex"});
        for (int n = 0; n < spectra * WORDS * 2 * LANES; n++)
            if ($fscanf(fd, "%h", weights[n]) != 1) $fatal(1, "%s/weights.hex ends at word %0d", dir, n);
        close_vectors(fd, {dir, "/weights.hex"});

        fd = open_vectors({dir, "/expect.hex"});
        for (int n = 0; n < spectra * WORDS * 2; n++)
            if ($fscanf(fd, "%h", expect_words[n]) != 1) $fatal(1, "%s/expect.hex ends at word %0d", dir, n);
        close_vectors(fd, {dir, "/expect.hex"});

        fd = open_vectors({dir, "/saturations.hex"});
        for (int n = 0; n < LANES; n++)
            if ($fscanf(fd, "%h", saturations[n]) != 1) $fatal(1, "%s/saturations.hex ends at word %0d", dir, n);
        close_vectors(fd, {dir, "/saturations.hex"});

        if (cal_spectra > 0) begin
            fd = open_vectors({cal_dir, "/control.hex"});
            if ($fscanf(fd, "%h", cal_control) != 1) $fatal(1, "%s/control.hex is empty", cal_dir);
            $fclose(fd);
            cal_beam = cal_control[1:0];
            fd = open_vectors({cal_dir, "/in.hex"});
            for (int n = 0; n < cal_spectra * WORDS * 4; n++)
                if ($fscanf(fd, "%h", cal_words[n]) != 1) $fatal(1, "%s/in.hex ends at word %0d", cal_dir, n);
            close_vectors(fd, {cal_dir, "/in.hex"});
        end
    end

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // stimulus
    int in_spectrum = 0, in_entry = 0;
    logic [31:0] rd_expect = '0;

    function automatic logic [47:0] spectrum_count(int e);
        return COUNT_BASE + 48'(e);
    endfunction

    function automatic logic [3:0] spectrum_flags(int e);
        return 4'(e * 7 + 3);
    endfunction

    task automatic idle_cycle();
        @(posedge clk);
        ch_valid <= 1'b0;
        ch_first <= 1'b0;
        w_valid  <= 1'b0;
        w_first  <= 1'b0;
        reg_wr   <= 1'b0;
        reg_rd   <= 1'b0;
        ch_x_re  <= 'x;
        ch_x_im  <= 'x;
        ch_y_re  <= 'x;
        ch_y_im  <= 'x;
        w_re     <= 'x;
        w_im     <= 'x;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) idle_cycle();
    endtask

    task automatic reg_write(logic [23:0] addr, logic [31:0] data);
        idle_cycle();
        reg_wr    <= 1'b1;
        reg_addr  <= addr;
        reg_wdata <= data;
    endtask

    task automatic reg_read(logic [23:0] addr, logic [31:0] data);
        idle_cycle();
        reg_rd    <= 1'b1;
        reg_addr  <= addr;
        rd_expect <= data;
    endtask

    // entry e is spectrum s of the file with count and flags of e, w_first can be moved to test err_align
    task automatic drive_spectrum(int s, int e, int stop, int skew);
        logic [3:0] flags;
        flags = spectrum_flags(e);
        for (int n = 0; n < WORDS && n < stop; n++) begin
            idle_cycle();
            rst      <= 1'b0;
            ch_valid <= 1'b1;
            ch_first <= n == 0;
            ch_bin   <= 9'(n / 8);
            ch_ant   <= 3'(n % 8);
            ch_x_re  <= channels[4 * (s * WORDS + n)];
            ch_x_im  <= channels[4 * (s * WORDS + n) + 1];
            ch_y_re  <= channels[4 * (s * WORDS + n) + 2];
            ch_y_im  <= channels[4 * (s * WORDS + n) + 3];
            w_valid  <= 1'b1;
            w_first  <= n == skew;
            for (int q = 0; q < LANES; q++) begin
                w_re[q] <= weights[2 * LANES * (s * WORDS + n) + 2 * q];
                w_im[q] <= weights[2 * LANES * (s * WORDS + n) + 2 * q + 1];
            end
            if (n == 0) begin
                ch_count      <= spectrum_count(e);
                ch_flags      <= flags[2:0];
                w_delay_limit <= flags[3];
                in_spectrum   <= s;
                in_entry      <= e;
            end else begin
                w_delay_limit <= ~flags[3];
            end
        end
    endtask

    // output monitor, the only reader of the unit's outputs, because verilator resumes an initial
    // process after the nonblocking updates of its edge
    int start_cycle [64];
    int start_spectrum [64];
    int start_entry [64];
    int starts = 0, next_start = 0, next_cal = 0;
    int spectrum = -1, entry = -1, word = 0, done = 0, at, line;
    int cal_spectrum = -1, cal_word = 0, cal_done = 0;
    int read_cycle [MAX_READS];
    logic [31:0] read_value [MAX_READS];
    int reads = 0, next_read = 0;
    bit rst_prev = 1'b0, seen_reset = 1'b0, checking = 1'b1, align_seen = 1'b0;

    always @(posedge clk) begin
        at = cycle - 1;
        rst_prev <= rst;
        if (seen_reset && (^{bw_valid, bw_first, cal_valid, cal_first, err_align}) === 1'bx)
            fail($sformatf("cycle %0d: control output unknown", at));

        if (!checking && err_align === 1'b1) align_seen = 1'b1;

        if (rst_prev) begin
            seen_reset <= 1'b1;
            if (bw_valid !== 1'b0 || cal_valid !== 1'b0) fail($sformatf("cycle %0d: bw_valid or cal_valid high in reset", at));
            spectrum = -1;
            cal_spectrum = -1;
            next_start = starts;
            next_cal = starts;
        end else if (checking) begin
            if (seen_reset && err_align !== 1'b0) fail($sformatf("cycle %0d: err_align set", at));

            // register reads
            if (next_read < reads && at == read_cycle[next_read % MAX_READS] + 2) begin
                if (reg_rdata !== read_value[next_read % MAX_READS])
                    fail($sformatf("cycle %0d: register read %h, want %h", at, reg_rdata, read_value[next_read % MAX_READS]));
                else
                    passed++;
                next_read++;
            end

            // beam words
            if (next_start < starts && at == start_cycle[next_start] + LATENCY) begin
                if (bw_first === 1'b1 && bw_valid === 1'b1) passed++;
                else fail($sformatf("cycle %0d: bw_first missing %0d cycles after ch_first", at, LATENCY));
                if (spectrum >= 0) fail($sformatf("cycle %0d: spectrum %0d cut short at word %0d", at, spectrum, word));
                spectrum = start_spectrum[next_start];
                entry = start_entry[next_start];
                word = 0;
                next_start++;
            end else if (bw_first === 1'b1) begin
                fail($sformatf("cycle %0d: bw_first out of place", at));
            end

            if (spectrum >= 0) begin
                line = 2 * (spectrum * WORDS + word);
                if (bw_valid !== 1'b1)
                    fail($sformatf("cycle %0d: bw_valid low at word %0d", at, word));
                else if (bw_count !== spectrum_count(entry) || bw_flags !== spectrum_flags(entry))
                    fail($sformatf("cycle %0d: bw_count %h bw_flags %b, want %h %b", at, bw_count, bw_flags,
                                   spectrum_count(entry), spectrum_flags(entry)));
                else if (bw_data !== expect_words[line] || bw_sat !== expect_words[line + 1][0])
                    fail($sformatf("cycle %0d: spectrum %0d bin %0d beam-pol %0d got %h sat %b want %h sat %b",
                                   at, spectrum, word / 8, word % 8, bw_data, bw_sat,
                                   expect_words[line], expect_words[line + 1][0]));
                else
                    passed++;
                word++;
                if (word == WORDS) begin
                    spectrum = -1;
                    done++;
                end
            end else if (bw_valid === 1'b1) begin
                fail($sformatf("cycle %0d: bw_valid outside a spectrum", at));
            end

            // calibration products of beam c, compared where the model gives them
            if (next_cal < starts && at == start_cycle[next_cal] + CAL_LATENCY) begin
                if (cal_first === 1'b1 && cal_valid === 1'b1) passed++;
                else fail($sformatf("cycle %0d: cal_first missing %0d cycles after ch_first", at, CAL_LATENCY));
                cal_spectrum = start_spectrum[next_cal];
                cal_word = 0;
                next_cal++;
            end else if (cal_first === 1'b1) begin
                fail($sformatf("cycle %0d: cal_first out of place", at));
            end

            if (cal_spectrum >= 0) begin
                line = 4 * (cal_spectrum * WORDS + cal_word);
                if (cal_valid !== 1'b1 || cal_bin !== 9'(cal_word / 8) || cal_ant !== 3'(cal_word % 8))
                    fail($sformatf("cycle %0d: cal_valid %b bin %0d antenna %0d at word %0d",
                                   at, cal_valid, cal_bin, cal_ant, cal_word));
                else if (cal_spectrum >= cal_spectra)
                    ;
                else if (36'($signed(cal_x_re)) !== cal_words[line] || 36'($signed(cal_x_im)) !== cal_words[line + 1]
                         || 36'($signed(cal_y_re)) !== cal_words[line + 2] || 36'($signed(cal_y_im)) !== cal_words[line + 3])
                    fail($sformatf("cycle %0d: calibration product of spectrum %0d bin %0d antenna %0d got %h %h %h %h want %h %h %h %h",
                                   at, cal_spectrum, cal_word / 8, cal_word % 8, cal_x_re, cal_x_im, cal_y_re, cal_y_im,
                                   cal_words[line], cal_words[line + 1], cal_words[line + 2], cal_words[line + 3]));
                else
                    passed++;
                cal_word++;
                if (cal_word == WORDS) begin
                    cal_spectrum = -1;
                    cal_done++;
                end
            end else if (cal_valid === 1'b1) begin
                fail($sformatf("cycle %0d: cal_valid outside a spectrum", at));
            end
        end

        // inputs of this cycle
        if (!rst && ch_valid && ch_first) begin
            start_cycle[starts] = at;
            start_spectrum[starts] = in_spectrum;
            start_entry[starts] = in_entry;
            starts++;
        end
        if (!rst && reg_rd) begin
            read_cycle[reads % MAX_READS] = at;
            read_value[reads % MAX_READS] = rd_expect;
            reads++;
        end
    end

    initial begin
        idle(8);
        rst <= 1'b0;
        idle(20);

        // unity before any write, then the gains of the file, read back
        reg_read(GAIN_BASE, 32'd16384);
        reg_read(GAIN_BASE + 24'(4 * (WORDS - 1)), 32'd16384);
        idle(4);
        for (int n = 0; n < WORDS; n++) reg_write(GAIN_BASE + 24'(4 * n), {16'hdead, gains[n]});
        for (int n = 0; n < WORDS; n += 37) reg_read(GAIN_BASE + 24'(4 * n), {16'd0, gains[n]});
        idle(4);

        // two runs back to back, the second cut by a reset in mid-spectrum
        for (int s = 0; s < spectra; s++) drive_spectrum(s, s, WORDS, 0);
        for (int s = 0; s < 2 && s < spectra; s++) drive_spectrum(s, spectra + s, s == 1 ? 1500 : WORDS, 0);
        idle_cycle();
        rst <= 1'b1;
        idle(15);

        // gains survive the reset, the first word comes on the first cycle after it
        for (int s = 0; s < spectra; s++) drive_spectrum(s, spectra + 2 + s, WORDS, 0);
        idle(LATENCY + 16);

        // saturation counts of the last run, then a clear by write
        for (int q = 0; q < LANES; q++) reg_read(SAT_BASE + 24'(4 * q), saturations[q]);
        for (int q = 0; q < LANES; q++) reg_write(SAT_BASE + 24'(4 * q), 32'hffff_ffff);
        for (int q = 0; q < LANES; q++) reg_read(SAT_BASE + 24'(4 * q), 32'd0);
        idle(4);

        if (done == 2 * spectra + 1 && cal_done == done && next_read == reads) passed++;
        else fail($sformatf("%0d beam and %0d calibration spectra compared, %0d expected, %0d of %0d reads",
                            done, cal_done, 2 * spectra + 1, next_read, reads));

        // a weight stream one cycle late must raise err_align
        checking = 1'b0;
        drive_spectrum(0, 0, 64, 1);
        idle(4);
        if (align_seen) passed++;
        else fail("err_align stayed low with w_first one cycle after ch_first");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "beam unit testbench failed");
        $finish;
    end

endmodule
