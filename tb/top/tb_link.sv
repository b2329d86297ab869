`timescale 1ps / 1fs

module tb_link;

    localparam integer FRAME_WORDS = 522;
    localparam integer LINK_WORDS = 348;
    localparam integer MAX_FRAMES = 64;
    localparam integer FIRST_START = 300;

    string case_dir, plant;
    integer frame_count, file, got, k;
    reg [47:0] first_count;
    reg [3:0]  flags;
    reg [23:0] words [0:MAX_FRAMES * LINK_WORDS - 1];

    // 240 MHz edge clock and clk_dp from it
    reg eclk = 1'b0;
    reg clk_dp = 1'b0;

    always #2083.333 eclk = ~eclk;
    always @(posedge eclk) clk_dp <= ~clk_dp;

    // link words, idle between frames
    reg [23:0] link_word = 24'hCCCCCC;
    integer cycle = 0;
    integer frame, offset, start;

    always @(posedge clk_dp) begin
        cycle <= cycle + 1;
        frame = (cycle - FIRST_START) / 512;
        offset = (cycle - FIRST_START) % 512;
        start = FIRST_START + 512 * frame;
        if (plant == "cadence" && frame >= 5) offset = offset - 2;
        if (cycle >= FIRST_START && frame < frame_count && offset >= 0 && offset < LINK_WORDS &&
            !(plant == "drop" && frame == 3))
            link_word <= words[LINK_WORDS * frame + offset];
        else
            link_word <= (cycle % 2 == 0) ? 24'hCCCCCC : 24'h555555;
        if (plant == "idle" && cycle == FIRST_START + 512 * 2 + 400) link_word <= 24'hCCCC4C;
        if (plant == "slot" && cycle == FIRST_START + 512 * 6 - 1) link_word <= 24'h1ACFFC;
    end

    wire [5:0] link_d;
    wire       link_clk;

    io_link_phy phy (
        .clk_dp(clk_dp), .eclk_link(eclk), .link_word(link_word),
        .link_d(link_d), .link_clk(link_clk)
    );

    // board skew, two lanes a whole bit or two late
    wire [5:0] lanes_board;
    wire       clock_board;

    wire_delay #(.DELAY_PS(500)) clock_wire (.a(link_clk), .z(clock_board));
    wire_delay #(.DELAY_PS(500)) lane_0 (.a(link_d[0]), .z(lanes_board[0]));
    wire_delay #(.DELAY_PS(700)) lane_1 (.a(link_d[1]), .z(lanes_board[1]));
    wire_delay #(.DELAY_PS(2600)) lane_2 (.a(link_d[2]), .z(lanes_board[2]));
    wire_delay #(.DELAY_PS(300)) lane_3 (.a(link_d[3]), .z(lanes_board[3]));
    wire_delay #(.DELAY_PS(4700)) lane_4 (.a(link_d[4]), .z(lanes_board[4]));
    wire_delay #(.DELAY_PS(600)) lane_5 (.a(link_d[5]), .z(lanes_board[5]));

    wire        word_clk, locked;
    wire [23:0] word;
    reg         enable = 1'b0;

    link_receiver receiver (
        .link_d(lanes_board), .link_clk(clock_board), .restart(1'b0),
        .word_clk(word_clk), .word(word), .locked(locked)
    );

    link_checker #(.MAX_FRAMES(MAX_FRAMES)) frame_check (
        .word_clk(word_clk), .word(word), .enable(enable)
    );

    always @(posedge word_clk) if (locked) enable <= 1'b1;

    integer failures;

    initial begin
        #1;
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL tb_link: no +case directory");
            $finish;
        end
        if (!$value$plusargs("plant=%s", plant)) plant = "none";

        // first count from the control file, four spectra
        file = $fopen({case_dir, "/control.hex"}, "r");
        if (file == 0) begin
            $display("FAIL tb_link: cannot open %0s/control.hex", case_dir);
            $finish;
        end
        got = $fscanf(file, "%h %h", first_count, flags);
        $fclose(file);
        if (got != 2) begin
            $display("FAIL tb_link: control.hex unreadable");
            $finish;
        end
        frame_count = 32;

        file = $fopen({case_dir, "/words.hex"}, "r");
        if (file == 0) begin
            $display("FAIL tb_link: cannot open %0s/words.hex", case_dir);
            $finish;
        end
        for (k = 0; k < frame_count * LINK_WORDS; k = k + 1) begin
            got = $fscanf(file, "%h", words[k]);
            if (got != 1) begin
                $display("FAIL tb_link: words.hex ends at line %0d", k);
                $finish;
            end
        end
        $fclose(file);
        frame_check.load({case_dir, "/frames.hex"}, first_count, frame_count);

        // planted faults in the stream or the expected frames
        if (plant == "crc") words[LINK_WORDS * 4 + 347] = words[LINK_WORDS * 4 + 347] ^ 24'h000100;
        if (plant == "payload") words[LINK_WORDS * 9 + 100] = words[LINK_WORDS * 9 + 100] ^ 24'h000800;
        if (plant == "expected") frame_check.expected[FRAME_WORDS * 12 + 300] = frame_check.expected[FRAME_WORDS * 12 + 300] ^ 16'h0001;
        if (plant == "count") frame_check.expected[FRAME_WORDS * 20 + 5] = frame_check.expected[FRAME_WORDS * 20 + 5] ^ 16'h0002;
    end

    initial begin
        #1000;
        wait (cycle == FIRST_START + 512 * 32 + 400);
        failures = frame_check.errors + frame_check.missing(0, frame_count);
        if (!locked) failures = failures + 1;
        $display("tb_link: %0d frames, %0d compared, %0d missing, errors: idle %0d crc %0d sync %0d header %0d data %0d cadence %0d twice %0d extra %0d",
                 frame_check.frames, frame_check.checked, frame_check.missing(0, frame_count), frame_check.idle_errors,
                 frame_check.crc_errors, frame_check.sync_errors, frame_check.header_errors, frame_check.mismatches,
                 frame_check.cadence_errors, frame_check.duplicates, frame_check.extra_frames);
        if (failures == 0) $display("PASS tb_link plant=%0s", plant);
        else $display("FAIL tb_link plant=%0s", plant);
        $finish;
    end

endmodule
