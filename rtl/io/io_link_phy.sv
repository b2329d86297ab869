module io_link_phy (
    input  logic        clk_dp,
    input  logic        eclk_link,
    input  logic [23:0] link_word,
    output logic [5:0]  link_d,
    output logic        link_clk
);

    logic [23:0] word_q;

    always_ff @(posedge clk_dp) word_q <= link_word;

    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
        ODDRX2F serializer (
            .SCLK(clk_dp), .ECLK(eclk_link), .RST(1'b0),
            .D0(word_q[4*lane]), .D1(word_q[4*lane+1]),
            .D2(word_q[4*lane+2]), .D3(word_q[4*lane+3]),
            .Q(link_d[lane])
        );
    end

    ODDRX2F clock_lane (
        .SCLK(clk_dp), .ECLK(eclk_link), .RST(1'b0),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
        .Q(link_clk)
    );

endmodule
