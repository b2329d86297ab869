module phasor_eval (
    input  logic         clk,
    input  logic         rst,
    input  logic         eval_start,
    input  logic [47:0]  eval_count,
    input  logic         inverted,
    input  logic         commit_arm,
    input  logic [47:0]  commit_count,
    output logic         commit_pending,
    output logic         shadow_locked,
    output logic         overrun,

    // port A of the polynomial memory, the host has priority
    output logic         mem_req,
    output logic [9:0]   mem_addr,
    output logic         mem_we,
    output logic [63:0]  mem_wdata,
    input  logic         mem_grant,
    input  logic [63:0]  mem_rdata,

    output logic [127:0] delay,
    output logic         done,
    output logic [47:0]  done_count,
    output logic         done_flag
);

    // memory word {bank, term, pair}: bank 0 active, bank 1 shadow, terms 6 and 7 of both banks
    // hold the four history slots
    typedef enum logic [3:0] {
        IDLE, SETUP, ISSUE, WAIT, ADD_LO, ADD_HI, ACC_LO, ACC_HI, WRITE, HISTORY_CALC, HISTORY_WRITE
    } step_t;

    step_t step;
    logic arming, first_eval, active_valid, lookahead, copying, from_shadow, lookahead_done;
    logic [47:0] count;
    logic [3:0] input_index;
    logic [1:0] beam;
    logic [2:0] term;
    logic inverted_pass;

    logic [63:0] word, previous, tau_now;
    logic [32:0] phi_now;
    logic [31:0] sum_lo;
    logic [63:0] sum;
    logic carry, acc_carry;
    logic [65:0] acc;
    // delays of the next count, shifted in input order, the head is the delay of this count
    logic [7:0] delay_next [16];
    logic shift_delay;
    logic flag_next, flag_pass;

    // The short pass computes into registers of its own, which reach the delays only when its
    // commit applies, so an eval_start that aborts it leaves the running delays untouched.
    logic [7:0] delay_arm [16];
    logic shift_arm, arm_ready, copy_arm;
    logic flag_arm;
    logic [63:0] history_word;
    logic history_clamp;

    // terms in stream order: tau2, tau1, tau, phi2, phi1, phi, then the shadow delay when looking ahead
    function automatic logic [2:0] term_slot(input logic [2:0] t);
        case (t)
            3'd0: return 3'd2;
            3'd1: return 3'd1;
            3'd2: return 3'd0;
            3'd3: return 3'd5;
            3'd4: return 3'd4;
            3'd5: return 3'd3;
            default: return 3'd0;
        endcase
    endfunction

    logic [5:0] pair;
    logic [9:0] term_addr;
    logic last_term, next_start, accumulate, write_term;

    assign pair = {beam, input_index};
    assign last_term = arming || (lookahead ? term == 3'd6 : term == 3'd5);
    assign next_start = arming || term == 3'd2 || term == 3'd5 || term == 3'd6;
    assign accumulate = arming || (lookahead ? term == 3'd6 : term == 3'd2);
    assign write_term = !arming && term != 3'd6 && (copying || (term != 3'd0 && term != 3'd3));

    always_comb begin
        if (arming || term == 3'd6) term_addr = {1'b1, 3'd0, pair};
        else term_addr = {from_shadow, term_slot(term), pair};
    end

    // residual, phase step and bin-0 phase of the pair
    logic [7:0] coarse;
    logic signed [10:0] excess;
    logic clamp_high, clamp_low;
    logic [27:0] step_raw;
    logic signed [27:0] step_value;
    logic [31:0] theta0;

    assign coarse = delay_next[0];
    assign excess = 11'($signed(tau_now[63:54])) - 11'($signed({1'b0, coarse}));
    assign clamp_high = excess > 11'sd16 || (excess == 11'sd16 && tau_now[53:0] != '0);
    assign clamp_low = excess < -11'sd16;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [28:0] step_sum;
    logic [32:0] phase_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step_sum = {coarse[5:0], 22'd0, 1'b1} + {~tau_now[59:32], ~tau_now[31]};
    assign step_raw = step_sum[28:1];

    // tau_now and the coarse delay hold from the write of the last term on, so the clamp is
    // registered a cycle ahead of HISTORY_CALC to take it off the critical path
    logic clamp_high_q, clamp_low_q;
    logic [27:0] step_raw_q;

    always_ff @(posedge clk) begin
        clamp_high_q <= clamp_high;
        clamp_low_q <= clamp_low;
        step_raw_q <= step_raw;
    end

    assign step_value = clamp_high_q ? -28'sd67108864 : (clamp_low_q ? 28'sd67108864 : $signed(step_raw_q));
    assign phase_sum = {phi_now[32:1] ^ {32{inverted_pass}}, 1'b1} + {32'd0, phi_now[0] ^ inverted_pass};
    assign theta0 = phase_sum[32:1];

    // coarse delay of the next count, rnd(sum, 56) clamped to 0..255
    logic signed [9:0] mean;
    logic [7:0] mean_clamped, mean_q;

    assign mean = acc[65:56] + 10'(acc[55]);
    assign mean_clamped = mean < 0 ? 8'd0 : (mean > 10'sd255 ? 8'd255 : mean[7:0]);

    // the count is compared with the commit count on the cycle after eval_start, and the
    // evaluation begins on the next, which still loads the delays before blk_start
    logic start_q, start_go;
    logic [47:0] count_q;
    logic [48:0] to_commit;
    logic apply, reached, reached_next;

    always_ff @(posedge clk) begin
        start_q <= eval_start;
        start_go <= start_q;
        if (eval_start) count_q <= eval_count;
        to_commit <= {1'b0, count_q} - {1'b0, commit_count};
        if (rst) begin
            start_q <= 1'b0;
            start_go <= 1'b0;
        end
    end

    // evaluations come every 4096 cycles while the timebase runs, so a longer gap means the
    // spectra have stopped and the next evaluation starts a new run
    localparam int STOP_CYCLES = 4224;

    logic [12:0] gap;
    logic stopped;

    always_ff @(posedge clk) begin
        if (rst || eval_start) begin
            gap <= '0;
            stopped <= 1'b0;
        end else if (!stopped) begin
            gap <= gap + 13'd1;
            stopped <= gap == 13'(STOP_CYCLES - 1);
        end
    end

    assign reached = !to_commit[48];
    assign reached_next = reached || to_commit == '1;
    assign apply = commit_pending && lookahead_done && reached;

    always_ff @(posedge clk) begin
        done <= 1'b0;
        overrun <= 1'b0;
        shift_delay <= 1'b0;
        shift_arm <= 1'b0;
        copy_arm <= 1'b0;

        // the pass reads delay_next first many cycles after its start, so the copy waits a cycle
        // to keep the commit decision off the enables of delay_next
        if (copy_arm)
            for (int i = 0; i < 16; i++) delay_next[i] <= delay_arm[i];
        if (shift_delay) begin
            for (int i = 0; i < 15; i++) delay_next[i] <= delay_next[i+1];
            delay_next[15] <= mean_q;
        end
        if (shift_arm) begin
            for (int i = 0; i < 15; i++) delay_arm[i] <= delay_arm[i+1];
            delay_arm[15] <= mean_q;
        end

        if (commit_arm) begin
            commit_pending <= 1'b1;
            lookahead_done <= 1'b0;
            arm_ready <= 1'b0;
        end

        // a new evaluation aborts an arm pass but never an evaluation
        if (start_go) begin
            if (step != IDLE && !arming) overrun <= 1'b1;
            if (apply && arm_ready) begin
                for (int i = 0; i < 16; i++) delay[8*i +: 8] <= delay_arm[i];
                flag_pass <= flag_arm;
                copy_arm <= 1'b1;
            end else begin
                for (int i = 0; i < 16; i++) delay[8*i +: 8] <= delay_next[i];
                flag_pass <= flag_next;
            end

            // nothing was looked ahead, so the active set is still zero
            if ((first_eval && !apply) || (step != IDLE && !arming)) begin
                delay <= '0;
                flag_pass <= 1'b0;
                for (int i = 0; i < 16; i++) delay_next[i] <= '0;
            end
            flag_next <= 1'b0;
            count <= count_q;
            first_eval <= 1'b0;
            if (apply) begin
                commit_pending <= 1'b0;
                active_valid <= 1'b1;
            end
            copying <= apply;
            from_shadow <= apply;
            lookahead <= commit_pending && !apply && reached_next;
            lookahead_done <= commit_pending && !apply && reached_next;
            arm_ready <= 1'b0;
            inverted_pass <= inverted;
            arming <= 1'b0;
            input_index <= '0;
            beam <= '0;
            term <= '0;
            acc <= '0;
            previous <= '0;
            step <= SETUP;
        end else if ((first_eval || stopped) && (step == IDLE || arming)
                     && (commit_arm || (commit_pending && !lookahead_done && !arming))) begin
            arming <= 1'b1;
            lookahead <= 1'b0;
            copying <= 1'b0;
            from_shadow <= 1'b1;
            input_index <= '0;
            beam <= '0;
            term <= '0;
            acc <= '0;
            previous <= '0;
            flag_arm <= 1'b0;
            arm_ready <= 1'b0;
            step <= SETUP;
        end else begin
            case (step)
                IDLE: ;
                SETUP: step <= ISSUE;
                ISSUE: if (mem_grant) step <= WAIT;
                WAIT: begin
                    word <= (active_valid || from_shadow || arming || term == 3'd6) ? mem_rdata : '0;
                    step <= ADD_LO;
                end
                ADD_LO: begin
                    {carry, sum_lo} <= {1'b0, word[31:0]} + {1'b0, previous[31:0]};
                    if (term == 3'd2) tau_now <= word;
                    if (term == 3'd5) phi_now <= word[63:31];
                    step <= ADD_HI;
                end
                ADD_HI: begin
                    sum <= {32'(({word[63:32], 1'b1} + {previous[63:32], carry}) >> 1), sum_lo};
                    previous <= next_start ? 64'd0 : word;
                    if (accumulate) step <= ACC_LO;
                    else step <= WRITE;
                end
                ACC_LO: begin
                    {acc_carry, acc[31:0]} <= {1'b0, acc[31:0]} + {1'b0, sum[31:0]};
                    step <= ACC_HI;
                end
                ACC_HI: begin
                    acc[65:32] <= 34'(({acc[65:32], 1'b1} + {{2{sum[63]}}, sum[63:32], acc_carry}) >> 1);
                    step <= WRITE;
                end
                WRITE: begin
                    if (!write_term || mem_grant) begin
                        if (last_term) begin
                            if (arming) step <= SETUP;
                            else step <= HISTORY_CALC;
                            term <= '0;
                            if (arming) begin
                                if (beam == 2'd3) begin
                                    shift_arm <= 1'b1;
                                    mean_q <= mean_clamped;
                                    flag_arm <= flag_arm || mean < 0 || mean > 10'sd255;
                                    acc <= '0;
                                    if (input_index == 4'd15) begin
                                        step <= IDLE;
                                        arming <= 1'b0;
                                        lookahead_done <= 1'b1;
                                        arm_ready <= 1'b1;
                                    end
                                    input_index <= input_index + 4'd1;
                                end
                                beam <= beam + 2'd1;
                            end
                        end else begin
                            term <= term + 3'd1;
                            step <= SETUP;
                        end
                    end
                end
                HISTORY_CALC: begin
                    history_word <= {4'd0, step_value, theta0};
                    history_clamp <= clamp_high_q || clamp_low_q;
                    step <= HISTORY_WRITE;
                end
                HISTORY_WRITE: if (mem_grant) begin
                    flag_pass <= flag_pass || history_clamp;
                    beam <= beam + 2'd1;
                    step <= SETUP;
                    if (beam == 2'd3) begin
                        shift_delay <= 1'b1;
                        mean_q <= mean_clamped;
                        flag_next <= flag_next || mean < 0 || mean > 10'sd255;
                        acc <= '0;
                        input_index <= input_index + 4'd1;
                        if (input_index == 4'd15) begin
                            step <= IDLE;
                            done <= 1'b1;
                        end
                    end
                end
                default: step <= IDLE;
            endcase
        end

        if (rst) begin
            step <= IDLE;
            commit_pending <= 1'b0;
            lookahead_done <= 1'b0;
            first_eval <= 1'b1;
            active_valid <= 1'b0;
            arming <= 1'b0;
            arm_ready <= 1'b0;
            copy_arm <= 1'b0;
            done <= 1'b0;
            overrun <= 1'b0;
            flag_next <= 1'b0;
            for (int i = 0; i < 16; i++) delay_next[i] <= '0;
            delay <= '0;
        end
    end

    assign done_count = count;
    assign done_flag = flag_pass;
    assign shadow_locked = commit_pending || copying && step != IDLE;

    // port A, the address is registered a step ahead
    logic [9:0] address;

    always_ff @(posedge clk) begin
        case (step)
            SETUP: address <= term_addr;
            ADD_HI: address <= {1'b0, term_slot(term), pair};
            HISTORY_CALC: address <= {count[1], 2'b11, count[0], beam, input_index[0], input_index[3:1]};
            default: ;
        endcase
    end

    always_comb begin
        mem_req = 1'b0;
        mem_we = 1'b0;
        mem_addr = address;
        mem_wdata = sum;
        case (step)
            ISSUE: mem_req = 1'b1;
            WRITE: begin
                mem_req = write_term;
                mem_we = write_term;
            end
            HISTORY_WRITE: begin
                mem_req = 1'b1;
                mem_we = 1'b1;
                mem_wdata = history_word;
            end
            default: ;
        endcase
    end

endmodule
