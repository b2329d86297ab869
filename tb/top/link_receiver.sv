`timescale 1ps / 1fs

module link_receiver #(
    parameter integer SAMPLE_DELAY_PS = 1000
) (
    input  wire [5:0]  link_d,
    input  wire        link_clk,
    input  wire        restart,
    output reg         word_clk,
    output reg  [23:0] word,
    output reg         locked
);

    reg [15:0] history [0:5];
    reg [3:0]  nibble [0:5];
    reg [3:0]  queue [0:5][0:15];
    integer    bits [0:5];
    integer    head [0:5];
    integer    tail [0:5];
    reg [5:0]  lane_locked;
    reg        aligned;
    reg [5:0]  sampled;
    integer    lane, shortest, drop, words;

    initial begin
        word_clk = 1'b0;
        word = 24'd0;
        locked = 1'b0;
        words = 0;
        clear();
    end

    task clear;
        begin
            lane_locked = 6'd0;
            aligned = 1'b0;
            locked = 1'b0;
            for (lane = 0; lane < 6; lane = lane + 1) begin
                history[lane] = 16'd0;
                nibble[lane] = 4'd0;
                bits[lane] = 0;
                head[lane] = 0;
                tail[lane] = 0;
            end
        end
    endtask

    always @(posedge restart) clear();

    // one bit per lane a fixed time after every edge of the forwarded clock
    always @(link_clk) begin
        #(SAMPLE_DELAY_PS);
        sampled = link_d;
        for (lane = 0; lane < 6; lane = lane + 1) begin
            history[lane] = {sampled[lane], history[lane][15:1]};
            if (!lane_locked[lane]) begin
                // two idle periods (C then 5, twice) just ended, so a C nibble starts now
                if (history[lane] == 16'h5C5C) begin
                    lane_locked[lane] = 1'b1;
                    bits[lane] = 0;
                end
            end else begin
                nibble[lane] = {sampled[lane], nibble[lane][3:1]};
                bits[lane] = bits[lane] + 1;
                if (bits[lane] == 4) begin
                    queue[lane][tail[lane] % 16] = nibble[lane];
                    tail[lane] = tail[lane] + 1;
                    bits[lane] = 0;
                end
            end
        end

        // Lane alignment drops an even number of nibbles per lane, so that the heads of all lanes
        // stay on a C nibble, and then the same number from every lane until the shortest queue is
        // empty, so that the receiver adds the same delay after every alignment. A skew of one
        // nibble between lanes looks like a skew of three, so the lanes must be within one nibble
        // of each other.
        if (lane_locked == 6'h3f && !aligned) begin
            shortest = tail[0] - head[0];
            for (lane = 1; lane < 6; lane = lane + 1)
                if (tail[lane] - head[lane] < shortest) shortest = tail[lane] - head[lane];
            for (lane = 0; lane < 6; lane = lane + 1) begin
                drop = (tail[lane] - head[lane] - shortest) & ~1;
                head[lane] = head[lane] + drop + shortest;
            end
            aligned = 1'b1;
            locked = 1'b1;
        end

        if (aligned && tail[0] > head[0] && tail[1] > head[1] && tail[2] > head[2] &&
            tail[3] > head[3] && tail[4] > head[4] && tail[5] > head[5]) begin
            for (lane = 0; lane < 6; lane = lane + 1) begin
                word[4 * lane +: 4] = queue[lane][head[lane] % 16];
                head[lane] = head[lane] + 1;
            end
            words = words + 1;
            word_clk = 1'b1;
            word_clk <= #(SAMPLE_DELAY_PS / 2) 1'b0;
        end
    end

endmodule
