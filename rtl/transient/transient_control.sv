module transient_control #(
    parameter int RING_BITS    = 23,
    parameter int RESET_CYCLES = 100,
    parameter int WAIT_CYCLES  = 15_000,
    parameter int DRAIN_CYCLES = 1024
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_wr,
    input  logic        reg_rd,
    input  logic [23:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_ready,
    output logic        frozen,

    // writer settings, and the clk_dp overflow level
    output logic        enable,
    output logic [15:0] select,
    output logic [11:0] shift,
    input  logic        overflow,

    input  logic        head_valid,
    input  logic [32:0] head,
    output logic        pop,
    input  logic [9:0]  level,
    input  logic        fifo_reset,

    // read bursts for the reader
    input  logic                   read_request,
    input  logic [RING_BITS-3:0]   read_word,
    input  logic [7:0]             read_words,
    input  logic                   read_cut,
    output logic                   read_accept,
    output logic                   read_busy,
    output logic                   read_open,
    output logic [8:0]             read_step,
    output logic                   read_gate,
    input  logic                   read_done,
    input  logic [31:0]            read_data,

    // to the output registers: D0 goes out first, CK D0 and D1 change on the falling edge
    output logic [7:0]  dq_d0,
    output logic [7:0]  dq_d1,
    output logic        dq_oe,
    output logic        rwds_d0,
    output logic        rwds_d1,
    output logic        rwds_oe,
    output logic        ck_d0,
    output logic        ck_d1,
    output logic        cs_n,
    output logic        reset_n
);

    localparam logic [2:0] INIT = 3'd0, IDLE = 3'd1, RECORD = 3'd2, DRAIN = 3'd3, FROZEN = 3'd4;
    localparam int WORD_BITS = RING_BITS - 2;
    localparam int INIT_BITS = $clog2(RESET_CYCLES + WAIT_CYCLES + 1);
    localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

    // last latency step, steps at which read_gate rises and, after the hold, falls
    localparam int LATENCY_END = 14;
    localparam int GATE_OPEN = 11;
    localparam int GATE_CLOSE = 3;
    localparam int READ_GAP = 5;

    logic [2:0] state;

    // register decode, writes act on the strobe
    logic       control_hit, flags_hit, select_hit, shift_hit, buffer_hit, idle_or_frozen, settings_locked;
    logic       record_cmd, freeze_cmd;

    assign control_hit = reg_addr == 24'h00_0000;
    assign flags_hit   = reg_addr == 24'h00_0008;
    assign select_hit  = reg_addr == 24'h00_000C;
    assign shift_hit   = reg_addr == 24'h00_0010;
    assign buffer_hit  = reg_addr[23];

    assign idle_or_frozen  = state == IDLE || state == FROZEN;
    assign settings_locked = state == RECORD || state == DRAIN;
    assign record_cmd      = reg_wr && control_hit && reg_wdata[0] && idle_or_frozen;
    assign freeze_cmd      = reg_wr && control_hit && reg_wdata[1] && state == RECORD;

    // device sequencer
    localparam logic [2:0] SEQ_IDLE = 3'd0, SEQ_COMMAND = 3'd1, SEQ_DATA = 3'd2, SEQ_HOLD = 3'd3,
                           SEQ_GAP = 3'd4, SEQ_READ = 3'd5, SEQ_READ_GAP = 3'd6;

    logic [2:0]           seq;
    logic [8:0]           step;
    logic [47:0]          command;
    logic                 second_half, masked, reading;
    logic [15:0]          second_bytes;
    logic [5:0]           burst_words;
    logic [8:0]           read_clocks;
    logic                 read_started, read_last;
    logic [2:0]           gap;
    logic [WORD_BITS-1:0] ring_word;
    logic                 cut_pending;
    logic                 start_write, start_read, take_word, seq_idle;
    logic [31:0]          device_word;

    assign seq_idle    = seq == SEQ_IDLE;
    assign take_word   = seq == SEQ_DATA && !second_half && !masked && head_valid && !head[32];
    assign start_read  = seq_idle && read_request && state == FROZEN;
    assign start_write = seq_idle && !read_request && !cut_pending && head_valid && !head[32]
                         && ((state == RECORD && level >= 10'd32) || state == DRAIN);
    assign device_word = 32'({start_read ? read_word : ring_word, 1'b0});

    function automatic logic [7:0] command_byte(input logic [47:0] value, input logic [3:0] index);
        case (index)
            4'd0:    command_byte = value[47:40];
            4'd1:    command_byte = value[39:32];
            4'd2:    command_byte = value[31:24];
            4'd3:    command_byte = value[23:16];
            4'd4:    command_byte = value[15:8];
            4'd5:    command_byte = value[7:0];
            default: command_byte = 8'h00;
        endcase
    endfunction

    // pin values planned here reach the pins two cycles later
    logic [7:0] plan_dq0, plan_dq1;
    logic       plan_rwds0, plan_rwds1, plan_ck0, plan_ck1;
    logic       plan_cs_n, plan_dq_oe, plan_rwds_oe;

    always_ff @(posedge clk) begin
        if (rst) begin
            seq          <= SEQ_IDLE;
            step         <= '0;
            second_half  <= 1'b0;
            masked       <= 1'b0;
            reading      <= 1'b0;
            burst_words  <= '0;
            gap          <= '0;
            plan_dq0     <= '0;
            plan_dq1     <= '0;
            plan_rwds0   <= 1'b0;
            plan_rwds1   <= 1'b0;
            plan_ck0     <= 1'b0;
            plan_ck1     <= 1'b0;
            plan_cs_n    <= 1'b1;
            plan_dq_oe   <= 1'b0;
            plan_rwds_oe <= 1'b0;
        end else begin
            step      <= step + 9'd1;
            plan_ck0  <= 1'b0;
            plan_ck1  <= 1'b0;

            case (seq)
                SEQ_IDLE: begin
                    plan_cs_n    <= 1'b1;
                    plan_dq_oe   <= 1'b0;
                    plan_rwds_oe <= 1'b0;
                    if (start_read || start_write) begin
                        // linear burst in memory space, one clock more than the device words of a read
                        command     <= {start_read, 1'b0, 1'b1, device_word[31:3], 13'd0, device_word[2:0]};
                        seq         <= SEQ_COMMAND;
                        step        <= '0;
                        reading     <= start_read;
                        read_clocks <= {read_words, 1'b1};
                    end
                end

                SEQ_COMMAND: begin
                    plan_cs_n    <= 1'b0;
                    plan_dq_oe   <= !reading || step <= 9'd3;
                    plan_ck0     <= step != 9'd0;
                    plan_dq0     <= command_byte(command, step == 9'd0 ? 4'd0 : step <= 9'd3 ? 4'(2 * step - 2) : 4'hF);
                    plan_dq1     <= command_byte(command, step == 9'd0 ? 4'd1 : step <= 9'd3 ? 4'(2 * step - 1) : 4'hF);
                    plan_rwds0   <= 1'b0;
                    plan_rwds1   <= 1'b0;
                    // the device lets go of RWDS at the last command edge, and drives it in a read
                    plan_rwds_oe <= !reading && step >= 9'd6;
                    if (step == 9'(LATENCY_END)) begin
                        seq          <= reading ? SEQ_READ : SEQ_DATA;
                        second_half  <= 1'b0;
                        masked       <= 1'b0;
                        burst_words  <= '0;
                        read_started <= 1'b0;
                        read_last    <= 1'b0;
                    end
                end

                SEQ_DATA: begin
                    if (second_half) begin
                        plan_ck0    <= 1'b1;
                        plan_dq0    <= second_bytes[7:0];
                        plan_dq1    <= second_bytes[15:8];
                        second_half <= 1'b0;
                        if (masked || burst_words == 6'd32)
                            seq <= SEQ_HOLD;
                    end else if (take_word) begin
                        plan_ck0     <= 1'b1;
                        plan_dq0     <= head[7:0];
                        plan_dq1     <= head[15:8];
                        second_bytes <= head[31:16];
                        second_half  <= 1'b1;
                        burst_words  <= burst_words + 6'd1;
                    end else if (burst_words == 6'd0) begin
                        // the device needs one data word before chip select may rise
                        plan_ck0     <= 1'b1;
                        plan_rwds0   <= 1'b1;
                        plan_rwds1   <= 1'b1;
                        second_bytes <= '0;
                        second_half  <= 1'b1;
                        masked       <= 1'b1;
                    end else begin
                        seq  <= SEQ_GAP;
                        step <= '0;
                    end
                end

                SEQ_HOLD: begin
                    seq  <= SEQ_GAP;
                    step <= '0;
                end

                SEQ_GAP: begin
                    plan_cs_n    <= 1'b1;
                    plan_dq_oe   <= 1'b0;
                    plan_rwds_oe <= 1'b0;
                    seq          <= SEQ_IDLE;
                end

                // A cut waits for the first data word, because the device takes a read that ends
                // in its latency as broken off. This cycle holds chip select when no clock is due.
                SEQ_READ: begin
                    if (read_last || (read_cut && read_started)) begin
                        seq <= SEQ_READ_GAP;
                        gap <= '0;
                    end else begin
                        plan_ck0     <= 1'b1;
                        read_started <= 1'b1;
                        read_clocks  <= read_clocks - 9'd1;
                        read_last    <= read_clocks == 9'd1;
                    end
                end

                SEQ_READ_GAP: begin
                    plan_cs_n <= 1'b1;
                    gap       <= gap + 3'd1;
                    if (gap == 3'(READ_GAP - 1))
                        seq <= SEQ_IDLE;
                end

                default: seq <= SEQ_IDLE;
            endcase
        end
    end

    assign read_accept = start_read;
    assign read_busy   = reading && !seq_idle;
    assign read_open   = reading && seq == SEQ_COMMAND && step == 9'(GATE_OPEN + 1);
    assign read_step   = step;

    always_ff @(posedge clk) begin
        if (rst)
            read_gate <= 1'b0;
        else if (reading && seq == SEQ_COMMAND && step == 9'(GATE_OPEN))
            read_gate <= 1'b1;
        else if (seq == SEQ_READ_GAP && gap == 3'(GATE_CLOSE))
            read_gate <= 1'b0;
    end

    // output stage, chip select and enables a cycle after the planned data
    always_ff @(posedge clk) begin
        if (rst) begin
            cs_n    <= 1'b1;
            dq_oe   <= 1'b0;
            rwds_oe <= 1'b0;
        end else begin
            cs_n    <= plan_cs_n;
            dq_oe   <= plan_dq_oe;
            rwds_oe <= plan_rwds_oe;
        end
    end

    assign dq_d0   = plan_dq0;
    assign dq_d1   = plan_dq1;
    assign rwds_d0 = plan_rwds0;
    assign rwds_d1 = plan_rwds1;

    // Register the clock levels on the falling edge, so the ODDRX1F on clk_hr_90 takes them
    // 7.5 ns later on one fixed edge. The flow does not time this crossing.
    always_ff @(negedge clk) begin
        ck_d0 <= plan_ck0;
        ck_d1 <= plan_ck1;
    end

    // state and registers
    logic [INIT_BITS-1:0]  init_count;
    logic [DRAIN_BITS-1:0] drain_count;
    logic [47:0]           samples, last_count;
    logic [19:0]           last_offset;
    logic [RING_BITS-1:0]  last_addr;
    logic [9:0]            fifo_peak;
    logic [4:0]            flags;
    logic [4:0]            flag_set;
    logic                  wrapped, timed;
    logic [1:0]            stamp_index;
    logic [31:0]           stamp_low;
    logic [15:0]           stamp_high;
    logic                  overflow_sync, overflow_seen;
    logic                  stamp_pop, discard_pop, freeze_done, freeze_gap, freeze_stamp;

    sync_bit overflow_crossing (.clk(clk), .d(overflow), .q(overflow_sync));

    assign stamp_pop    = seq_idle && head_valid && head[32] && state == DRAIN && !cut_pending;
    assign discard_pop  = seq_idle && head_valid && !(state == DRAIN && !cut_pending)
                          && (state != RECORD || head[32]);
    assign pop          = take_word || stamp_pop || discard_pop;
    assign freeze_stamp = stamp_pop && stamp_index == 2'd2;
    assign freeze_gap   = state == DRAIN && seq_idle
                          && (cut_pending || drain_count == DRAIN_BITS'(DRAIN_CYCLES));
    assign freeze_done  = freeze_stamp || freeze_gap;

    always_comb begin
        flag_set    = '0;
        flag_set[0] = reg_rd && buffer_hit && state != FROZEN;
        flag_set[1] = overflow_sync && !overflow_seen;
        flag_set[2] = freeze_gap;
        flag_set[3] = reg_wr && (select_hit || shift_hit) && settings_locked;
        flag_set[4] = freeze_stamp && head[21];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state         <= INIT;
            init_count    <= '0;
            drain_count   <= '0;
            reset_n       <= 1'b0;
            enable        <= 1'b0;
            select        <= 16'h3210;
            shift         <= '0;
            flags         <= '0;
            samples       <= '0;
            ring_word     <= '0;
            wrapped       <= 1'b0;
            timed         <= 1'b0;
            last_addr     <= '0;
            last_count    <= '0;
            last_offset   <= '0;
            fifo_peak     <= '0;
            stamp_index   <= '0;
            cut_pending   <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
            flags <= (flags & ~(reg_wr && flags_hit ? reg_wdata[4:0] : 5'd0)) | flag_set;

            if (reg_wr && select_hit && !settings_locked)
                select <= reg_wdata[15:0];
            if (reg_wr && shift_hit && !settings_locked)
                for (int s = 0; s < 4; s++)
                    shift[3*s +: 3] <= reg_wdata[4*s +: 3] > 3'd4 ? 3'd4 : reg_wdata[4*s +: 3];

            if (take_word) begin
                samples   <= samples + 48'd1;
                ring_word <= ring_word + 1'b1;
                if (&ring_word)
                    wrapped <= 1'b1;
            end

            if ((state == RECORD || state == DRAIN) && level > fifo_peak)
                fifo_peak <= level;

            if (stamp_pop) begin
                stamp_index <= stamp_index + 2'd1;
                if (stamp_index == 2'd0) stamp_low  <= head[31:0];
                if (stamp_index == 2'd1) stamp_high <= head[15:0];
            end

            if (state == DRAIN && seq_idle && !head_valid)
                drain_count <= drain_count + 1'b1;
            else
                drain_count <= '0;

            case (state)
                INIT: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == INIT_BITS'(RESET_CYCLES - 1))
                        reset_n <= 1'b1;
                    if (init_count == INIT_BITS'(RESET_CYCLES + WAIT_CYCLES - 1))
                        state <= IDLE;
                end

                IDLE, FROZEN: begin
                    if (record_cmd) begin
                        state       <= RECORD;
                        enable      <= 1'b1;
                        samples     <= '0;
                        ring_word   <= '0;
                        wrapped     <= 1'b0;
                        timed       <= 1'b0;
                        last_addr   <= '0;
                        last_count  <= '0;
                        last_offset <= '0;
                        fifo_peak   <= '0;
                        stamp_index <= '0;
                    end
                end

                RECORD: begin
                    if (fifo_reset) begin
                        state       <= DRAIN;
                        enable      <= 1'b0;
                        cut_pending <= 1'b1;
                    end else if (freeze_cmd) begin
                        state  <= DRAIN;
                        enable <= 1'b0;
                    end
                end

                DRAIN: begin
                    if (fifo_reset)
                        cut_pending <= 1'b1;
                    if (freeze_done) begin
                        state       <= FROZEN;
                        cut_pending <= 1'b0;
                        last_addr   <= RING_BITS'({ring_word - 1'b1, 2'b00});
                        if (freeze_stamp) begin
                            timed       <= head[20];
                            last_count  <= {stamp_high, stamp_low};
                            last_offset <= head[19:0];
                        end
                    end
                end

                default: state <= INIT;
            endcase
        end
    end

    // frozen crosses to clk_eth, so it is a flop of its own that follows the state, not a
    // decode of the state bits
    logic frozen_flag;

    always_ff @(posedge clk)
        if (rst)
            frozen_flag <= 1'b0;
        else if (state == DRAIN && freeze_done)
            frozen_flag <= 1'b1;
        else if (state == FROZEN && record_cmd)
            frozen_flag <= 1'b0;

    assign frozen = frozen_flag;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        assert (frozen_flag == (state == FROZEN))
            else $error("transient: frozen flag %0d in state %0d", frozen_flag, state);
`endif

    // register answers, ordinary ones on the second cycle
    logic        answer;
    logic [3:0]  read_index;
    logic        read_plain;
    logic [31:0] plain_data;

    always_comb begin
        case (read_index)
            4'h1:    plain_data = {26'd0, timed, wrapped, 1'b0, state};
            4'h2:    plain_data = {27'd0, flags};
            4'h3:    plain_data = {16'd0, select};
            4'h4:    plain_data = {17'd0, shift[11:9], 1'b0, shift[8:6], 1'b0, shift[5:3], 1'b0, shift[2:0]};
            4'h5:    plain_data = samples[31:0];
            4'h6:    plain_data = {16'd0, samples[47:32]};
            4'h7:    plain_data = 32'(last_addr);
            4'h8:    plain_data = last_count[31:0];
            4'h9:    plain_data = {16'd0, last_count[47:32]};
            4'hA:    plain_data = {12'd0, last_offset};
            4'hB:    plain_data = {22'd0, fifo_peak};
            default: plain_data = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            answer    <= 1'b0;
            reg_ready <= 1'b0;
        end else begin
            answer    <= (reg_wr || reg_rd) && !(reg_rd && buffer_hit && state == FROZEN);
            reg_ready <= answer || read_done;

            if (reg_rd) begin
                read_index <= reg_addr[5:2];
                read_plain <= reg_addr[23:6] == '0;
            end
        end
    end

    // The DP16KD output is slow, so it goes straight to a flop of its own and the two answers
    // meet in an OR, each flop holding zero outside its answer cycle.
    logic [31:0] plain_answer, buffer_answer;

    always_ff @(posedge clk) begin
        plain_answer  <= answer && read_plain ? plain_data : 32'd0;
        buffer_answer <= read_done ? read_data : 32'd0;
    end

    assign reg_rdata = plain_answer | buffer_answer;

endmodule
