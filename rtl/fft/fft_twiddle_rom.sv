module fft_twiddle_rom #(
    parameter TWIDDLE_FILE = "rtl/tables/fft_twiddles.hex"
) (
    input  logic               clk,
    input  logic [9:0]         addr_a,
    input  logic [9:0]         addr_b,
    output logic signed [17:0] wr_a,
    output logic signed [17:0] wi_a,
    output logic signed [17:0] wr_b,
    output logic signed [17:0] wi_b
);

    // Every stage reads the stage 1 block, which holds each twiddle of the
    // smaller groups at a scaled address. Yosys maps the whole array it is
    // given, so synthesis declares the 1024 lines of that block (two EBR) and
    // the simulators, which reject a file longer than its array, get all of it.
`ifdef SYNTHESIS
    localparam int WORDS = 2048;
`else
    localparam int WORDS = 2720;
`endif
    localparam int INDEX_BITS = $clog2(WORDS);

    logic [17:0] table_words [WORDS];

    initial $readmemh(TWIDDLE_FILE, table_words);

    logic [9:0]  addr_a_q, addr_b_q;
    logic [35:0] word_a, word_b;

    always_ff @(posedge clk) begin
        addr_a_q <= addr_a;
        addr_b_q <= addr_b;
        word_a   <= {table_words[INDEX_BITS'({addr_a_q, 1'b0})], table_words[INDEX_BITS'({addr_a_q, 1'b1})]};
        word_b   <= {table_words[INDEX_BITS'({addr_b_q, 1'b0})], table_words[INDEX_BITS'({addr_b_q, 1'b1})]};
        {wr_a, wi_a} <= word_a;
        {wr_b, wi_b} <= word_b;
    end

endmodule
