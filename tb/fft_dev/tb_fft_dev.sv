`timescale 1ns / 1ps

module tb_fft_dev;

    parameter DIR = "build/fft/dev";
    parameter TWIDDLE_FILE = "rtl/tables/fft_twiddles.hex";

    localparam int MAX_CYCLES = 1 << 17;

    logic clk = 1'b0;
    logic rst, in_valid, in_first;
    logic signed [17:0] in_re, in_im;
    logic fft_valid, fft_first;
    logic signed [17:0] fft_re, fft_im;
    logic [9:0] fft_pos;
    logic [1:0] fft_ant;

    always #3.125 clk = ~clk;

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

    logic [38:0] stimulus [MAX_CYCLES];
    logic [31:0] length_words [1];
    integer out_file, cycles;

    initial begin
        $readmemh({DIR, "/stimulus.hex"}, stimulus);
        $readmemh({DIR, "/length.hex"}, length_words);
        cycles = length_words[0];
        if (cycles <= 0 || cycles > MAX_CYCLES) begin
            $display("error: bad cycle count %0d", cycles);
            $finish;
        end
        $display("tb_fft_dev: latency parameter %0d", dut.FFT_LATENCY);

        out_file = $fopen({DIR, "/output.hex"}, "w");
        {rst, in_valid, in_first, in_re, in_im} = '0;
        rst = 1'b1;
        repeat (4) @(negedge clk);

        // a line drives the cycle after its negedge, the output logged there is from the edge before
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            {rst, in_valid, in_first, in_re, in_im} = stimulus[n];
            $fwrite(out_file, "%013h\n", {fft_valid, fft_first, fft_pos, fft_ant, fft_re, fft_im});
        end

        $fclose(out_file);
        $display("tb_fft_dev: %0d cycles written", cycles);
        $finish;
    end

endmodule
