module io_capture_pins (
    input  logic        bclk,
    input  logic [1:0]  fclk,
    input  logic [7:0]  data,
    input  logic        eclk_stop,
    input  logic        div_reset,
    input  logic        alignwd,
    input  logic [1:0]  loadn,
    input  logic [1:0]  move,
    input  logic [1:0]  direction,
    output logic        clk_cap,
    output logic [39:0] nibbles
);

    logic eclk;

    ECLKSYNCB eclk_sync (.ECLKI(bclk), .STOP(eclk_stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(eclk), .RST(div_reset), .ALIGNWD(alignwd), .CDIVX(clk_cap)
    );

    // lane 5a is the frame clock of adc a, lane 5a+1+c its channel c
    logic [9:0] pad;
    logic [9:0] delayed;

    assign pad = {data[7:4], fclk[1], data[3:0], fclk[0]};

    for (genvar lane = 0; lane < 10; lane++) begin : g_lane
        localparam int ADC = lane / 5;

        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A(pad[lane]), .LOADN(loadn[ADC]), .MOVE(move[ADC]),
            .DIRECTION(direction[ADC]), .Z(delayed[lane]), .CFLAG()
        );

        // ALIGNWD of the gearing cell is left low, the divider takes the slip
        IDDRX2F gearing (
            .D(delayed[lane]), .SCLK(clk_cap), .ECLK(eclk), .RST(div_reset),
            .ALIGNWD(1'b0),
            .Q0(nibbles[4*lane]), .Q1(nibbles[4*lane+1]),
            .Q2(nibbles[4*lane+2]), .Q3(nibbles[4*lane+3])
        );
    end

endmodule
