package eth_pkg;

  localparam logic [15:0] REG_PORT = 16'h4C42;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // end-of-frame status carried with the last byte through the receive fifo
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_FCS = 2'd1;
  localparam logic [1:0] STATUS_FORMAT = 2'd2;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd3;

  // counter slots
  localparam int EV_RX_FRAMES = 0;
  localparam int EV_RX_FCS = 1;
  localparam int EV_RX_FORMAT = 2;
  localparam int EV_RX_OVERFLOW = 3;
  localparam int EV_RX_DROPPED = 4;
  localparam int EV_RX_IP_ERRORS = 5;
  localparam int EV_RX_FRAGMENTS = 6;
  localparam int EV_RX_UDP_ERRORS = 7;
  localparam int EV_RX_DATAGRAMS = 8;
  localparam int EV_RX_ARP_REQUESTS = 9;
  localparam int EV_TX_ARP_REPLIES = 10;
  localparam int EV_TX_ECHO_REPLIES = 11;
  localparam int EV_TX_DATAGRAMS = 12;
  localparam int EV_TX_ARP_REQUESTS = 13;
  localparam int EV_TX_DROPPED = 14;
  localparam int EV_TX_ERRORS = 15;
  localparam int EVENTS = 16;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // end-around fold of a byte-wise ones' complement accumulator
  function automatic logic [15:0] fold(input logic [27:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {5'b0, sum[27:16]};
    return partial[15:0] + {15'b0, partial[16]};
  endfunction

endpackage
