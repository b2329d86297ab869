module fft_r22 #(
    parameter TWIDDLE_FILE = "rtl/tables/fft_twiddles.hex"
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic signed [17:0] in_re,
    input  logic signed [17:0] in_im,

    output logic               fft_valid,
    output logic               fft_first,
    output logic signed [17:0] fft_re,
    output logic signed [17:0] fft_im,
    output logic [9:0]         fft_pos,
    output logic [1:0]         fft_ant
);

    localparam int STAGES = 10;
    localparam int ROTATE_LATENCY = 5;

    // cycles from the word that enters stage 0 to the same position leaving stage s-1
    function automatic int stage_offset(int stage);
        int offset = 0;
        for (int s = 0; s < stage; s++) begin
            offset += 4 * (512 >> s) + 1;
            if (s % 2 == 1 && s < 9) offset += ROTATE_LATENCY;
        end
        return offset;
    endfunction

    function automatic int rotate_offset(int stage);
        return stage_offset(stage) + 4 * (512 >> stage) + 1;
    endfunction

    // stages 5 and 7 take the ROM port two cycles away from stages 1 and 3
    function automatic int fetch_phase(int stage);
        if (stage < 5) return 0;
        return ((rotate_offset(stage - 4) - rotate_offset(stage) + 2) % 4 + 4) % 4;
    endfunction

    // cycles from in_first to fft_first
    /* verilator lint_off UNUSEDPARAM */
    localparam int FFT_LATENCY = stage_offset(STAGES) + 3;
    /* verilator lint_on UNUSEDPARAM */

    // input registers
    logic               in_valid_q, in_first_q, start;
    logic signed [17:0] in_re_q, in_im_q, x_re, x_im;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
            in_first_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            in_first_q <= in_first;
        end
        in_re_q <= in_re;
        in_im_q <= in_im;
        x_re    <= in_re_q;
        x_im    <= in_im_q;
    end

    assign start = in_valid_q & in_first_q;

    // spectrum grid
    logic [11:0] count;
    logic        realign;

    always_ff @(posedge clk) begin
        if (rst || start) count <= '0;
        else count <= count + 1'b1;
    end

    assign realign = start && count != 12'd4095;

    // stages, chain[s] holds the words entering stage s
    wire [STAGES:0][35:0] chain;
    wire [3:0]            fetch;
    wire [3:0][9:0]       fetch_addr;
    logic signed [17:0] rom_wr_a, rom_wi_a, rom_wr_b, rom_wi_b;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int COUNT_BITS = s % 2 == 1 ? 13 - s : 12 - s;
        localparam int OFFSET = stage_offset(s);
        localparam int NEXT = s + 1;

        logic [COUNT_BITS-1:0] stage_count;
        logic signed [17:0] stage_re, stage_im, y_re, y_im;

        assign {stage_re, stage_im} = chain[s];

        always_ff @(posedge clk) begin
            if (rst || start) stage_count <= COUNT_BITS'(-OFFSET);
            else stage_count <= stage_count + 1'b1;
        end

        fft_stage #(
            .STAGE(s)
        ) butterfly (
            .clk   (clk),
            .rst   (rst),
            .count (stage_count),
            .x_re  (stage_re),
            .x_im  (stage_im),
            .y_re  (y_re),
            .y_im  (y_im)
        );

        if (s % 2 == 1 && s < 9) begin : g_twiddle
            localparam int ROTATE_BITS = 13 - s;
            localparam int ROTATE_OFFSET = rotate_offset(s);
            localparam int TWIDDLE = s / 2;
            localparam bit PORT_A = s % 4 == 1;

            logic [ROTATE_BITS-1:0] rotate_count;

            always_ff @(posedge clk) begin
                if (rst || start) rotate_count <= ROTATE_BITS'(-ROTATE_OFFSET);
                else rotate_count <= rotate_count + 1'b1;
            end

            logic signed [17:0] rotated_re, rotated_im;

            fft_rotate #(
                .STAGE      (s),
                .FETCH_PHASE(fetch_phase(s))
            ) twiddle (
                .clk        (clk),
                .count      (rotate_count),
                .x_re       (y_re),
                .x_im       (y_im),
                .fetch      (fetch[TWIDDLE]),
                .fetch_addr (fetch_addr[TWIDDLE]),
                .rom_wr     (PORT_A ? rom_wr_a : rom_wr_b),
                .rom_wi     (PORT_A ? rom_wi_a : rom_wi_b),
                .y_re       (rotated_re),
                .y_im       (rotated_im)
            );

            assign chain[NEXT] = {rotated_re, rotated_im};
        end else begin : g_direct
            assign chain[NEXT] = {y_re, y_im};
        end
    end

    assign chain[0] = {x_re, x_im};

    // twiddle ROM, port a for stages 1 and 5, port b for stages 3 and 7
    fft_twiddle_rom #(
        .TWIDDLE_FILE(TWIDDLE_FILE)
    ) twiddles (
        .clk    (clk),
        .addr_a ({10{fetch[0]}} & fetch_addr[0] | {10{fetch[2]}} & fetch_addr[2]),
        .addr_b ({10{fetch[1]}} & fetch_addr[1] | {10{fetch[3]}} & fetch_addr[3]),
        .wr_a   (rom_wr_a),
        .wi_a   (rom_wi_a),
        .wr_b   (rom_wr_b),
        .wi_b   (rom_wi_b)
    );

    // output position and validity
    // A spectrum is good when it began with in_first and every word was
    // valid. A realignment moves every position counter while older words are
    // still in the stages, so it also clears the spectra in flight.
    logic [11:0] out_count;
    logic        good, last_good, out_good, out_now;

    always_ff @(posedge clk) begin
        if (rst || start) out_count <= 12'(-stage_offset(STAGES));
        else out_count <= out_count + 1'b1;
    end

    assign out_now = out_count == 12'd0 ? last_good : out_good;

    always_ff @(posedge clk) begin
        if (rst) begin
            good      <= 1'b0;
            last_good <= 1'b0;
            out_good  <= 1'b0;
            fft_valid <= 1'b0;
            fft_first <= 1'b0;
        end else begin
            if (start) good <= 1'b1;
            else if (count == 12'd4095) good <= 1'b0;
            else good <= good & in_valid_q;

            if (realign) last_good <= 1'b0;
            else if (count == 12'd4095) last_good <= good;

            out_good  <= out_now & !realign;
            fft_valid <= out_now;
            fft_first <= out_now && out_count == 12'd0;
        end
    end

    always_ff @(posedge clk) begin
        {fft_re, fft_im} <= chain[STAGES];
        fft_pos <= out_count[11:2];
        fft_ant <= out_count[1:0];
    end

endmodule
