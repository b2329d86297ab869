module eth_rx_parse
  import eth_pkg::*;
#(
  parameter int ECHO_BYTES = 128
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  input  logic [1:0]  in_status,

  input  logic [47:0] tile_mac,
  input  logic [31:0] tile_ip,
  input  logic        echo_enable,
  input  logic        answer_busy,

  output logic        udp_rx_valid,
  output logic [7:0]  udp_rx_data,
  output logic        udp_rx_first,
  output logic        udp_rx_last,
  output logic        udp_rx_error,
  output logic [31:0] udp_rx_src_ip,
  output logic [15:0] udp_rx_src_port,

  output logic        learn,
  output logic        arp_reply,
  output logic        echo_request,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] echo_length,
  output logic [15:0] echo_checksum,

  output logic        echo_write,
  output logic [$clog2(ECHO_BYTES)-1:0] echo_address,
  output logic [7:0]  echo_data,

  output logic [EVENTS-1:0] events
);

  // input register, with the address bytes compared on the way in
  logic       byte_valid, byte_last, all_ones;
  logic [7:0] byte_data;
  logic [1:0] byte_status;
  logic [3:0] ip_match;
  logic [5:0] mac_match;

  always_ff @(posedge clk) begin
    byte_valid <= in_valid && !rst;
    byte_data <= in_data;
    byte_last <= in_last;
    byte_status <= in_status;
    all_ones <= in_data == 8'hFF;
    for (int i = 0; i < 4; i++)
      ip_match[i] <= in_data == tile_ip[31 - 8 * i -: 8];
    for (int i = 0; i < 6; i++)
      mac_match[i] <= in_data == tile_mac[47 - 8 * i -: 8];
  end

  logic [10:0] index;
  logic [7:0]  previous;
  logic [15:0] word;
  assign word = index[0] ? {8'b0, byte_data} : {byte_data, 8'b0};

  // header flags, each written at its own byte position
  logic        mac_unicast, mac_broadcast;
  logic        type_ip, type_arp;
  logic        arp_format, arp_is_request, arp_is_reply, arp_target;
  logic        ip_version, ip_fragment, ip_udp, ip_icmp, ip_target, ip_sum_ok, ip_total_ok;
  logic [15:0] ip_total, udp_length_expected, ip_folded;
  logic [16:0] ip_last, ip_before_last;
  logic        port_match, udp_length_ok, udp_empty, udp_checksum_used;
  logic [15:0] udp_length, source_port;
  logic        echo_capture, echo_type, echo_length_ok;
  logic [15:0] echo_old_checksum;
  logic [16:0] echo_partial;
  logic [20:0] ip_sum;
  logic [27:0] l4_sum;
  logic [16:0] l4_addend;

  logic        in_source_mac, in_arp_sender, in_ip_header, in_ip_source, in_ip_addresses;
  logic        in_datagram, datagram_ending, beyond_udp_header;

  // payload delivery
  logic        accept, accepted, first_payload, deliver, payload;
  logic        held, held_first;
  logic [7:0]  held_data;

  assign accept = mac_unicast && type_ip && ip_version && ip_total_ok && !ip_fragment && ip_udp && ip_target
                  && ip_sum_ok && port_match && udp_length_ok && !udp_empty;
  assign payload = byte_valid && beyond_udp_header && in_datagram && (first_payload ? accepted : deliver);

  // the udp length is summed twice, once for the pseudo header
  always @* begin
    if (index == 11'd23 && byte_data == 8'd17)
      l4_addend = 17'd17;
    else if (ip_udp && (index == 11'd38 || index == 11'd39))
      l4_addend = {word, 1'b0};
    else if ((ip_udp && in_ip_addresses) || in_datagram)
      l4_addend = {1'b0, word};
    else
      l4_addend = 17'd0;
  end

  logic        good, l4_ok, ip_for_us, ip_sound, datagram_error;
  logic        arp_request_ok, arp_reply_ok, echo_ok, udp_for_us, used;

  // end of frame, three stages
  logic        end_first, end_second, end_third;
  logic [1:0]  end_status;
  logic [10:0] end_length;
  logic        end_unicast, end_broadcast, ip_complete;
  logic [15:0] l4_folded;

  // the addend is registered before the add, and the sum restarts once it has been folded
  logic [16:0] l4_addend_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      l4_addend_held <= '0;
      l4_sum <= '0;
    end else begin
      l4_addend_held <= byte_valid ? l4_addend : 17'd0;
      l4_sum <= end_second ? 28'd0 : l4_sum + {11'd0, l4_addend_held};
    end
    if (end_second)
      l4_folded <= fold(l4_sum);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      deliver <= 1'b0;
      first_payload <= 1'b0;
      in_source_mac <= 1'b0;
      in_ip_header <= 1'b0;
      in_arp_sender <= 1'b0;
      in_ip_addresses <= 1'b0;
      in_ip_source <= 1'b0;
      in_datagram <= 1'b0;
      datagram_ending <= 1'b0;
      beyond_udp_header <= 1'b0;
      held <= 1'b0;
      end_first <= 1'b0;
      end_second <= 1'b0;
      end_third <= 1'b0;
      echo_capture <= 1'b0;
      echo_write <= 1'b0;
      udp_rx_valid <= 1'b0;
      udp_rx_first <= 1'b0;
      udp_rx_last <= 1'b0;
      udp_rx_error <= 1'b0;
    end else begin
      echo_write <= 1'b0;
      end_first <= byte_valid && byte_last;
      end_second <= end_first;
      end_third <= end_second;

      if (byte_valid) begin
        previous <= byte_data;
        index <= byte_last ? 11'd0 : index == '1 ? index : index + 11'd1;

        // byte windows, opened and closed by equality on the index to keep comparators out
        case (index)
          11'd5: in_source_mac <= 1'b1;
          11'd11: in_source_mac <= 1'b0;
          11'd13: in_ip_header <= 1'b1;
          11'd21: in_arp_sender <= type_arp;
          11'd25: in_ip_addresses <= type_ip;
          11'd27: in_arp_sender <= 1'b0;
          11'd29: in_ip_source <= 1'b0;
          11'd33: begin
            in_ip_header <= 1'b0;
            in_ip_addresses <= 1'b0;
            in_datagram <= type_ip;
          end
          11'd41: beyond_udp_header <= 1'b1;
          default: ;
        endcase
        if (index == 11'd25)
          in_ip_source <= type_ip;
        datagram_ending <= {6'd0, index} == ip_before_last;
        if (in_datagram && datagram_ending)
          in_datagram <= 1'b0;
        if (byte_last) begin
          in_source_mac <= 1'b0;
          in_ip_header <= 1'b0;
          in_arp_sender <= 1'b0;
          in_ip_addresses <= 1'b0;
          in_ip_source <= 1'b0;
          in_datagram <= 1'b0;
          beyond_udp_header <= 1'b0;
        end

        // ethernet header
        if (index == 11'd0) begin
          mac_unicast <= mac_match[0];
          mac_broadcast <= all_ones;
          ip_sum <= '0;
        end else if (index[10:3] == 8'd0 && index[2:1] != 2'b11) begin
          mac_unicast <= mac_unicast && mac_match[index[2:0]];
          mac_broadcast <= mac_broadcast && all_ones;
        end
        if (in_source_mac || in_arp_sender)
          peer_mac <= {peer_mac[39:0], byte_data};
        if (index == 11'd13) begin
          type_ip <= {previous, byte_data} == 16'h0800;
          type_arp <= {previous, byte_data} == 16'h0806;
        end

        // arp
        case (index)
          11'd14: arp_format <= byte_data == 8'h00;
          11'd15: arp_format <= arp_format && byte_data == 8'h01;
          11'd16: arp_format <= arp_format && byte_data == 8'h08;
          11'd17: arp_format <= arp_format && byte_data == 8'h00;
          11'd18: arp_format <= arp_format && byte_data == 8'h06;
          11'd19: arp_format <= arp_format && byte_data == 8'h04;
          11'd20: arp_format <= arp_format && byte_data == 8'h00;
          11'd21: begin
            arp_is_request <= byte_data == 8'h01;
            arp_is_reply <= byte_data == 8'h02;
          end
          11'd28, 11'd29, 11'd30, 11'd31:
            if (type_arp)
              peer_ip <= {peer_ip[23:0], byte_data};
          11'd38: arp_target <= ip_match[0];
          11'd39: arp_target <= arp_target && ip_match[1];
          11'd40: arp_target <= arp_target && ip_match[2];
          11'd41: arp_target <= arp_target && ip_match[3];
          default: ;
        endcase

        // ipv4 header, options not supported
        case (index)
          11'd14: ip_version <= byte_data == 8'h45;
          11'd17: ip_total <= {previous, byte_data};
          11'd18: begin
            ip_last <= {1'b0, ip_total} + 17'd13;
            ip_before_last <= {1'b0, ip_total} + 17'd12;
          end
          11'd20: ip_fragment <= byte_data[5] || byte_data[4:0] != 5'd0;
          11'd21: begin
            ip_fragment <= ip_fragment || byte_data != 8'd0;
            ip_total_ok <= ip_total >= 16'd28 && ip_total <= 16'd1500;
            echo_length_ok <= ip_total <= 16'(ECHO_BYTES + 20);
            udp_length_expected <= ip_total - 16'd20;
          end
          11'd23: begin
            ip_udp <= byte_data == 8'd17;
            ip_icmp <= byte_data == 8'd1;
          end
          11'd30: ip_target <= ip_match[0];
          11'd31: ip_target <= ip_target && ip_match[1];
          11'd32: ip_target <= ip_target && ip_match[2];
          11'd33: ip_target <= ip_target && ip_match[3];
          11'd34: ip_folded <= fold({7'd0, ip_sum});
          11'd35: ip_sum_ok <= ip_folded == 16'hFFFF;
          default: ;
        endcase
        if (in_ip_header)
          ip_sum <= ip_sum + {5'd0, word};
        if (in_ip_source)
          peer_ip <= {peer_ip[23:0], byte_data};

        // udp header and the checksum over pseudo header, header and payload
        case (index)
          11'd35: source_port <= {previous, byte_data};
          11'd37: port_match <= {previous, byte_data} == REG_PORT;
          11'd39: udp_length <= {previous, byte_data};
          11'd40: begin
            udp_length_ok <= udp_length == udp_length_expected && udp_length[15:3] != 13'd0;
            udp_empty <= udp_length == 16'd8;
            udp_checksum_used <= byte_data != 8'd0;
          end
          11'd41: udp_checksum_used <= udp_checksum_used || byte_data != 8'd0;
          default: ;
        endcase

        // icmp echo request, captured into the reply buffer with its type already changed
        if (index == 11'd33)
          echo_capture <= type_ip && ip_icmp && echo_enable && !answer_busy;
        case (index)
          11'd34: echo_type <= byte_data == 8'd8;
          11'd35: echo_type <= echo_type && byte_data == 8'd0;
          11'd37: echo_old_checksum <= {previous, byte_data};
          11'd38: echo_partial <= {1'b0, ~echo_old_checksum} + 17'h0F7FF;
          11'd39: echo_checksum <= ~fold({11'b0, echo_partial});
          default: ;
        endcase
        if (index == 11'd33)
          echo_address <= '1;
        // a request longer than the buffer wraps over itself, which is harmless since it is never answered
        if (echo_capture && in_datagram) begin
          echo_write <= 1'b1;
          echo_address <= echo_address + 1'b1;
          echo_data <= index == 11'd34 ? 8'd0 : byte_data;
        end

        // the decision is taken on the last header byte and used on the first payload byte
        first_payload <= index == 11'd41;
        if (index == 11'd41)
          accepted <= accept;
        if (first_payload)
          deliver <= accepted;
        if (byte_last) begin
          end_status <= byte_status;
          end_length <= index + 11'd1;
        end
      end

      // payload, one byte held back so that the last can be marked once the frame has ended
      udp_rx_valid <= 1'b0;
      udp_rx_first <= 1'b0;
      udp_rx_last <= 1'b0;
      udp_rx_error <= 1'b0;
      if (payload) begin
        if (held) begin
          udp_rx_valid <= 1'b1;
          udp_rx_data <= held_data;
          udp_rx_first <= held_first;
        end
        held <= 1'b1;
        held_data <= byte_data;
        held_first <= first_payload;
        if (first_payload) begin
          udp_rx_src_ip <= peer_ip;
          udp_rx_src_port <= source_port;
        end
      end

      if (end_first) begin
        end_unicast <= mac_unicast;
        end_broadcast <= mac_broadcast;
        ip_complete <= {6'b0, end_length} > ip_last;
      end

      if (end_third) begin
        deliver <= 1'b0;
        if (held) begin
          held <= 1'b0;
          udp_rx_valid <= 1'b1;
          udp_rx_data <= held_data;
          udp_rx_first <= held_first;
          udp_rx_last <= 1'b1;
          udp_rx_error <= datagram_error;
        end
      end
    end
  end

  // verdict

  assign good = end_status == STATUS_GOOD;
  assign l4_ok = l4_folded == 16'hFFFF;
  assign ip_for_us = good && type_ip && ip_target && end_unicast;
  assign ip_sound = ip_version && ip_sum_ok && ip_total_ok && ip_complete;
  assign udp_for_us = ip_for_us && ip_sound && !ip_fragment && ip_udp && port_match;
  assign datagram_error = !good || !ip_complete || (udp_checksum_used && !l4_ok);
  assign arp_request_ok = good && (end_unicast || end_broadcast) && type_arp && arp_format && arp_is_request
                          && arp_target;
  assign arp_reply_ok = good && type_arp && arp_format && arp_is_reply && arp_target && end_unicast;
  assign echo_ok = ip_for_us && ip_sound && !ip_fragment && ip_icmp && echo_capture && echo_type
                   && echo_length_ok && l4_ok;
  assign used = (deliver && !datagram_error) || (arp_request_ok && !answer_busy) || arp_reply_ok || echo_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      learn <= 1'b0;
      arp_reply <= 1'b0;
      echo_request <= 1'b0;
      events <= '0;
    end else begin
      learn <= 1'b0;
      arp_reply <= 1'b0;
      echo_request <= 1'b0;
      events <= '0;
      if (end_third) begin
        learn <= (deliver && !datagram_error) || arp_request_ok || arp_reply_ok;
        arp_reply <= arp_request_ok && !answer_busy;
        echo_request <= echo_ok;
        echo_length <= ip_total - 16'd20;

        events[EV_RX_FRAMES] <= good;
        events[EV_RX_FCS] <= end_status == STATUS_FCS;
        events[EV_RX_FORMAT] <= end_status == STATUS_FORMAT;
        events[EV_RX_OVERFLOW] <= end_status == STATUS_OVERFLOW;
        events[EV_RX_DROPPED] <= good && (end_unicast || arp_request_ok) && !used;
        events[EV_RX_IP_ERRORS] <= ip_for_us && !ip_sound;
        events[EV_RX_FRAGMENTS] <= ip_for_us && ip_sound && ip_fragment;
        events[EV_RX_UDP_ERRORS] <= udp_for_us && (!udp_length_ok || (udp_checksum_used && !l4_ok));
        events[EV_RX_DATAGRAMS] <= deliver && !datagram_error;
        events[EV_RX_ARP_REQUESTS] <= arp_request_ok;
      end
    end
  end

endmodule
