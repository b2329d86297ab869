module phasor_sched (
    input  logic        clk,
    input  logic        rst,
    input  logic        rd_start,
    input  logic [15:0] rd_count,
    input  logic        eval_done,
    input  logic [15:0] eval_done_count,
    input  logic        eval_done_flag,
    input  logic [63:0] enable,

    // port B of the polynomial memory, history reads only
    output logic [9:0]  hist_addr,
    input  logic [59:0] hist_data,

    // lanes
    output logic [47:0] bus_seed,
    output logic [49:0] bus_step,
    output logic [7:0]  lane_reseed,
    output logic [7:0]  lane_push_seed,
    output logic [7:0]  lane_push_step,
    output logic        lane_seed_load,
    output logic [7:0]  lane_gate,

    output logic        out_valid,
    output logic        out_first,
    output logic        out_delay_limit,
    output logic        sequence_error
);

    localparam int SEED_LATENCY = 16;

    // history of evaluated spectra: last count and how many consecutive counts end there,
    // counts are compared modulo 2^16
    logic [15:0] last_count, follow_count;
    logic [2:0] run;
    logic [3:0] slot_flag;

    // The count of an evaluation is set when it starts, thousands of cycles
    // before its done, so the compare is registered ahead of the done.
    logic count_follows;

    always_ff @(posedge clk)
        count_follows <= eval_done_count == follow_count;

    always_ff @(posedge clk) begin
        if (eval_done) begin
            last_count <= eval_done_count;
            follow_count <= eval_done_count + 16'd1;
            run <= (run != 3'd0 && count_follows) ? (run == 3'd4 ? 3'd4 : run + 3'd1) : 3'd1;
            slot_flag[eval_done_count[1:0]] <= eval_done_flag;
        end
        if (rst) begin
            run <= '0;
            slot_flag <= '0;
        end
    end

    // spectrum timer, bin k = t / 8, antenna t % 8, reseed phase j = k mod 9
    logic running, past_first_group;
    logic [11:0] t;
    logic [3:0] j;
    logic [15:0] next_count;
    logic next_valid;
    logic [7:0] prep;
    logic [1:0] cur_slot;
    logic cur_flag, cur_zero;
    logic [15:0] ahead;
    logic next_ready;

    assign ahead = last_count - next_count;

    always_ff @(posedge clk) begin
        next_ready <= run != 3'd0 && ahead < 16'(run);
    end

    logic start_ok;
    logic new_run;

    // an evaluation that does not follow on from the last one, after a re-arm of the timebase
    assign new_run = eval_done && run != 3'd0 && !count_follows;

    assign start_ok = next_valid && next_count == rd_count && prep[7] && next_ready;

    // decision for the slot of this cycle
    logic reseed_now, prep_now;
    logic [2:0] lane_now, ant_now;
    logic [8:0] bin_now;
    logic [1:0] slot_now;
    logic [1:0] kind_now;

    assign reseed_now = running && j != 4'd0;
    assign prep_now = !reseed_now && next_valid && next_ready && !prep[7] && (!running || past_first_group);

    always_comb begin
        kind_now = 2'd0;
        lane_now = prep[5:3];
        ant_now = prep[2:0];
        bin_now = prep[6] ? 9'd0 : 9'd1;
        slot_now = next_count[1:0];
        if (reseed_now) begin
            kind_now = 2'd1;
            lane_now = 3'(j - 4'd1);
            ant_now = t[2:0];
            bin_now = t[11:3];
            slot_now = cur_slot;
        end else if (prep_now) begin
            kind_now = prep[6] ? 2'd3 : 2'd2;
        end
    end

    // The decision is registered before it addresses the history. Every kind of the slot
    // pipeline is cleared by a reset, so no push issued before a short reset reaches the lanes.
    logic [1:0] kind_0, slot_0;
    logic [2:0] lane_0, ant_0;
    logic [8:0] bin_0;

    always_ff @(posedge clk) begin
        kind_0 <= kind_now;
        lane_0 <= lane_now;
        ant_0 <= ant_now;
        bin_0 <= bin_now;
        slot_0 <= slot_now;
        if (rst) kind_0 <= 2'd0;
    end

    assign hist_addr = {slot_0[1], 2'b11, slot_0[0], lane_0, ant_0};

    always_ff @(posedge clk) begin
        sequence_error <= 1'b0;
        if (prep_now) prep <= prep + 8'd1;

        if (rd_start) begin
            running <= 1'b1;
            t <= '0;
            j <= '0;
            past_first_group <= 1'b0;
            cur_slot <= rd_count[1:0];
            cur_flag <= slot_flag[rd_count[1:0]];
            cur_zero <= !start_ok || (running && t != 12'd4095);
            sequence_error <= !start_ok || (running && t != 12'd4095);
            next_count <= rd_count + 16'd1;
            next_valid <= 1'b1;
            prep <= '0;
        end else if (running) begin
            t <= t + 12'd1;
            if (t[2:0] == 3'd7) begin
                j <= j == 4'd8 ? 4'd0 : j + 4'd1;
                if (j == 4'd8) past_first_group <= 1'b1;
            end
            if (t == 12'd4095) running <= 1'b0;
        end

        // the first evaluation after reset or of a new run names the next spectrum to prepare
        if (eval_done && ((!next_valid && !rd_start) || new_run)) begin
            next_count <= eval_done_count;
            next_valid <= 1'b1;
            prep <= '0;
        end

        if (rst) begin
            running <= 1'b0;
            cur_flag <= 1'b0;
            cur_zero <= 1'b1;
            next_valid <= 1'b0;
            prep <= '0;
            sequence_error <= 1'b0;
        end
    end

    // phase of the slot, theta0 + k * delta, on a tree of two-input sums
    logic [1:0] kind_1, kind_2;
    logic [2:0] lane_1, lane_2;
    logic [8:0] bin_1, bin_2;
    logic [59:0] hist_q;

    always_ff @(posedge clk) begin
        kind_1 <= kind_0;
        lane_1 <= lane_0;
        bin_1 <= bin_0;
        kind_2 <= kind_1;
        lane_2 <= lane_1;
        bin_2 <= bin_1;
        hist_q <= hist_data;
        if (rst) begin
            kind_1 <= 2'd0;
            kind_2 <= 2'd0;
        end
    end

    logic [31:0] theta0_2, delta_2;

    assign theta0_2 = kind_2 == 2'd2 ? 32'd0 : hist_q[31:0];
    assign delta_2 = {{4{hist_q[59]}}, hist_q[59:32]};

    function automatic logic [31:0] row(input logic [8:0] k, input logic [31:0] d, input int r);
        return k[r] ? d << r : 32'd0;
    endfunction

    logic [31:0] pair [5];
    logic [31:0] half_a, half_b, half_c, sum_ab, sum_c, theta;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) pair[g] <= row(bin_2, delta_2, 2 * g) + row(bin_2, delta_2, 2 * g + 1);
        pair[4] <= row(bin_2, delta_2, 8) + theta0_2;
        half_a <= pair[0] + pair[1];
        half_b <= pair[2] + pair[3];
        half_c <= pair[4];
        sum_ab <= half_a + half_b;
        sum_c <= half_c;

        // registered again, or synthesis moves the table lookup of the seed unit behind this adder
        theta <= sum_ab + sum_c;
    end

    logic [47:0] seed;
    logic [49:0] step;
    logic [1:0] kind_d [3:6+SEED_LATENCY];
    logic [2:0] lane_d [3:6+SEED_LATENCY];

    always_ff @(posedge clk) begin
        kind_d[3] <= kind_2;
        lane_d[3] <= lane_2;
        for (int i = 4; i <= 6 + SEED_LATENCY; i++) begin
            kind_d[i] <= kind_d[i-1];
            lane_d[i] <= lane_d[i-1];
        end
        if (rst)
            for (int i = 3; i <= 6 + SEED_LATENCY; i++) kind_d[i] <= 2'd0;
    end

    phasor_seed seed_unit (
        .clk      (clk),
        .theta    (theta),
        .step_mode(kind_d[6] == 2'd2),
        .seed     (seed),
        .step     (step)
    );

    // one bus to the lanes, the lane controls a cycle ahead because every lane registers its own
    localparam int TAG = 7 + SEED_LATENCY;

    always_ff @(posedge clk) begin
        bus_seed <= seed;
        bus_step <= step;
        for (int q = 0; q < 8; q++) begin
            lane_reseed[q]    <= kind_d[TAG-1] == 2'd1 && lane_d[TAG-1] == 3'(q);
            lane_push_step[q] <= kind_d[TAG-1] == 2'd2 && lane_d[TAG-1] == 3'(q);
            lane_push_seed[q] <= kind_d[TAG-1] == 2'd3 && lane_d[TAG-1] == 3'(q);
        end
        if (rst) begin
            lane_reseed <= '0;
            lane_push_step <= '0;
            lane_push_seed <= '0;
        end
    end

    // bin 0 loads, gates and output strobes follow the slot by fixed delays
    localparam int LOAD_DELAY = TAG + 2;
    localparam int OUT_DELAY = TAG + 4;

    logic [LOAD_DELAY-1:0] load_d;
    logic [7:0] gate_d [LOAD_DELAY+1];
    logic [OUT_DELAY-1:0] valid_d, first_d, flag_d;

    always_ff @(posedge clk) begin
        load_d <= {load_d[LOAD_DELAY-2:0], running && t < 12'd8};
        for (int q = 0; q < 8; q++) gate_d[0][q] <= !running || cur_zero || !enable[8 * q + int'(t[2:0])];
        for (int i = 1; i <= LOAD_DELAY; i++) gate_d[i] <= gate_d[i-1];
        valid_d <= {valid_d[OUT_DELAY-2:0], running};
        first_d <= {first_d[OUT_DELAY-2:0], running && t == 12'd0};
        flag_d <= {flag_d[OUT_DELAY-2:0], cur_flag};
        if (rst) begin
            load_d <= '0;
            for (int i = 0; i <= LOAD_DELAY; i++) gate_d[i] <= '1;
            valid_d <= '0;
            first_d <= '0;
            flag_d <= '0;
        end
    end

    assign lane_seed_load = load_d[LOAD_DELAY-2];
    assign lane_gate = gate_d[LOAD_DELAY-1];
    assign out_valid = valid_d[OUT_DELAY-1];
    assign out_first = first_d[OUT_DELAY-1];
    assign out_delay_limit = flag_d[OUT_DELAY-1];

`ifndef SYNTHESIS
    // every seed request reaches its lane: no evaluation has begun to overwrite the history of a
    // reseed, and each lane has its eight bin-0 seeds and steps when a spectrum starts
    logic [3:0] pushed_seed [8], pushed_step [8];
    logic [LOAD_DELAY-1:0] zero_d;
    logic load_q;
    logic [15:0] cur_count;
    logic prep_restarted;

    always_ff @(posedge clk) begin
        if (rd_start) cur_count <= rd_count;
        zero_d <= {zero_d[LOAD_DELAY-2:0], cur_zero};
        load_q <= lane_seed_load;

        // a new run restarts a preparation already under way, whose pushes still reach the
        // lanes ahead of the new ones, so the next load is not counted
        if (new_run && prep != '0) prep_restarted <= 1'b1;
        else if (lane_seed_load && !load_q) prep_restarted <= 1'b0;

        if (reseed_now && !cur_zero)
            assert (run != 3'd0 && 16'(eval_done_count - cur_count) < 16'd4)
                else $error("phasor: seed request dropped, history of spectrum %0d overwritten", cur_count);
        for (int q = 0; q < 8; q++) begin
            if (lane_push_seed[q]) pushed_seed[q] <= pushed_seed[q] + 4'd1;
            if (lane_push_step[q]) pushed_step[q] <= pushed_step[q] + 4'd1;
        end
        if (lane_seed_load && !load_q) begin
            for (int q = 0; q < 8; q++) begin
                if (!zero_d[LOAD_DELAY-2] && !prep_restarted)
                    assert (pushed_seed[q] == 4'd8 && pushed_step[q] == 4'd8)
                    else $error("phasor: seed request dropped, lane %0d has %0d seeds and %0d steps",
                                q, pushed_seed[q], pushed_step[q]);
                pushed_seed[q] <= '0;
                pushed_step[q] <= '0;
            end
        end
        if (rst) begin
            prep_restarted <= 1'b0;
            for (int q = 0; q < 8; q++) begin
                pushed_seed[q] <= '0;
                pushed_step[q] <= '0;
            end
        end
    end
`endif

endmodule
