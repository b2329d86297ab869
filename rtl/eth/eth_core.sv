module eth_core
  import eth_pkg::*;
#(
  parameter int ECHO_BYTES = 128,
  parameter int ARP_WAIT = 131072
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        mac_rst,

  input  logic        rx_clk,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic [7:0]  tx_data,
  output logic        tx_enable,
  output logic        tx_error,

  input  logic [47:0] tile_mac,
  input  logic [31:0] tile_ip,

  output logic        udp_rx_valid,
  output logic [7:0]  udp_rx_data,
  output logic        udp_rx_first,
  output logic        udp_rx_last,
  output logic        udp_rx_error,
  output logic [31:0] udp_rx_src_ip,
  output logic [15:0] udp_rx_src_port,

  input  logic        udp_tx_valid,
  output logic        udp_tx_ready,
  input  logic [7:0]  udp_tx_data,
  input  logic        udp_tx_first,
  input  logic        udp_tx_last,
  input  logic [15:0] udp_tx_length,
  input  logic [31:0] udp_tx_dst_ip,
  input  logic [15:0] udp_tx_dst_port,

  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  localparam int ECHO_BITS = $clog2(ECHO_BYTES);

  // resets
  // the fifo pointers take these resets asynchronously and everything else synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic mac_reset, rx_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic rx_rst_seen, rx_running;
  assign mac_reset = rst | mac_rst;

  eth_reset_sync rx_reset (.clk(rx_clk), .async_rst(mac_reset), .sync_rst(rx_rst));
  eth_reset_sync rx_status (.clk(clk), .async_rst(rx_rst), .sync_rst(rx_rst_seen));
  assign rx_running = !rx_rst_seen;

  // receive mac and crossing
  logic        fifo_full, fifo_write, fifo_valid;
  logic [10:0] fifo_write_data, fifo_read_data;

  eth_rx_mac rx_mac (
    .clk(rx_clk), .rst(rx_rst),
    .rxd_rise, .rxd_fall, .ctl_rise(rx_ctl_rise), .ctl_fall(rx_ctl_fall),
    .fifo_full, .fifo_write, .fifo_data(fifo_write_data)
  );

  eth_rx_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) rx_fifo (
    .write_clk(rx_clk), .write_rst(rx_rst), .write(fifo_write), .write_data(fifo_write_data), .full(fifo_full),
    .read_clk(clk), .read_rst(mac_reset), .read_valid(fifo_valid), .read_data(fifo_read_data)
  );

  // receive parser
  logic        echo_enable, answer_busy;
  logic        learn, arp_reply, echo_request;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] echo_length, echo_checksum;
  logic        echo_write;
  logic [ECHO_BITS-1:0] echo_address;
  logic [7:0]  echo_data;
  logic [EVENTS-1:0] rx_events, tx_events;

  eth_rx_parse #(.ECHO_BYTES(ECHO_BYTES)) rx_parse (
    .clk, .rst(mac_reset),
    .in_valid(fifo_valid), .in_data(fifo_read_data[7:0]), .in_last(fifo_read_data[10]),
    .in_status(fifo_read_data[9:8]),
    .tile_mac, .tile_ip, .echo_enable, .answer_busy,
    .udp_rx_valid, .udp_rx_data, .udp_rx_first, .udp_rx_last, .udp_rx_error, .udp_rx_src_ip, .udp_rx_src_port,
    .learn, .arp_reply, .echo_request, .peer_mac, .peer_ip, .echo_length, .echo_checksum,
    .echo_write, .echo_address, .echo_data,
    .events(rx_events)
  );

  // arp table and transmit
  logic [31:0] lookup_ip;
  logic        lookup_hit;
  logic [47:0] lookup_mac;

  eth_arp_table #(.ENTRIES(2)) arp_table (
    .clk, .rst(mac_reset),
    .learn, .learn_ip(peer_ip), .learn_mac(peer_mac),
    .lookup_ip, .lookup_hit, .lookup_mac
  );

  eth_tx #(.ECHO_BYTES(ECHO_BYTES), .ARP_WAIT(ARP_WAIT)) tx (
    .clk, .rst(mac_reset), .tile_mac, .tile_ip,
    .arp_reply, .echo_request, .peer_mac, .peer_ip, .echo_length, .echo_checksum, .answer_busy,
    .echo_write, .echo_address, .echo_data,
    .lookup_ip, .lookup_hit, .lookup_mac,
    .udp_tx_valid, .udp_tx_ready, .udp_tx_data, .udp_tx_first, .udp_tx_last, .udp_tx_length,
    .udp_tx_dst_ip, .udp_tx_dst_port,
    .tx_data, .tx_enable, .tx_error,
    .events(tx_events)
  );

  // registers
  eth_registers registers (
    .clk, .rst,
    .reg_wr, .reg_rd, .reg_addr, .reg_wdata, .reg_rdata,
    .events(rx_events | tx_events), .mac_running(!mac_reset), .rx_running, .echo_enable
  );

endmodule
