module host_engine #(
    parameter int          QUIET_CYCLES = 250_000_000,
    parameter logic [31:0] WINDOW0_BASE = 32'h0104_0000,
    parameter int          WINDOW0_BITS = 17,
    parameter logic [31:0] WINDOW1_BASE = 32'h0280_0000,
    parameter int          WINDOW1_BITS = 23
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        udp_rx_valid,
    input  logic [7:0]  udp_rx_data,
    input  logic        udp_rx_first,
    input  logic        udp_rx_last,
    input  logic        udp_rx_error,
    input  logic [31:0] udp_rx_src_ip,
    input  logic [15:0] udp_rx_src_port,

    output logic        udp_tx_valid,
    input  logic        udp_tx_ready,
    output logic [7:0]  udp_tx_data,
    output logic        udp_tx_first,
    output logic        udp_tx_last,
    output logic [15:0] udp_tx_length,
    output logic [31:0] udp_tx_dst_ip,
    output logic [15:0] udp_tx_dst_port,

    output logic        acc_start,
    output logic [3:0]  acc_target,
    output logic        acc_write,
    output logic [23:0] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [2:0]  acc_status,
    input  logic [31:0] acc_rdata,

    input  logic [1:0]  window_frozen,

    output logic [31:0] session_count,
    output logic [31:0] session_nonce,
    output logic [31:0] last_sequence,
    output logic [5:0]  events,
    output logic        reply_sent
);

    localparam int MAX_LENGTH = 1472;
    localparam int MAX_OPS    = 121;
    localparam int HEADER     = 20;
    localparam int MAX_BLOCK  = (MAX_LENGTH - HEADER - 8) / 4;

    localparam logic [7:0] FLAG_OPEN = 8'h01, FLAG_REPLY = 8'h02, FLAG_REPLAY = 8'h04;

    localparam logic [7:0] OP_WRITE = 8'd1, OP_READ = 8'd2, OP_BLOCK = 8'd3;

    localparam logic [7:0] HS_OK = 8'h00, HS_STALE = 8'h01, HS_BUSY = 8'h02, HS_MALFORMED = 8'h03;

    localparam logic [2:0] OS_OK = 3'd0, OS_NOT_FROZEN = 3'd3, OS_BAD_ADDRESS = 3'd4, OS_SKIPPED = 3'd5;

    localparam int EV_MALFORMED = 0, EV_STALE = 1, EV_DISCARDED = 2, EV_REPLAYED = 3, EV_EXECUTED = 4;

    logic       dropped_event;
    logic [4:0] exec_events;
    assign events = {exec_events, dropped_event};

    logic [1:0] frozen;
    sync_bit #(.WIDTH(2)) frozen_sync (.clk(clk), .d(window_frozen), .q(frozen));

    // receive buffers, 512 words per slot
    logic [31:0] rx_mem [1024];
    wire  [9:0]  rx_raddr;
    logic [31:0] rx_rdata;
    logic [31:0] rx_word;
    logic        rx_we;
    logic [9:0]  rx_waddr;
    logic [31:0] rx_wdata;
    logic [23:0] rx_gather;

    always_ff @(posedge clk) begin
        if (rx_we)
            rx_mem[rx_waddr] <= rx_wdata;
        rx_rdata <= rx_mem[rx_raddr];
        rx_word  <= rx_rdata;
    end

    // reply buffer, also the saved reply
    logic [31:0] reply_mem [512];
    wire  [8:0]  reply_raddr;
    wire  [1:0]  reply_lane;
    logic [1:0]  reply_lane_q, reply_lane_qq;
    logic [31:0] reply_rdata;
    logic [31:0] reply_word;
    logic        reply_we;
    logic [8:0]  reply_waddr;
    logic [31:0] reply_wdata;

    always_ff @(posedge clk) begin
        if (reply_we)
            reply_mem[reply_waddr] <= reply_wdata;
        reply_rdata   <= reply_mem[reply_raddr];
        reply_word    <= reply_rdata;
        reply_lane_q  <= reply_lane;
        reply_lane_qq <= reply_lane_q;
    end

    // slot descriptors
    logic [1:0]  slot_used, slot_ready, slot_behind;
    logic        desc_open [2];
    logic        desc_drop [2];
    logic        desc_bad [2];
    logic [31:0] desc_nonce [2];
    logic [31:0] desc_count [2];
    logic [31:0] desc_seq [2];
    logic [15:0] desc_ops [2];
    logic [31:0] desc_ip [2];
    logic [15:0] desc_port [2];

    // receive parser
    logic        rx_active, rx_slot;
    logic [10:0] rx_pos;
    logic        rx_overflow;
    logic [15:0] rx_magic;
    logic [7:0]  rx_version, rx_flags;
    logic [31:0] rx_nonce, rx_count, rx_seq;
    logic [15:0] rx_ops;
    logic [31:0] rx_ip;
    logic [15:0] rx_port;
    logic [3:0]  op_byte;
    logic        in_ops;
    logic [7:0]  op_code;
    logic [15:0] op_words;
    logic        op_bad;
    logic [15:0] ops_seen;
    logic [17:0] reply_length;
    logic [17:0] op_increment;
    logic        op_is_write;

    logic        finish;
    logic        finish_slot;
    logic [10:0] finish_length;
    logic        finish_error;

    wire rx_take = udp_rx_valid && (udp_rx_first || rx_active);
    wire [10:0] byte_pos = udp_rx_first ? 11'd0 : rx_pos;
    // an operation never ends on its first byte, so the stored opcode will do
    wire [3:0]  op_last = op_is_write ? 4'd11 : 4'd7;

    logic [1:0] free_slot;
    always_comb begin
        if (!slot_used[0])
            free_slot = 2'd0;
        else if (!slot_used[1])
            free_slot = 2'd1;
        else
            free_slot = 2'd2;
    end

    logic take_valid;
    logic take_slot;
    logic release_valid;
    logic release_slot;

    always_ff @(posedge clk) begin
        rx_we  <= 1'b0;
        finish <= 1'b0;
        dropped_event <= 1'b0;

        if (rst) begin
            rx_active   <= 1'b0;
            slot_used   <= 2'b00;
            slot_ready  <= 2'b00;
            slot_behind <= 2'b00;
        end else begin
            if (udp_rx_valid && udp_rx_first) begin
                // a datagram cut short by a new one frees its slot
                if (rx_active)
                    slot_used[rx_slot] <= 1'b0;
                if (free_slot == 2'd2) begin
                    rx_active <= 1'b0;
                    dropped_event <= 1'b1;
                end else begin
                    rx_active <= !udp_rx_last;
                    rx_slot   <= free_slot[0];
                    slot_used[free_slot[0]] <= 1'b1;
                end
            end else if (rx_active && udp_rx_valid && udp_rx_last) begin
                rx_active <= 1'b0;
            end

            if (rx_take && !(udp_rx_first && free_slot == 2'd2)) begin
                if (udp_rx_first) begin
                    rx_overflow <= 1'b0;
                    op_byte     <= 4'd0;
                    op_bad      <= 1'b0;
                    ops_seen    <= '0;
                    reply_length <= 18'(HEADER);
                    rx_ip       <= udp_rx_src_ip;
                    rx_port     <= udp_rx_src_port;
                end

                // operations are whole words, so a partial last word is never read
                rx_we     <= byte_pos[1:0] == 2'd3 && byte_pos != 11'd2047;
                rx_waddr  <= {udp_rx_first ? free_slot[0] : rx_slot, byte_pos[10:2]};
                rx_wdata  <= {rx_gather, udp_rx_data};
                rx_gather <= {rx_gather[15:0], udp_rx_data};
                rx_pos   <= byte_pos + 1'b1;
                in_ops   <= (in_ops && !udp_rx_first) || byte_pos == 11'(HEADER - 1);
                if (!udp_rx_first && rx_pos == 11'd2047)
                    rx_overflow <= 1'b1;

                // header fields
                case (byte_pos)
                    11'd0:  rx_magic[15:8]  <= udp_rx_data;
                    11'd1:  rx_magic[7:0]   <= udp_rx_data;
                    11'd2:  rx_version      <= udp_rx_data;
                    11'd3:  rx_flags        <= udp_rx_data;
                    11'd4:  rx_nonce[31:24] <= udp_rx_data;
                    11'd5:  rx_nonce[23:16] <= udp_rx_data;
                    11'd6:  rx_nonce[15:8]  <= udp_rx_data;
                    11'd7:  rx_nonce[7:0]   <= udp_rx_data;
                    11'd8:  rx_count[31:24] <= udp_rx_data;
                    11'd9:  rx_count[23:16] <= udp_rx_data;
                    11'd10: rx_count[15:8]  <= udp_rx_data;
                    11'd11: rx_count[7:0]   <= udp_rx_data;
                    11'd12: rx_seq[31:24]   <= udp_rx_data;
                    11'd13: rx_seq[23:16]   <= udp_rx_data;
                    11'd14: rx_seq[15:8]    <= udp_rx_data;
                    11'd15: rx_seq[7:0]     <= udp_rx_data;
                    11'd16: rx_ops[15:8]    <= udp_rx_data;
                    11'd17: rx_ops[7:0]     <= udp_rx_data;
                    default: ;
                endcase

                // operation list
                if (in_ops && !udp_rx_first) begin
                    case (op_byte)
                        4'd0: begin
                            op_code     <= udp_rx_data;
                            op_is_write <= udp_rx_data == OP_WRITE;
                            if (udp_rx_data != OP_WRITE && udp_rx_data != OP_READ && udp_rx_data != OP_BLOCK)
                                op_bad <= 1'b1;
                        end
                        4'd2: op_words[15:8] <= udp_rx_data;
                        4'd3: begin
                            op_words[7:0] <= udp_rx_data;
                            if (op_code == OP_BLOCK) begin
                                if ({op_words[15:8], udp_rx_data} == 16'd0
                                    || {op_words[15:8], udp_rx_data} > 16'(MAX_BLOCK))
                                    op_bad <= 1'b1;
                            end else if ({op_words[15:8], udp_rx_data} != 16'd1) begin
                                op_bad <= 1'b1;
                            end
                        end
                        4'd4: op_increment <= op_is_write ? 18'd8 : 18'd8 + {7'd0, op_words[8:0], 2'b00};
                        default: ;
                    endcase

                    // word counts above MAX_BLOCK are already marked bad, so nine bits suffice
                    if (op_byte == op_last) begin
                        op_byte      <= 4'd0;
                        ops_seen     <= ops_seen + 1'b1;
                        reply_length <= reply_length + op_increment;
                    end else begin
                        op_byte <= op_byte + 1'b1;
                    end
                end

                if (udp_rx_last) begin
                    finish        <= 1'b1;
                    finish_slot   <= udp_rx_first ? free_slot[0] : rx_slot;
                    finish_length <= byte_pos + 1'b1;
                    finish_error  <= udp_rx_error;
                end
            end

            // checks once the last byte has been counted
            if (finish) begin
                if (finish_error || rx_overflow) begin
                    slot_used[finish_slot] <= 1'b0;
                end else begin
                    slot_ready[finish_slot]  <= 1'b1;
                    slot_behind[finish_slot] <= slot_ready[!finish_slot] && !(take_valid && take_slot == !finish_slot);
                    desc_drop[finish_slot]   <= rx_magic != 16'h4C42 || finish_length < 11'(HEADER)
                                                || (rx_flags & FLAG_REPLY) != 8'd0;
                    desc_open[finish_slot]   <= (rx_flags & FLAG_OPEN) != 8'd0;
                    desc_bad[finish_slot]    <= rx_version != 8'd1
                                                || (rx_flags & ~FLAG_OPEN) != 8'd0
                                                || op_bad || op_byte != 4'd0
                                                || ops_seen != rx_ops || rx_ops > 16'(MAX_OPS)
                                                || reply_length > 18'(MAX_LENGTH)
                                                || ((rx_flags & FLAG_OPEN) != 8'd0 && finish_length != 11'(HEADER));
                    desc_nonce[finish_slot]  <= rx_nonce;
                    desc_count[finish_slot]  <= rx_count;
                    desc_seq[finish_slot]    <= rx_seq;
                    desc_ops[finish_slot]    <= rx_ops;
                    desc_ip[finish_slot]     <= rx_ip;
                    desc_port[finish_slot]   <= rx_port;
                end
            end

            if (take_valid) begin
                slot_ready[take_slot]   <= 1'b0;
                slot_behind[!take_slot] <= 1'b0;
            end

            if (release_valid)
                slot_used[release_slot] <= 1'b0;
        end
    end

    // replay state
    logic        session_active;
    logic [31:0] session_ip;
    logic [15:0] session_port;
    logic        saved_valid;
    logic [15:0] saved_ops;
    logic [10:0] saved_body;
    logic [31:0] open_count;
    logic [$clog2(QUIET_CYCLES+1)-1:0] quiet;

    // transmit request
    logic        tx_go;
    logic        tx_busy;
    logic [7:0]  tx_flags, tx_status;
    logic [31:0] tx_nonce, tx_count, tx_seq, tx_ip;
    logic [15:0] tx_ops, tx_port;
    logic [10:0] tx_body;

    // executor
    typedef enum logic [4:0] {
        E_IDLE, E_COMPARE, E_DECIDE, E_WAIT_TX, E_ACT, E_NEXT, E_BOUNDS, E_WINDOW, E_SETTLE, E_CHECK, E_WORD,
        E_ACCESS, E_FILL, E_END_SETTLE, E_END_CHECK, E_COMMIT, E_RELEASE
    } exec_state_t;

    typedef enum logic [3:0] {
        D_DROP, D_DISCARD, D_MALFORMED, D_STALE, D_BUSY, D_OPEN_NEW, D_OPEN_AGAIN, D_REPLAY, D_EXECUTE
    } decision_t;

    exec_state_t state;
    decision_t   decision;
    logic        e_slot;
    logic        e_open, e_drop, e_bad;
    logic [31:0] e_nonce, e_count, e_seq, e_ip;
    logic [15:0] e_ops, e_port;

    // operation prefetch
    logic        fetch_active;
    logic [2:0]  fetch_step;
    logic [8:0]  fetch_ptr, fetch_addr;
    logic [7:0]  fetch_left;
    logic        next_valid;
    logic [7:0]  next_code;
    logic        next_write, next_block;
    logic [15:0] next_words;
    logic [31:0] next_addr, next_data;

    // operation in progress
    logic [7:0]  f_code;
    logic        op_write, op_block;
    logic [15:0] f_words;
    logic [31:0] f_addr, f_data;
    logic [8:0]  reply_base;
    logic [8:0]  reply_ptr;
    logic        header_pending, address_pending, last_op;
    logic [15:0] word_left;
    logic        word_final;
    logic [31:0] word_addr;
    logic [2:0]  op_status;
    logic        failed;
    logic        window;
    logic [2:0]  settle;

    wire now_failed = failed || (header_pending && op_status != OS_OK);

    // one-hot bridge target: global registers, clk_eth port, clk_dp, clk_hr, none for a bad address
    function automatic logic [3:0] target_of(input logic [31:12] upper, input logic [1:0] low);
        logic aligned;
        aligned = low == 2'b00;
        target_of[0] = aligned && upper[31:12] == 20'd0;
        target_of[1] = aligned && upper[31:24] == 8'h00 && upper[23:12] != 12'd0;
        target_of[2] = aligned && upper[31:24] == 8'h01;
        target_of[3] = aligned && upper[31:24] == 8'h02;
    endfunction

    // windows are aligned blocks of 2^BITS bytes
    logic [32:0] block_end;
    logic        hit0, hit1;
    wire in_window0 = f_addr >> WINDOW0_BITS == WINDOW0_BASE >> WINDOW0_BITS
                      && block_end >> WINDOW0_BITS == {1'b0, WINDOW0_BASE} >> WINDOW0_BITS;
    wire in_window1 = f_addr >> WINDOW1_BITS == WINDOW1_BASE >> WINDOW1_BITS
                      && block_end >> WINDOW1_BITS == {1'b0, WINDOW1_BASE} >> WINDOW1_BITS;
    logic [31:0] e_seq_before;

    wire pick_valid = (slot_ready[0] && !slot_behind[0]) || (slot_ready[1] && !slot_behind[1]);
    wire pick_slot  = !(slot_ready[0] && !slot_behind[0]);

    logic match_nonce, match_count, match_source, match_next, match_last, quiet_now;
    wire [31:0] next_count = open_count + 32'd1 == 32'd0 ? 32'd1 : open_count + 32'd1;

    assign take_valid = state == E_IDLE && pick_valid;
    assign rx_raddr   = {e_slot, fetch_addr};
    assign take_slot  = pick_slot;

    always_ff @(posedge clk) begin
        tx_go         <= 1'b0;
        acc_start     <= 1'b0;
        reply_we      <= 1'b0;
        release_valid <= 1'b0;
        exec_events   <= '0;

        if (rst) begin
            state          <= E_IDLE;
            session_active <= 1'b0;
            session_count  <= '0;
            session_nonce  <= '0;
            last_sequence  <= '0;
            saved_valid    <= 1'b0;
            open_count     <= '0;
            quiet          <= ($bits(quiet))'(QUIET_CYCLES);
            fetch_active   <= 1'b0;
            fetch_left     <= '0;
            next_valid     <= 1'b0;
            header_pending  <= 1'b0;
            address_pending <= 1'b0;
            reply_ptr       <= 9'd0;
            failed          <= 1'b0;
        end else begin
            if (quiet != '0)
                quiet <= quiet - 1'b1;

            // the next operation is read while the current one waits on its access
            if (fetch_active) begin
                fetch_step <= fetch_step + 1'b1;
                fetch_addr <= fetch_addr + 1'b1;
                case (fetch_step)
                    3'd2: begin
                        next_code  <= rx_word[31:24];
                        next_write <= rx_word[31:24] == OP_WRITE;
                        next_block <= rx_word[31:24] == OP_BLOCK;
                        next_words <= rx_word[15:0];
                    end
                    3'd3: next_addr <= rx_word;
                    3'd4: begin
                        next_data    <= rx_word;
                        next_valid   <= 1'b1;
                        fetch_active <= 1'b0;
                        fetch_ptr    <= fetch_ptr + (next_write ? 9'd3 : 9'd2);
                        fetch_left   <= fetch_left - 1'b1;
                    end
                    default: ;
                endcase
            end else if (!next_valid && fetch_left != 8'd0) begin
                fetch_active <= 1'b1;
                fetch_step   <= 3'd0;
                fetch_addr   <= fetch_ptr;
            end

            // address word of the operation header, on the cycle after the operation is taken
            if (address_pending) begin
                address_pending <= 1'b0;
                reply_we        <= 1'b1;
                reply_waddr     <= reply_base + 9'd1;
                reply_wdata     <= f_addr;
            end

            case (state)
                E_IDLE: begin
                    if (pick_valid) begin
                        e_slot  <= pick_slot;
                        e_open  <= desc_open[pick_slot];
                        e_drop  <= desc_drop[pick_slot];
                        e_bad   <= desc_bad[pick_slot];
                        e_nonce <= desc_nonce[pick_slot];
                        e_count <= desc_count[pick_slot];
                        e_seq   <= desc_seq[pick_slot];
                        e_seq_before <= desc_seq[pick_slot] - 32'd1;
                        e_ops   <= desc_ops[pick_slot];
                        e_ip    <= desc_ip[pick_slot];
                        e_port  <= desc_port[pick_slot];
                        state   <= E_COMPARE;
                    end
                end

                // the replay state is read here and written before the next
                // request leaves E_IDLE, so no bypass is needed
                E_COMPARE: begin
                    match_nonce  <= session_active && e_nonce == session_nonce;
                    match_count  <= e_count == session_count;
                    match_source <= e_ip == session_ip && e_port == session_port;
                    match_next   <= e_seq_before == last_sequence && e_seq != 32'd0;
                    match_last   <= e_seq == last_sequence && last_sequence != 32'd0 && saved_valid;
                    quiet_now    <= quiet != '0;
                    state        <= E_DECIDE;
                end

                E_DECIDE: begin
                    if (e_drop)
                        decision <= D_DROP;
                    else if (e_bad)
                        decision <= D_MALFORMED;
                    else if (e_open && quiet_now)
                        decision <= D_BUSY;
                    else if (e_open && match_nonce && match_source)
                        decision <= D_OPEN_AGAIN;
                    else if (e_open)
                        decision <= D_OPEN_NEW;
                    else if (!(match_nonce && match_count))
                        decision <= D_STALE;
                    else if (match_next)
                        decision <= D_EXECUTE;
                    else if (match_last)
                        decision <= D_REPLAY;
                    else
                        decision <= D_DISCARD;
                    state <= E_WAIT_TX;
                end

                // every reply, and the reply buffer, waits for the transmitter
                E_WAIT_TX: begin
                    if (decision == D_DROP || decision == D_DISCARD) begin
                        exec_events[EV_DISCARDED] <= 1'b1;
                        state <= E_RELEASE;
                    end else if (!tx_busy && !tx_go) begin
                        state <= E_ACT;
                    end
                end

                E_ACT: begin
                    begin
                        tx_nonce       <= e_nonce;
                        tx_count       <= e_count;
                        tx_seq         <= e_seq;
                        tx_ip          <= e_ip;
                        tx_port        <= e_port;
                        tx_ops         <= 16'd0;
                        tx_status      <= HS_OK;
                        tx_flags       <= FLAG_REPLY;
                        tx_body        <= 11'd0;
                        state          <= E_RELEASE;

                        case (decision)
                            D_MALFORMED: begin
                                tx_status <= HS_MALFORMED;
                                tx_flags  <= FLAG_REPLY | (e_open ? FLAG_OPEN : 8'd0);
                                tx_go     <= 1'b1;
                                exec_events[EV_MALFORMED] <= 1'b1;
                            end
                            D_STALE: begin
                                tx_status <= HS_STALE;
                                tx_go     <= 1'b1;
                                exec_events[EV_STALE] <= 1'b1;
                            end
                            D_BUSY: begin
                                tx_status <= HS_BUSY;
                                tx_flags  <= FLAG_REPLY | FLAG_OPEN;
                                tx_count  <= 32'd0;
                                tx_go     <= 1'b1;
                            end
                            D_OPEN_AGAIN: begin
                                tx_flags <= FLAG_REPLY | FLAG_OPEN;
                                tx_count <= session_count;
                                tx_go    <= 1'b1;
                            end
                            D_OPEN_NEW: begin
                                session_active <= 1'b1;
                                session_count  <= next_count;
                                open_count     <= next_count;
                                session_nonce  <= e_nonce;
                                session_ip     <= e_ip;
                                session_port   <= e_port;
                                last_sequence  <= 32'd0;
                                saved_valid    <= 1'b0;
                                tx_flags       <= FLAG_REPLY | FLAG_OPEN;
                                tx_count       <= next_count;
                                tx_go          <= 1'b1;
                            end
                            D_REPLAY: begin
                                tx_flags       <= FLAG_REPLY | FLAG_REPLAY;
                                tx_ops         <= saved_ops;
                                tx_body        <= saved_body;
                                tx_go          <= 1'b1;
                                exec_events[EV_REPLAYED] <= 1'b1;
                            end
                            default: begin
                                // execute: the saved reply is overwritten from here on
                                saved_valid    <= 1'b0;
                                fetch_ptr      <= 9'(HEADER / 4);
                                fetch_left     <= e_ops[7:0];
                                if (e_ops == 16'd0)
                                    state <= E_COMMIT;
                                else
                                    state <= E_NEXT;
                            end
                        endcase
                    end
                end

                // header word of the finished operation, then the next operation
                E_NEXT: begin
                    if (header_pending) begin
                        header_pending <= 1'b0;
                        reply_we       <= 1'b1;
                        reply_waddr    <= reply_base;
                        reply_wdata    <= {f_code, 5'd0, op_status, f_words};
                        if (op_status != OS_OK)
                            failed <= 1'b1;
                    end
                    if (header_pending && last_op) begin
                        state <= E_COMMIT;
                    end else if (next_valid) begin
                        next_valid      <= 1'b0;
                        header_pending  <= 1'b1;
                        address_pending <= 1'b1;
                        last_op         <= fetch_left == 8'd0;
                        if (fetch_left != 8'd0) begin
                            fetch_active <= 1'b1;
                            fetch_step   <= 3'd0;
                            fetch_addr   <= fetch_ptr;
                        end

                        f_code     <= next_code;
                        op_write   <= next_write;
                        op_block   <= next_block;
                        f_words    <= next_words;
                        f_addr     <= next_addr;
                        f_data     <= next_data;
                        word_addr  <= next_addr;
                        word_left  <= next_write ? 16'd1 : next_words;
                        block_end  <= {1'b0, next_addr} + {15'd0, next_words, 2'b00} - 33'd1;
                        reply_base <= reply_ptr;
                        reply_ptr  <= reply_ptr + 9'd2;
                        op_status  <= OS_OK;

                        // a single read or write goes to the bridge at once
                        if (now_failed) begin
                            op_status <= OS_SKIPPED;
                            state     <= E_WORD;
                        end else if (next_block) begin
                            state <= E_BOUNDS;
                        end else begin
                            acc_start  <= 1'b1;
                            acc_target <= target_of(next_addr[31:12], next_addr[1:0]);
                            acc_write  <= next_write;
                            acc_addr   <= next_addr[23:0];
                            acc_wdata  <= next_data;
                            word_final <= 1'b1;
                            state      <= E_ACCESS;
                        end
                    end
                end

                E_BOUNDS: begin
                    hit0  <= in_window0;
                    hit1  <= in_window1;
                    state <= E_WINDOW;
                end

                E_WINDOW: begin
                    window <= hit1;
                    settle <= 3'd4;
                    if ((hit0 || hit1) && f_addr[1:0] == 2'b00) begin
                        state <= E_SETTLE;
                    end else begin
                        op_status <= OS_BAD_ADDRESS;
                        state     <= E_WORD;
                    end
                end

                // frozen flags lag an acknowledge by up to three cycles
                E_SETTLE: begin
                    settle <= settle - 1'b1;
                    if (settle == 3'd1)
                        state <= E_CHECK;
                end

                E_CHECK: begin
                    if (!frozen[window])
                        op_status <= OS_NOT_FROZEN;
                    state <= E_WORD;
                end

                E_WORD: begin
                    word_final <= word_left == 16'd1;
                    if (op_status == OS_OK) begin
                        acc_start  <= 1'b1;
                        acc_target <= target_of(word_addr[31:12], word_addr[1:0]);
                        acc_write  <= op_write;
                        acc_addr   <= word_addr[23:0];
                        acc_wdata  <= f_data;
                        state      <= E_ACCESS;
                    end else if (op_write) begin
                        state <= E_NEXT;
                    end else begin
                        state <= E_FILL;
                    end
                end

                E_ACCESS: begin
                    if (acc_done) begin
                        if (acc_status != OS_OK)
                            op_status <= acc_status;
                        if (!op_write) begin
                            reply_we    <= 1'b1;
                            reply_waddr <= reply_ptr;
                            reply_wdata <= acc_status == OS_OK ? acc_rdata : 32'd0;
                            reply_ptr   <= reply_ptr + 1'b1;
                        end
                        word_left <= word_left - 1'b1;
                        word_addr <= word_addr + 32'd4;
                        if (op_block && acc_status != OS_OK) begin
                            reply_ptr  <= reply_base + 9'd2;
                            word_left  <= f_words;
                            word_final <= f_words == 16'd1;
                            state      <= E_FILL;
                        end else if (!word_final) begin
                            state <= E_WORD;
                        end else if (op_block && acc_status == OS_OK) begin
                            settle <= 3'd4;
                            state  <= E_END_SETTLE;
                        end else begin
                            state <= E_NEXT;
                        end
                    end
                end

                // zero data words of an operation that makes no access
                E_FILL: begin
                    reply_we    <= 1'b1;
                    reply_waddr <= reply_ptr;
                    reply_wdata <= 32'd0;
                    reply_ptr   <= reply_ptr + 1'b1;
                    word_left   <= word_left - 1'b1;
                    word_final  <= word_left == 16'd2;
                    if (word_final)
                        state <= E_NEXT;
                end

                E_END_SETTLE: begin
                    settle <= settle - 1'b1;
                    if (settle == 3'd1)
                        state <= E_END_CHECK;
                end

                // A window released during the read spoils the whole block, so the words
                // already in the reply are written again as zeros.
                E_END_CHECK: begin
                    if (!frozen[window]) begin
                        op_status  <= OS_NOT_FROZEN;
                        reply_ptr  <= reply_base + 9'd2;
                        word_left  <= f_words;
                        word_final <= f_words == 16'd1;
                        state      <= E_FILL;
                    end else begin
                        state <= E_NEXT;
                    end
                end

                E_COMMIT: begin
                    last_sequence  <= e_seq;
                    saved_valid    <= 1'b1;
                    saved_ops      <= e_ops;
                    saved_body     <= {reply_ptr, 2'b00};
                    tx_flags       <= FLAG_REPLY;
                    tx_ops         <= e_ops;
                    tx_body        <= {reply_ptr, 2'b00};
                    reply_ptr      <= 9'd0;
                    failed         <= 1'b0;
                    tx_go          <= 1'b1;
                    exec_events[EV_EXECUTED] <= 1'b1;
                    state          <= E_RELEASE;
                end

                default: begin
                    release_valid <= 1'b1;
                    release_slot  <= e_slot;
                    state         <= E_IDLE;
                end
            endcase
        end
    end

    // transmitter: header from registers, body from the reply buffer
    logic [15:0] tx_total, tx_issue, tx_sent;
    logic [1:0]  in_flight, in_flight_header;
    logic [7:0]  header_byte, header_q, header_qq;
    logic [7:0]  fifo [8];
    logic [2:0]  fifo_rd, fifo_wr;
    logic [3:0]  fifo_count;

    always_comb begin
        case (tx_issue[4:0])
            5'd0:  header_byte = 8'h4C;
            5'd1:  header_byte = 8'h42;
            5'd2:  header_byte = 8'h01;
            5'd3:  header_byte = tx_flags;
            5'd4:  header_byte = tx_nonce[31:24];
            5'd5:  header_byte = tx_nonce[23:16];
            5'd6:  header_byte = tx_nonce[15:8];
            5'd7:  header_byte = tx_nonce[7:0];
            5'd8:  header_byte = tx_count[31:24];
            5'd9:  header_byte = tx_count[23:16];
            5'd10: header_byte = tx_count[15:8];
            5'd11: header_byte = tx_count[7:0];
            5'd12: header_byte = tx_seq[31:24];
            5'd13: header_byte = tx_seq[23:16];
            5'd14: header_byte = tx_seq[15:8];
            5'd15: header_byte = tx_seq[7:0];
            5'd16: header_byte = tx_ops[15:8];
            5'd17: header_byte = tx_ops[7:0];
            5'd18: header_byte = tx_status;
            default: header_byte = 8'h00;
        endcase
    end

    wire pop   = udp_tx_valid && udp_tx_ready;
    // the reply buffer read takes two cycles, so up to two bytes are in flight
    // besides the three in the queue
    logic issue_done;
    wire  issue = tx_busy && !issue_done && (fifo_count + {3'd0, in_flight[0]} + {3'd0, in_flight[1]}) <= 4'd6;

    assign reply_raddr     = 9'((tx_issue - 16'(HEADER)) >> 2);
    assign reply_lane      = tx_issue[1:0];
    assign udp_tx_valid    = fifo_count != 4'd0;
    assign udp_tx_data     = fifo[fifo_rd];
    assign udp_tx_first    = tx_sent == 16'd0;
    assign udp_tx_last     = tx_sent == tx_total - 16'd1;
    assign udp_tx_length   = tx_total;
    assign udp_tx_dst_ip   = tx_ip;
    assign udp_tx_dst_port = tx_port;

    always_ff @(posedge clk) begin
        reply_sent <= 1'b0;

        if (rst) begin
            tx_busy    <= 1'b0;
            in_flight  <= 2'b00;
            fifo_rd    <= '0;
            fifo_wr    <= '0;
            fifo_count <= '0;
            tx_sent    <= '0;
        end else begin
            if (tx_go) begin
                tx_busy    <= 1'b1;
                issue_done <= 1'b0;
                tx_total   <= 16'(HEADER) + {5'd0, tx_body};
                tx_issue   <= '0;
                tx_sent    <= '0;
            end

            in_flight        <= {in_flight[0], issue};
            in_flight_header <= {in_flight_header[0], tx_issue < 16'(HEADER)};
            header_q         <= header_byte;
            header_qq        <= header_q;
            if (issue) begin
                tx_issue <= tx_issue + 1'b1;
                if (tx_issue == tx_total - 16'd1)
                    issue_done <= 1'b1;
            end

            if (in_flight[1]) begin
                // the byte is picked after the second register, away from the slow EBR output
                fifo[fifo_wr] <= in_flight_header[1] ? header_qq : 8'(reply_word >> {~reply_lane_qq, 3'b000});
                fifo_wr       <= fifo_wr + 1'b1;
            end
            fifo_count <= fifo_count + {3'd0, in_flight[1]} - {3'd0, pop};

            if (pop) begin
                fifo_rd <= fifo_rd + 1'b1;
                tx_sent <= tx_sent + 1'b1;
                if (udp_tx_last) begin
                    tx_busy    <= 1'b0;
                    reply_sent <= 1'b1;
                end
            end
        end
    end

endmodule
