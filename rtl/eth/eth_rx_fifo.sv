module eth_rx_fifo #(
  parameter int WIDTH = 11,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [DEPTH_LOG2:0] write_bin, write_gray, read_bin, read_gray;
  logic [DEPTH_LOG2:0] write_gray_sync [2];
  logic [DEPTH_LOG2:0] read_gray_sync [2];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  logic [DEPTH_LOG2:0] write_bin_next;
  assign write_bin_next = write_bin + (DEPTH_LOG2+1)'(1);

  always_ff @(posedge write_clk)
    if (write && !full)
      memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

  // pointers and their synchronizers reset asynchronously, because either side can lose
  // its clock while the other runs and a stale pointer would then read as data
  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_bin <= '0;
      write_gray <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      if (write && !full) begin
        write_bin <= write_bin_next;
        write_gray <= to_gray(write_bin_next);
      end
    end

  assign full = write_gray == {~read_gray_sync[1][DEPTH_LOG2:DEPTH_LOG2-1],
                               read_gray_sync[1][DEPTH_LOG2-2:0]};

  // read side
  logic                empty;
  logic [DEPTH_LOG2:0] read_bin_next;
  assign read_bin_next = read_bin + (DEPTH_LOG2+1)'(1);
  assign empty = read_gray == write_gray_sync[1];

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_bin <= '0;
      read_gray <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      read_valid <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      read_valid <= !empty;
      if (!empty) begin
        read_bin <= read_bin_next;
        read_gray <= to_gray(read_bin_next);
      end
    end

  always_ff @(posedge read_clk)
    read_data <= memory[read_bin[DEPTH_LOG2-1:0]];

endmodule
