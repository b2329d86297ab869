module io_tick (
    input  logic       clk,
    input  logic       rst,
    input  logic       station_clk,
    output logic [1:0] phase,
    output logic       locked,
    output logic       missing,
    output logic       slip
);

    // sampled on the falling edge, half a clk_dp cycle from either station
    // clock edge once the pll has locked clk_dp to it
    logic sampled;
    logic [1:0] delayed;
    logic rise;
    logic [2:0] quiet;

    always_ff @(negedge clk) sampled <= station_clk;

    always_ff @(posedge clk) delayed <= {delayed[0], sampled};

    assign rise = delayed[0] && !delayed[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            phase   <= '0;
            locked  <= 1'b0;
            missing <= 1'b0;
            slip    <= 1'b0;
            quiet   <= '0;
        end else begin
            phase <= phase + 2'd1;
            quiet <= (quiet == 3'd7) ? quiet : quiet + 3'd1;

            if (rise) begin
                quiet <= '0;
                if (!locked) begin
                    phase  <= 2'd1;
                    locked <= 1'b1;
                end else if (phase != 2'd0) begin
                    slip <= 1'b1;
                end
            end

            missing <= locked && quiet >= 3'd5;
        end
    end

endmodule
