`timescale 1ns / 1ps

module tb_fft_rom;

    parameter TWIDDLE_FILE = "rtl/tables/fft_twiddles.hex";

    logic clk = 1'b0;
    logic [9:0] addr_a = '0, addr_b = '0;
    logic signed [17:0] wr_a, wi_a, wr_b, wi_b;
    logic [17:0] file_words [2720];
    integer errors = 0, checked = 0;

    always #3.125 clk = ~clk;

    fft_twiddle_rom dut (
        .clk    (clk),
        .addr_a (addr_a),
        .addr_b (addr_b),
        .wr_a   (wr_a),
        .wi_a   (wi_a),
        .wr_b   (wr_b),
        .wi_b   (wi_b)
    );

    // port a walks up, port b down, each word is checked three cycles later
    initial begin
        $readmemh(TWIDDLE_FILE, file_words);
        for (int n = 0; n < 1024 + 3; n++) begin
            @(negedge clk);
            if (n >= 3) begin
                checked = checked + 1;
                if ({wr_a, wi_a} !== {file_words[2*(n-3)], file_words[2*(n-3)+1]} ||
                    {wr_b, wi_b} !== {file_words[2*(1026-n)], file_words[2*(1026-n)+1]}) begin
                    errors = errors + 1;
                    if (errors <= 5) $display("FAIL address %0d: %h %h %h %h", n - 3, wr_a, wi_a, wr_b, wi_b);
                end
            end
            addr_a = 10'(n);
            addr_b = 10'(1023 - n);
        end
        if (errors == 0 && checked == 1024) $display("PASS: %0d twiddle words on both ports", checked);
        else $display("FAIL: %0d of %0d addresses differ", errors, checked);
        $finish;
    end

endmodule
