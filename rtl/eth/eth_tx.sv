module eth_tx
  import eth_pkg::*;
#(
  parameter int ECHO_BYTES = 128,
  parameter int ARP_WAIT = 131072
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] tile_mac,
  input  logic [31:0] tile_ip,

  input  logic        arp_reply,
  input  logic        echo_request,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] echo_length,
  input  logic [15:0] echo_checksum,
  output logic        answer_busy,

  input  logic        echo_write,
  input  logic [$clog2(ECHO_BYTES)-1:0] echo_address,
  input  logic [7:0]  echo_data,

  output logic [31:0] lookup_ip,
  input  logic        lookup_hit,
  input  logic [47:0] lookup_mac,

  input  logic        udp_tx_valid,
  output logic        udp_tx_ready,
  input  logic [7:0]  udp_tx_data,
  input  logic        udp_tx_first,
  input  logic        udp_tx_last,
  input  logic [15:0] udp_tx_length,
  input  logic [31:0] udp_tx_dst_ip,
  input  logic [15:0] udp_tx_dst_port,

  output logic [7:0]  tx_data,
  output logic        tx_enable,
  output logic        tx_error,

  output logic [EVENTS-1:0] events
);

  localparam int ECHO_BITS = $clog2(ECHO_BYTES);
  localparam int WAIT_BITS = $clog2(ARP_WAIT + 1);
  localparam int GAP = 12;
  localparam logic [15:0] MAX_PAYLOAD = 16'd1472;

  // answer slot, shared by arp and echo replies
  logic        answer_pending, answer_echo, arp_request_pending;
  logic [47:0] answer_mac;
  logic [31:0] answer_ip, request_ip;
  logic [15:0] echo_bytes, echo_sum;

  assign answer_busy = answer_pending;

  logic [7:0] echo_buffer [ECHO_BYTES];

  always_ff @(posedge clk)
    if (echo_write)
      echo_buffer[echo_address] <= echo_data;

  // udp resolution
  typedef enum logic [2:0] {U_IDLE, U_LOOKUP, U_WAIT, U_READY, U_SEND, U_DRAIN} udp_state_t;
  udp_state_t     udp_state;
  logic [WAIT_BITS-1:0] wait_count;
  logic           wait_over;

  always_ff @(posedge clk)
    wait_over <= wait_count == WAIT_BITS'(ARP_WAIT);
  logic [15:0]    udp_length, udp_size, udp_port;
  logic           udp_got_last, udp_start, udp_done;

  assign lookup_ip = request_ip;

  // frame engine
  typedef enum logic [1:0] {F_IDLE, F_SETUP, F_SEND, F_GAP} frame_state_t;
  typedef enum logic [1:0] {K_ARP_REPLY, K_ARP_REQUEST, K_ECHO, K_UDP} kind_t;
  typedef enum logic [2:0] {G_PREAMBLE, G_HEADER, G_BODY, G_PAD, G_FCS} segment_t;
  typedef enum logic [1:0] {S_IDLE, S_PREAMBLE, S_DATA, S_FCS} slot_t;

  frame_state_t frame_state;
  kind_t        kind;
  segment_t     segment;
  logic [10:0]  count, body_length, pad_length;
  logic [5:0]   header_index;
  logic [ECHO_BITS-1:0] body_index;
  logic         body_empty, pad_empty, segment_end;
  logic [47:0]  dst_mac;
  logic [31:0]  target_ip;
  logic [15:0]  ip_total, ip_id, ip_checksum;
  logic [7:0]   protocol;
  logic [19:0]  ip_sum;
  logic [3:0]   sum_step;
  logic         aborted;
  logic [3:0]   gap_count;
  logic         is_arp;

  assign is_arp = kind == K_ARP_REPLY || kind == K_ARP_REQUEST;

  assign udp_tx_ready = (udp_state == U_DRAIN) ||
                        (frame_state == F_SEND && segment == G_BODY && kind == K_UDP && !udp_got_last);

  // header source and byte for every position, arp and ipv4 side by side
  typedef enum logic [3:0] {
    H_CONSTANT, H_DST_MAC, H_TILE_MAC, H_TILE_IP, H_TARGET_IP, H_TOTAL, H_ID, H_CHECKSUM, H_PROTOCOL,
    H_PORT, H_SIZE
  } header_source_t;

  header_source_t source, next_source;
  logic [2:0]     part, next_part;
  logic [7:0]     constant, next_constant;
  logic [7:0]     header;
  logic           is_reply;

  assign is_reply = kind == K_ARP_REPLY;

  function automatic logic [7:0] pick_mac(input logic [47:0] value, input logic [2:0] select);
    case (select)
      3'd0: return value[47:40];
      3'd1: return value[39:32];
      3'd2: return value[31:24];
      3'd3: return value[23:16];
      3'd4: return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  function automatic logic [7:0] pick_ip(input logic [31:0] value, input logic [1:0] select);
    case (select)
      2'd0: return value[31:24];
      2'd1: return value[23:16];
      2'd2: return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  // the table is read two bytes ahead, and its source and the byte picked from it are registered in turn
  always @* begin
    next_source = H_CONSTANT;
    next_part = 3'd0;
    next_constant = 8'h00;
    if (header_index < 6'd6) begin
      next_source = H_DST_MAC;
      next_part = header_index[2:0];
    end else if (header_index < 6'd12) begin
      next_source = H_TILE_MAC;
      next_part = 3'(header_index - 6'd6);
    end else if (is_arp) begin
      case (header_index)
        6'd12: next_constant = 8'h08;
        6'd13: next_constant = 8'h06;
        6'd15: next_constant = 8'h01;
        6'd16: next_constant = 8'h08;
        6'd18: next_constant = 8'h06;
        6'd19: next_constant = 8'h04;
        6'd21: next_constant = is_reply ? 8'h02 : 8'h01;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: begin
          next_source = H_TILE_MAC;
          next_part = 3'(header_index - 6'd22);
        end
        6'd28, 6'd29, 6'd30, 6'd31: begin
          next_source = H_TILE_IP;
          next_part = {1'b0, header_index[1:0]};
        end
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
          if (is_reply) begin
            next_source = H_DST_MAC;
            next_part = 3'(header_index - 6'd32);
          end
        6'd38, 6'd39, 6'd40, 6'd41: begin
          next_source = H_TARGET_IP;
          next_part = 3'(header_index - 6'd38);
        end
        default: ;
      endcase
    end else begin
      case (header_index)
        6'd12: next_constant = 8'h08;
        6'd14: next_constant = 8'h45;
        6'd16, 6'd17: begin
          next_source = H_TOTAL;
          next_part = {2'b0, header_index[0]};
        end
        6'd18, 6'd19: begin
          next_source = H_ID;
          next_part = {2'b0, header_index[0]};
        end
        6'd20: next_constant = 8'h40;
        6'd22: next_constant = 8'd64;
        6'd23: next_source = H_PROTOCOL;
        6'd24, 6'd25: begin
          next_source = H_CHECKSUM;
          next_part = {2'b0, header_index[0]};
        end
        6'd26, 6'd27, 6'd28, 6'd29: begin
          next_source = H_TILE_IP;
          next_part = 3'(header_index - 6'd26);
        end
        6'd30, 6'd31, 6'd32, 6'd33: begin
          next_source = H_TARGET_IP;
          next_part = 3'(header_index - 6'd30);
        end
        6'd34: next_constant = REG_PORT[15:8];
        6'd35: next_constant = REG_PORT[7:0];
        6'd36, 6'd37: begin
          next_source = H_PORT;
          next_part = {2'b0, header_index[0]};
        end
        6'd38, 6'd39: begin
          next_source = H_SIZE;
          next_part = {2'b0, header_index[0]};
        end
        default: ;
      endcase
    end
  end

  logic [7:0] header_held;

  always_ff @(posedge clk) begin
    source <= next_source;
    part <= next_part;
    constant <= next_constant;
    header_held <= header;
  end

  always @* begin
    case (source)
      H_DST_MAC: header = pick_mac(dst_mac, part);
      H_TILE_MAC: header = pick_mac(tile_mac, part);
      H_TILE_IP: header = pick_ip(tile_ip, part[1:0]);
      H_TARGET_IP: header = pick_ip(target_ip, part[1:0]);
      H_TOTAL: header = part[0] ? ip_total[7:0] : ip_total[15:8];
      H_ID: header = part[0] ? ip_id[7:0] : ip_id[15:8];
      H_CHECKSUM: header = part[0] ? ip_checksum[7:0] : ip_checksum[15:8];
      H_PROTOCOL: header = protocol;
      H_PORT: header = part[0] ? udp_port[7:0] : udp_port[15:8];
      H_SIZE: header = part[0] ? udp_size[7:0] : udp_size[15:8];
      default: header = constant;
    endcase
  end

  // the echo buffer is read a byte ahead into a register, and the new checksum replaces the stored one
  logic [7:0]           body, echo_byte;
  logic [ECHO_BITS-1:0] echo_position;

  always_ff @(posedge clk) begin
    echo_byte <= echo_buffer[body_index];
    echo_position <= body_index;
  end

  always @* begin
    if (kind == K_UDP)
      body = udp_tx_valid && !udp_got_last ? udp_tx_data : 8'h00;
    else if (echo_position == ECHO_BITS'(2))
      body = echo_sum[15:8];
    else if (echo_position == ECHO_BITS'(3))
      body = echo_sum[7:0];
    else
      body = echo_byte;
  end

  // ip header checksum, summed during the preamble
  logic [15:0] sum_word, sum_word_held;
  always @* begin
    case (sum_step)
      4'd0: sum_word = 16'h4500;
      4'd1: sum_word = ip_total;
      4'd2: sum_word = ip_id;
      4'd3: sum_word = 16'h4000;
      4'd4: sum_word = {8'd64, protocol};
      4'd5: sum_word = tile_ip[31:16];
      4'd6: sum_word = tile_ip[15:0];
      4'd7: sum_word = target_ip[31:16];
      4'd8: sum_word = target_ip[15:0];
      default: sum_word = 16'h0000;
    endcase
  end

  // stage 1 outputs
  slot_t      slot;
  logic [7:0] slot_byte;
  logic       slot_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
      arp_request_pending <= 1'b0;
      udp_state <= U_IDLE;
      frame_state <= F_IDLE;
      kind <= K_ARP_REPLY;
      slot <= S_IDLE;
      slot_error <= 1'b0;
      ip_id <= '0;
      events <= '0;
    end else begin
      events <= '0;
      slot <= S_IDLE;
      slot_error <= 1'b0;

      // slots
      if (arp_reply || echo_request) begin
        answer_pending <= 1'b1;
        answer_echo <= echo_request;
        answer_mac <= peer_mac;
        answer_ip <= peer_ip;
        echo_bytes <= echo_length;
        echo_sum <= echo_checksum;
      end

      // datagram from the engine
      case (udp_state)
        U_IDLE:
          if (udp_tx_valid) begin
            udp_length <= udp_tx_length;
            udp_size <= udp_tx_length + 16'd8;
            udp_port <= udp_tx_dst_port;
            request_ip <= udp_tx_dst_ip;
            wait_count <= '0;
            if (!udp_tx_first) begin
              udp_state <= U_DRAIN;
              events[EV_TX_ERRORS] <= 1'b1;
            end else if (udp_tx_length == 16'd0 || udp_tx_length > MAX_PAYLOAD) begin
              udp_state <= U_DRAIN;
              events[EV_TX_DROPPED] <= 1'b1;
            end else
              udp_state <= U_LOOKUP;
          end

        // the table answers within three cycles of an address change
        U_LOOKUP: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_BITS'(3)) begin
            wait_count <= '0;
            if (lookup_hit) begin
              udp_state <= U_READY;
            end else begin
              arp_request_pending <= 1'b1;
              udp_state <= U_WAIT;
            end
          end
        end

        U_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (lookup_hit) begin
            udp_state <= U_READY;
          end else if (wait_over) begin
            udp_state <= U_DRAIN;
            events[EV_TX_DROPPED] <= 1'b1;
          end
        end

        // the address is taken from the table as the frame starts, and looked up again if it has gone
        U_READY:
          if (udp_start && !lookup_hit) begin
            udp_state <= U_LOOKUP;
            wait_count <= '0;
          end else if (udp_start)
            udp_state <= U_SEND;

        U_SEND:
          if (udp_done && udp_got_last)
            udp_state <= U_IDLE;
          else if (udp_done)
            udp_state <= U_DRAIN;

        U_DRAIN:
          if (udp_tx_valid && udp_tx_last)
            udp_state <= U_IDLE;

        default:
          udp_state <= U_IDLE;
      endcase

      // frame engine
      case (frame_state)
        F_IDLE: begin
          aborted <= 1'b0;
          udp_got_last <= 1'b0;
          if (answer_pending && !answer_echo) begin
            kind <= K_ARP_REPLY;
            dst_mac <= answer_mac;
            target_ip <= answer_ip;
            body_length <= 11'd0;
            frame_state <= F_SETUP;
          end else if (answer_pending) begin
            kind <= K_ECHO;
            dst_mac <= answer_mac;
            target_ip <= answer_ip;
            protocol <= 8'd1;
            ip_total <= echo_bytes + 16'd20;
            body_length <= echo_bytes[10:0];
            frame_state <= F_SETUP;
          end else if (arp_request_pending) begin
            kind <= K_ARP_REQUEST;
            dst_mac <= '1;
            target_ip <= request_ip;
            body_length <= 11'd0;
            frame_state <= F_SETUP;
          end else if (udp_state == U_READY && lookup_hit) begin
            kind <= K_UDP;
            dst_mac <= lookup_mac;
            target_ip <= request_ip;
            protocol <= 8'd17;
            ip_total <= udp_length + 16'd28;
            body_length <= udp_length[10:0];
            frame_state <= F_SETUP;
          end
        end

        // the frame is padded to 60 bytes, which is 26 after an icmp header and 18 after the others
        F_SETUP: begin
          if (kind == K_ECHO)
            pad_length <= body_length < 11'd26 ? 11'd26 - body_length : 11'd0;
          else
            pad_length <= body_length < 11'd18 ? 11'd18 - body_length : 11'd0;
          body_empty <= body_length == 11'd0;
          pad_empty <= body_length >= (kind == K_ECHO ? 11'd26 : 11'd18);
          segment <= G_PREAMBLE;
          count <= 11'd8;
          segment_end <= 1'b0;
          header_index <= '0;
          body_index <= '0;
          ip_sum <= '0;
          sum_step <= '0;
          frame_state <= F_SEND;
        end

        F_SEND: begin
          // segment_end marks the last byte of a segment and follows every load of count
          count <= count - 11'd1;
          segment_end <= count == 11'd2;

          // each word is registered before it is added
          sum_word_held <= sum_word;
          if (sum_step != 4'd13)
            sum_step <= sum_step + 4'd1;
          if (sum_step >= 4'd1 && sum_step < 4'd10)
            ip_sum <= ip_sum + {4'd0, sum_word_held};
          else if (sum_step >= 4'd10 && sum_step < 4'd12)
            ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
          else if (sum_step == 4'd12)
            ip_checksum <= ~ip_sum[15:0];

          case (segment)
            G_PREAMBLE: begin
              slot <= S_PREAMBLE;
              slot_byte <= segment_end ? 8'hD5 : 8'h55;
              if (count == 11'd2)
                header_index <= header_index + 6'd1;
              if (segment_end) begin
                header_index <= header_index + 6'd1;
                segment <= G_HEADER;
                count <= kind == K_ECHO ? 11'd34 : 11'd42;
                segment_end <= 1'b0;
              end
            end

            G_HEADER: begin
              slot <= S_DATA;
              slot_byte <= header_held;
              header_index <= header_index + 6'd1;
              if (segment_end)
                body_index <= body_index + 1'b1;
              if (segment_end && body_empty) begin
                segment <= G_PAD;
                count <= pad_length;
                segment_end <= pad_length == 11'd1;
              end else if (segment_end) begin
                segment <= G_BODY;
                count <= body_length;
                segment_end <= body_length == 11'd1;
              end
            end

            G_BODY: begin
              slot <= S_DATA;
              slot_byte <= body;
              slot_error <= aborted;
              body_index <= body_index + 1'b1;
              if (kind == K_UDP && !udp_got_last) begin
                if (!udp_tx_valid || udp_tx_last != segment_end) begin
                  aborted <= 1'b1;
                  slot_error <= 1'b1;
                end
                if (udp_tx_valid && udp_tx_last)
                  udp_got_last <= 1'b1;
              end
              if (segment_end && pad_empty) begin
                segment <= G_FCS;
                count <= 11'd4;
                segment_end <= 1'b0;
              end else if (segment_end) begin
                segment <= G_PAD;
                count <= pad_length;
                segment_end <= pad_length == 11'd1;
              end
            end

            G_PAD: begin
              slot <= S_DATA;
              slot_byte <= 8'h00;
              slot_error <= aborted;
              if (segment_end) begin
                segment <= G_FCS;
                count <= 11'd4;
                segment_end <= 1'b0;
              end
            end

            default: begin
              slot <= S_FCS;
              slot_byte <= {7'd0, aborted};
              slot_error <= aborted;
              if (segment_end) begin
                frame_state <= F_GAP;
                gap_count <= '0;
                case (kind)
                  K_ARP_REPLY: begin
                    answer_pending <= 1'b0;
                    events[EV_TX_ARP_REPLIES] <= 1'b1;
                  end
                  K_ARP_REQUEST: begin
                    arp_request_pending <= 1'b0;
                    events[EV_TX_ARP_REQUESTS] <= 1'b1;
                  end
                  K_ECHO: begin
                    answer_pending <= 1'b0;
                    events[EV_TX_ECHO_REPLIES] <= 1'b1;
                  end
                  default: begin
                    events[EV_TX_DATAGRAMS] <= !aborted;
                    events[EV_TX_ERRORS] <= aborted;
                  end
                endcase
                if (!is_arp)
                  ip_id <= ip_id + 16'd1;
              end
            end
          endcase
        end

        F_GAP: begin
          gap_count <= gap_count + 4'd1;
          if (gap_count == 4'(GAP - 3))
            frame_state <= F_IDLE;
        end

        default:
          frame_state <= F_IDLE;
      endcase
    end
  end

  assign udp_start = frame_state == F_IDLE && !answer_pending && !arp_request_pending
                     && udp_state == U_READY;
  assign udp_done = frame_state == F_SEND && kind == K_UDP && segment == G_FCS && segment_end;

  // stage 2, crc and output register
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b0;
      tx_error <= 1'b0;
      tx_data <= '0;
      crc <= '1;
    end else begin
      tx_enable <= slot != S_IDLE;
      tx_error <= slot_error;
      case (slot)
        S_PREAMBLE: begin
          tx_data <= slot_byte;
          crc <= '1;
        end
        S_DATA: begin
          tx_data <= slot_byte;
          crc <= crc32_byte(crc, slot_byte);
        end
        S_FCS: begin
          // an aborted frame leaves with the fcs not inverted, so it can never pass
          tx_data <= slot_byte[0] ? crc[7:0] : ~crc[7:0];
          crc <= {8'h00, crc[31:8]};
        end
        default:
          tx_data <= 8'h00;
      endcase
    end
  end

endmodule
