module fft_stage #(
    parameter int STAGE = 0,
    localparam int COUNT_BITS = STAGE % 2 == 1 ? 13 - STAGE : 12 - STAGE
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic [COUNT_BITS-1:0]     count,
    input  logic signed [17:0]        x_re,
    input  logic signed [17:0]        x_im,
    output logic signed [17:0]        y_re,
    output logic signed [17:0]        y_im
);

    localparam int SPAN = 512 >> STAGE;
    localparam bit ODD = STAGE % 2 == 1;
    localparam bit ROUND = STAGE != 0;
    localparam int SHIFT = ROUND ? 1 : 0;
    localparam int SUM_BITS = 18 + SHIFT;

    // control from the word position
    logic second_half, rotate;

    assign second_half = count[11-STAGE];
    if (ODD) begin : g_quarter
        assign rotate = count[12-STAGE];
    end else begin : g_no_quarter
        assign rotate = 1'b0;
    end

    // feedback memory
    logic signed [17:0] fb_re, fb_im;
    logic signed [17:0] fb_in_re, fb_in_im;

    fft_delay #(
        .DEPTH(4 * SPAN - 1),
        .WIDTH(36)
    ) feedback (
        .clk (clk),
        .rst (rst),
        .d   ({fb_in_re, fb_in_im}),
        .q   ({fb_re, fb_im})
    );

    // butterfly, with -j folded into the operand choice
    logic signed [17:0] b_re, b_im;
    logic signed [SUM_BITS-1:0] sum_re, dif_re, plus_im, minus_im, sum_im, dif_im;

    assign b_re     = rotate ? x_im : x_re;
    assign b_im     = rotate ? x_re : x_im;
    assign sum_re   = SUM_BITS'(fb_re) + SUM_BITS'(b_re);
    assign dif_re   = SUM_BITS'(fb_re) - SUM_BITS'(b_re);
    assign plus_im  = SUM_BITS'(fb_im) + SUM_BITS'(b_im);
    assign minus_im = SUM_BITS'(fb_im) - SUM_BITS'(b_im);
    assign sum_im   = rotate ? minus_im : plus_im;
    assign dif_im   = rotate ? plus_im : minus_im;

    // Rounded stages store the first-half word plus one, so the sum and the
    // difference each need one adder and a shift. The filter output bound
    // keeps x + 1 inside 18 bits.
    always_ff @(posedge clk) begin
        if (second_half) begin
            y_re     <= 18'(sum_re >>> SHIFT);
            y_im     <= 18'(sum_im >>> SHIFT);
            fb_in_re <= 18'(dif_re >>> SHIFT);
            fb_in_im <= 18'(dif_im >>> SHIFT);
        end else begin
            y_re     <= fb_re;
            y_im     <= fb_im;
            fb_in_re <= x_re + 18'(SHIFT);
            fb_in_im <= x_im + 18'(SHIFT);
        end
    end

endmodule
