`timescale 1ns / 1ps

module rgmii_phy_sender #(
  parameter real PERIOD_NS = 8.0,
  parameter real SKEW_NS = 2.0
) (
  input  logic       enable,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  output logic       done
);

  string  path;
  integer file, count;
  logic [11:0] word;
  logic [7:0]  current;
  logic        data_valid, data_error;
  integer      idle;

  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    done = 1'b0;
    data_valid = 1'b0;
    data_error = 1'b0;
    current = 8'h00;
    idle = 0;
    if (!$value$plusargs("phy_in=%s", path)) begin
      $display("rgmii_phy_sender: no +phy_in file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("rgmii_phy_sender: cannot open %s", path);
      $fatal(1);
    end
  end

  always #(PERIOD_NS / 2.0) rxc = ~rxc;

  // next byte time from the stream
  task automatic fetch;
    data_valid = 1'b0;
    data_error = 1'b0;
    if (idle > 0)
      idle = idle - 1;
    else if (enable && !done) begin
      count = $fscanf(file, "%h\n", word);
      if (count != 1) begin
        done = 1'b1;
        $fclose(file);
      end else if (word[11:8] == 4'h3)
        idle = int'(word[7:0]) - 1;
      else if (word[11:8] == 4'h1 || word[11:8] == 4'h2) begin
        data_valid = 1'b1;
        data_error = word[11:8] == 4'h2;
        current = word[7:0];
      end else begin
        $display("rgmii_phy_sender: bad word %h", word);
        $fatal(1);
      end
    end
  endtask

  // low nibble and RX_DV ahead of the rising edge, high nibble and RX_DV xor RX_ER ahead of the falling edge
  always @(negedge rxc) begin
    #(PERIOD_NS / 2.0 - SKEW_NS);
    fetch();
    rxd = current[3:0];
    rx_ctl = data_valid;
  end

  always @(posedge rxc) begin
    #(PERIOD_NS / 2.0 - SKEW_NS);
    rxd = current[7:4];
    rx_ctl = data_valid ^ data_error;
  end

endmodule
