module io_capture_reader #(
    parameter int WRITE_PHASE = 2,
    parameter int READ_PHASE = 0,
    parameter int READ_MARGIN = 2,
    parameter int BASE_NOMINAL = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        locked,
    input  logic [1:0]  phase,

    output logic        hold,
    input  logic        held,
    output logic        rd_clear,
    output logic        rd_en,
    input  logic [96:0] rd_data,
    input  logic [3:0]  rd_ptr,
    input  logic [3:0]  rd_wr_ptr,

    output logic [95:0] samples,
    output logic        running,
    output logic [1:0]  write_phase,
    output logic [1:0]  base,
    output logic        word_error,
    output logic        frame_error,
    output logic        step,
    output logic        realign
);

    // signed offset of a write from the nominal phase, -2..1
    function automatic int offset_of(input logic [1:0] seen);
        return ((int'(seen) - WRITE_PHASE + 6) % 4) - 2;
    endfunction

    // cycles from the first visible write to its read
    function automatic int wait_of(input logic [1:0] seen);
        int distance;
        distance = ((READ_PHASE - int'(seen) + 7) % 4) + 1;
        return (distance < READ_MARGIN) ? distance + 4 : distance;
    endfunction

    function automatic logic [1:0] base_of(input logic [1:0] seen);
        return 2'(BASE_NOMINAL + (wait_of(seen) + offset_of(seen) + WRITE_PHASE - READ_PHASE) / 4);
    endfunction

    function automatic logic [2:0] wait_count(input logic [1:0] seen);
        return 3'(wait_of(seen) - 1);
    endfunction

    logic enable_sync, held_sync;

    io_sync enable_sync_i (.clk(clk), .rst(rst), .d(enable), .q(enable_sync));
    io_sync held_sync_i (.clk(clk), .rst(rst), .d(held), .q(held_sync));

    typedef enum logic [2:0] {S_HOLD, S_RELEASE, S_ACQUIRE, S_WAIT, S_RUN} state_t;

    state_t     state;
    logic [3:0] level, last_wr;
    logic       new_word;
    logic [2:0] countdown, spacing;
    logic       late_class, anchor_late, anchor_early;
    logic       pop_q;

    assign level    = rd_wr_ptr - rd_ptr;
    assign new_word = rd_wr_ptr != last_wr;

    // phase classes on either side of the one step that cannot be absorbed
    assign late_class = offset_of(phase) == 1;

    always_ff @(posedge clk) begin
        if (rst || !enable_sync || !locked) begin
            state       <= S_HOLD;
            hold        <= 1'b1;
            rd_clear    <= 1'b1;
            rd_en       <= 1'b0;
            last_wr     <= '0;
            countdown   <= '0;
            spacing     <= '0;
            running     <= 1'b0;
            write_phase <= '0;
            base        <= 2'(BASE_NOMINAL);
            word_error  <= 1'b0;
            frame_error <= 1'b0;
            step        <= 1'b0;
            anchor_late <= 1'b0;
            anchor_early <= 1'b0;
            pop_q       <= 1'b0;
        end else begin
            rd_en   <= 1'b0;
            last_wr <= rd_wr_ptr;
            pop_q   <= rd_en;

            case (state)
                S_HOLD: begin
                    if (held_sync && rd_wr_ptr == 4'd0) begin
                        hold     <= 1'b0;
                        rd_clear <= 1'b0;
                        state    <= S_RELEASE;
                    end
                end

                S_RELEASE: begin
                    if (!held_sync) state <= S_ACQUIRE;
                end

                // drop what is already there, anchor on a write into an empty fifo
                S_ACQUIRE: begin
                    if (new_word && rd_ptr == last_wr && level == 4'd1) begin
                        write_phase  <= phase;
                        base         <= base_of(phase);
                        countdown    <= wait_count(phase);
                        anchor_late  <= late_class;
                        anchor_early <= offset_of(phase) == -2;
                        spacing      <= '0;
                        state        <= S_WAIT;
                    end else if (level != 4'd0 && !rd_en) begin
                        rd_en <= 1'b1;
                    end
                end

                S_WAIT, S_RUN: begin
                    countdown <= countdown - 3'd1;
                    spacing   <= (spacing == 3'd7) ? spacing : spacing + 3'd1;

                    if (new_word) begin
                        spacing <= '0;
                        if (rd_wr_ptr != last_wr + 4'd1 || spacing < 3'd2 || spacing > 3'd4)
                            word_error <= 1'b1;
                        if ((anchor_late && offset_of(phase) == -2) || (anchor_early && late_class))
                            step <= 1'b1;
                    end else if (spacing == 3'd5) begin
                        word_error <= 1'b1;
                    end

                    if ((state == S_WAIT && countdown == 3'd0) ||
                        (state == S_RUN && phase == 2'(READ_PHASE))) begin
                        if (level == 4'd0 || level > 4'd3) word_error <= 1'b1;
                        else                               rd_en <= 1'b1;
                        state <= S_RUN;
                    end

                    if (pop_q && !rd_data[96]) frame_error <= 1'b1;
                    running <= state == S_RUN && !word_error && !frame_error;
                end

                default: state <= S_HOLD;
            endcase
        end
    end

    assign samples = running ? rd_data[95:0] : '0;
    assign realign = word_error || frame_error;

endmodule
