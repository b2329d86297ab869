`timescale 1ns / 1ps

module rgmii_phy_receiver #(
  parameter real SAMPLE_DELAY_NS = 2.0
) (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl
);

  string  path;
  integer file;
  logic [3:0] low;
  logic       enable;
  integer     idle;
  integer     frames;

  initial begin
    idle = 0;
    frames = 0;
    enable = 1'b0;
    if (!$value$plusargs("phy_out=%s", path)) begin
      $display("rgmii_phy_receiver: no +phy_out file given");
      $fatal(1);
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("rgmii_phy_receiver: cannot open %s", path);
      $fatal(1);
    end
  end

  // sampled a quarter period after each edge, where the board delay on TXC puts the clock
  always @(posedge txc) begin
    #(SAMPLE_DELAY_NS);
    low = txd;
    enable = tx_ctl;
  end

  always @(negedge txc) begin
    #(SAMPLE_DELAY_NS);
    if (enable) begin
      if (idle > 0 || frames == 0) begin
        while (idle > 255) begin
          $fwrite(file, "3ff\n");
          idle = idle - 255;
        end
        $fwrite(file, "3%02h\n", idle[7:0]);
        idle = 0;
        frames = frames + 1;
      end
      $fwrite(file, "%1h%02h\n", (enable ^ tx_ctl) ? 4'h2 : 4'h1, {txd, low});
    end else if (frames > 0) begin
      idle = idle + 1;
      if (idle == 1)
        $fflush(file);
    end
  end

endmodule
