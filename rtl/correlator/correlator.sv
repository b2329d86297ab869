module correlator #(
    parameter bit DECODED_HITS = 0
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               ch_first,
    input  logic [47:0]        ch_count,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]         ch_flags,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic               cal_valid,
    input  logic               cal_first,
    input  logic [8:0]         cal_bin,
    input  logic [2:0]         cal_ant,
    input  logic signed [33:0] cal_x_re,
    input  logic signed [33:0] cal_x_im,
    input  logic signed [33:0] cal_y_re,
    input  logic signed [33:0] cal_y_im,

    output logic [1:0]         cal_beam,
    output logic               frozen,

    input  logic               reg_wr,
    input  logic               reg_rd,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]        reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]        reg_wdata,
    output logic [31:0]        reg_rdata,
    input  logic [1:0]         reg_hit = 2'b00,

    output logic               err_stream
);

    localparam logic [1:0] IDLE = 2'd0, ARMED = 2'd1, RUN = 2'd2, FROZEN = 2'd3;

    // stage numbers counted from the registered calibration input
    localparam int CUT_STAGE   = 5;
    localparam int LATE_STAGE  = CUT_STAGE + 8;
    localparam int OP_STAGE    = LATE_STAGE + 1;
    localparam int POST_STAGE  = OP_STAGE + 2;
    localparam int SUM_STAGE   = POST_STAGE + 1;
    localparam int WRITE_STAGE = SUM_STAGE + 1;

    logic [1:0] state;

    // register decode
    logic acc_hit, control_hit, write, start;

    // with DECODED_HITS the register slice gives the window compares as flops:
    // bit 0 the accumulators 0x04_0000, bit 1 the control page 0x06_0000
    assign acc_hit     = DECODED_HITS ? reg_hit[0] : reg_addr[23:17] == 7'h02;
    assign control_hit = DECODED_HITS ? reg_hit[1] : reg_addr[23:7] == 17'h00c00;
    assign write       = reg_wr && control_hit && !rst;
    assign start       = write && reg_addr[6:2] == 5'd0 && reg_wdata[0];

    // configuration registers
    logic [19:0] integration;
    logic [1:0]  beam_config;
    logic [3:0]  reference_config;
    logic [47:0] start_config;
    logic [15:0][4:0] shift_config;

    always_ff @(posedge clk) begin
        if (write)
            case (reg_addr[6:2])
                5'd4: integration         <= reg_wdata[19:0];
                5'd5: beam_config         <= reg_wdata[1:0];
                5'd6: reference_config    <= reg_wdata[3:0];
                5'd7: start_config[31:0]  <= reg_wdata;
                5'd8: start_config[47:32] <= reg_wdata[15:0];
                default: ;
            endcase
        if (write && reg_addr[6])
            shift_config[reg_addr[5:2]] <= reg_wdata[4:0];
        if (rst) begin
            integration      <= 20'd29297;
            beam_config      <= 2'd0;
            reference_config <= 4'd0;
            start_config     <= 48'd0;
            shift_config     <= '0;
        end
    end

    // working copies, loaded by START
    logic [19:0] integration_work;
    logic [1:0]  beam_work;
    logic [3:0]  reference_work;
    logic [47:0] start_work;
    logic [15:0][4:0] shift_work;

    always_ff @(posedge clk) begin
        if (start) begin
            integration_work <= integration;
            beam_work        <= beam_config;
            reference_work   <= reference_config;
            start_work       <= start_config;
            shift_work       <= shift_config;
        end
        if (rst) begin
            integration_work <= 20'd0;
            beam_work        <= 2'd0;
            reference_work   <= 4'd0;
            start_work       <= 48'd0;
            shift_work       <= '0;
        end
    end

    assign cal_beam = beam_work;

    // spectrum decision, one cycle after ch_first
    logic        first_seen, start_seen, above;
    logic        take, take_first, take_last;
    logic [19:0] remaining;

    always_ff @(posedge clk) begin
        first_seen <= ch_first && !rst;
        start_seen <= start;
        above      <= ch_count >= start_work;
    end

    always_comb begin
        take       = 1'b0;
        take_first = 1'b0;
        take_last  = 1'b0;
        if (first_seen && !start_seen)
            case (state)
                ARMED: begin
                    take       = above;
                    take_first = 1'b1;
                    take_last  = integration_work == 20'd1;
                end
                RUN: begin
                    take      = remaining != 20'd0;
                    take_last = remaining == 20'd1;
                end
                default: ;
            endcase
    end

    // what the next cal_first and the products after it do: take, first, last, invalid
    logic [3:0] pending, current, input_mode;

    always_ff @(posedge clk) begin
        if (first_seen)
            pending <= {take, take_first, take_last, !ch_flags[0]};
        if (cal_valid && cal_first)
            current <= pending;
        if (rst || start) begin
            pending <= 4'd0;
            current <= 4'd0;
        end
    end

    assign input_mode = cal_first ? pending : current;

    // stream sideband, one entry per stage
    logic       side_valid [1:WRITE_STAGE];
    logic       side_take [1:WRITE_STAGE];
    logic       side_first [1:WRITE_STAGE];
    logic       side_last [1:WRITE_STAGE];
    logic       side_invalid [1:WRITE_STAGE];
    logic [2:0] side_ant [1:WRITE_STAGE];
    logic [8:0] side_bin [1:WRITE_STAGE];

    always_ff @(posedge clk) begin
        side_valid[1]   <= cal_valid && !rst;
        side_take[1]    <= cal_valid && input_mode[3] && !start && !rst;
        side_first[1]   <= input_mode[2];
        side_last[1]    <= input_mode[1];
        side_invalid[1] <= input_mode[0];
        side_ant[1]     <= cal_ant;
        side_bin[1]     <= cal_bin;
        for (int s = 2; s <= WRITE_STAGE; s++) begin
            side_valid[s]   <= side_valid[s - 1] && !rst;
            side_take[s]    <= side_take[s - 1] && !start && !rst;
            side_first[s]   <= side_first[s - 1];
            side_last[s]    <= side_last[s - 1];
            side_invalid[s] <= side_invalid[s - 1];
            side_ant[s]     <= side_ant[s - 1];
            side_bin[s]     <= side_bin[s - 1];
        end
    end

    // input registers and per-input shift
    logic signed [33:0] part_in [4];
    logic [3:0][4:0]    shift;

    always_ff @(posedge clk) begin
        part_in[0] <= cal_x_re;
        part_in[1] <= cal_x_im;
        part_in[2] <= cal_y_re;
        part_in[3] <= cal_y_im;
        shift[0]   <= shift_work[{cal_ant, 1'b0}];
        shift[1]   <= shift_work[{cal_ant, 1'b0}];
        shift[2]   <= shift_work[{cal_ant, 1'b1}];
        shift[3]   <= shift_work[{cal_ant, 1'b1}];
    end

    // cut to 8 + 8 bits
    logic [3:0][7:0] cuts;

    for (genvar n = 0; n < 4; n++) begin : part
        correlator_cut cutter (
            .clk     (clk),
            .product (part_in[n]),
            .shift   (shift[n]),
            .cut     (cuts[n])
        );
    end

    // reference of the bin, captured from the undelayed stream
    logic signed [7:0] hold_re, hold_im;

    always_ff @(posedge clk)
        if (side_valid[CUT_STAGE] && side_ant[CUT_STAGE] == reference_work[3:1]) begin
            hold_re <= reference_work[0] ? cuts[2] : cuts[0];
            hold_im <= reference_work[0] ? cuts[3] : cuts[1];
        end

    // one bin of delay
    logic [31:0] late [CUT_STAGE + 1:LATE_STAGE];

    always_ff @(posedge clk) begin
        late[CUT_STAGE + 1] <= {cuts[0], cuts[1], cuts[2], cuts[3]};
        for (int s = CUT_STAGE + 2; s <= LATE_STAGE; s++) late[s] <= late[s - 1];
    end

    // multiplier operands
    logic signed [7:0] x_re, x_im, y_re, y_im, ref_re, ref_im;

    always_ff @(posedge clk) begin
        {x_re, x_im, y_re, y_im} <= late[LATE_STAGE];
        if (side_ant[LATE_STAGE] == 3'd0) begin
            ref_re <= hold_re;
            ref_im <= hold_im;
        end
    end

    // c * conj(r) on eight multipliers
    logic [7:0][7:0]  mult_a, mult_b;
    logic [7:0][35:0] m;

    assign mult_a = {y_re, y_im, y_im, y_re, x_re, x_im, x_im, x_re};
    assign mult_b = {ref_im, ref_re, ref_im, ref_re, ref_im, ref_re, ref_im, ref_re};

    for (genvar j = 0; j < 8; j++) begin : mult
        mult18x18 #(.LATENCY(2)) block (
            .clk (clk),
            .a   (18'(signed'(mult_a[j]))),
            .b   (18'(signed'(mult_b[j]))),
            .y   (m[j])
        );
    end

    logic signed [16:0] sum [4];

    always_ff @(posedge clk) begin
        sum[0] <= 17'(m[0]) + 17'(m[1]);
        sum[1] <= 17'(m[2]) - 17'(m[3]);
        sum[2] <= 17'(m[4]) + 17'(m[5]);
        sum[3] <= 17'(m[6]) - 17'(m[7]);
    end

    // accumulators, group g = X re, X im, Y re, Y im, half h = antennas 4h to 4h + 3
    logic [10:0] read_addr, write_addr;
    logic        write_enable;
    logic [35:0] acc_new [4];
    logic [35:0] post [4][2];

    assign read_addr    = state == FROZEN ? {reg_addr[15:14], reg_addr[12:4]}
                                          : {side_ant[OP_STAGE][1:0], side_bin[OP_STAGE]};
    assign write_addr   = {side_ant[WRITE_STAGE][1:0], side_bin[WRITE_STAGE]};
    assign write_enable = side_valid[WRITE_STAGE] && side_take[WRITE_STAGE];

    for (genvar g = 0; g < 4; g++) begin : group
        for (genvar h = 0; h < 2; h++) begin : half
            // the write of a cycle is four products behind the read, so it falls in the
            // other half or an earlier bin and never meets a read of its own address
            (* no_rw_check *) logic [35:0] mem [2048];
            logic [35:0]                   q;

            always_ff @(posedge clk)
                if (write_enable && side_ant[WRITE_STAGE][2] == 1'(h))
                    mem[write_addr] <= acc_new[g];

            always_ff @(posedge clk) begin
                q          <= mem[read_addr];
                post[g][h] <= q;
            end
        end
    end

    // read, add and write back
    logic signed [35:0] acc_old [4];

    always_ff @(posedge clk)
        for (int g = 0; g < 4; g++) begin
            acc_old[g] <= side_first[POST_STAGE] ? 36'd0 : post[g][side_ant[POST_STAGE][2]];
            acc_new[g] <= acc_old[g] + 36'(sum[g]);
        end

    // integration state
    logic        spectrum_done;
    logic [19:0] spectra, invalid;
    logic [47:0] first_count, last_count, final_count;
    logic [1:0]  flags;

    assign spectrum_done = write_enable && side_bin[WRITE_STAGE] == 9'd511
                        && side_ant[WRITE_STAGE] == 3'd7;

    always_ff @(posedge clk) begin
        if (start) begin
            state   <= integration == 20'd0 ? IDLE : ARMED;
            spectra <= 20'd0;
            invalid <= 20'd0;
        end else begin
            if (take && state == ARMED) begin
                state       <= RUN;
                first_count <= ch_count;
                remaining   <= integration_work - 20'd1;
            end else if (take) begin
                remaining <= remaining - 20'd1;
            end
            if (take && take_last)
                final_count <= ch_count;
            if (spectrum_done) begin
                spectra <= spectra + 20'd1;
                if (side_invalid[WRITE_STAGE]) invalid <= invalid + 20'd1;
            end
            if (spectrum_done && side_last[WRITE_STAGE]) begin
                state      <= FROZEN;
                last_count <= final_count;
            end
        end

        // a flag raised on the cycle of its clear stays set
        flags <= (write && reg_addr[6:2] == 5'd2 ? flags & ~reg_wdata[1:0] : flags)
               | {start && (state == ARMED || state == RUN),
                  reg_rd && acc_hit && state != FROZEN && !rst};

        if (rst) begin
            state       <= IDLE;
            spectra     <= 20'd0;
            invalid     <= 20'd0;
            remaining   <= 20'd0;
            first_count <= 48'd0;
            last_count  <= 48'd0;
            final_count <= 48'd0;
            flags       <= 2'd0;
        end
    end

    // Frozen crosses to clk_eth, so it comes from a flop set with the state and not from a
    // decode of the state bits, which could glitch from ARMED to RUN. The AND with rst cannot
    // glitch either, because the flop falls only on the edge after rst rises and a reset
    // lasts at least two cycles.
    logic frozen_state;

    always_ff @(posedge clk)
        if (rst || start)
            frozen_state <= 1'b0;
        else if (spectrum_done && side_last[WRITE_STAGE])
            frozen_state <= 1'b1;

    assign frozen = frozen_state && !rst;

    // register reads, two cycles
    logic [31:0] control_word, control_q;
    logic        acc_read, acc_read_q;
    logic [2:0]  acc_select, acc_select_q;
    logic        acc_high, acc_high_q;

    always_ff @(posedge clk) begin
        control_word <= 32'd0;
        if (reg_rd && control_hit && !rst)
            case (reg_addr[6:2])
                5'd1:  control_word <= {24'd0, beam_work, reference_work, state};
                5'd2:  control_word <= {30'd0, flags};
                5'd3:  control_word <= {12'd0, spectra};
                5'd4:  control_word <= {12'd0, integration};
                5'd5:  control_word <= {30'd0, beam_config};
                5'd6:  control_word <= {28'd0, reference_config};
                5'd7:  control_word <= start_config[31:0];
                5'd8:  control_word <= {16'd0, start_config[47:32]};
                5'd9:  control_word <= first_count[31:0];
                5'd10: control_word <= {16'd0, first_count[47:32]};
                5'd11: control_word <= last_count[31:0];
                5'd12: control_word <= {16'd0, last_count[47:32]};
                5'd13: control_word <= {12'd0, invalid};
                default:
                    if (reg_addr[6]) control_word <= {27'd0, shift_config[reg_addr[5:2]]};
            endcase
        control_q <= control_word;

        acc_read     <= reg_rd && acc_hit && state == FROZEN && !rst;
        acc_select   <= {reg_addr[13], reg_addr[3], reg_addr[16]};
        acc_high     <= reg_addr[2];
        acc_read_q   <= acc_read && !rst;
        acc_select_q <= acc_select;
        acc_high_q   <= acc_high;
    end

    // the accumulator word leaves through the select without a register of its own,
    // because a third register would miss the two-cycle read, and the slice in front
    // of the unit registers it
    logic [35:0] acc_word;

    assign acc_word  = post[acc_select_q[2:1]][acc_select_q[0]];
    assign reg_rdata = control_q
                     | (!acc_read_q ? 32'd0
                        : acc_high_q ? {{28{acc_word[35]}}, acc_word[35:32]} : acc_word[31:0]);

    // the products of a spectrum follow its ch_first by the latency of the beam lanes
    logic [5:0] first_line;

    always_ff @(posedge clk) begin
        first_line <= rst ? 6'd0 : {first_line[4:0], ch_first};
        if (rst)
            err_stream <= 1'b0;
        else if (first_line[5] != (cal_valid && cal_first))
            err_stream <= 1'b1;
    end

endmodule
