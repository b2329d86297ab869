module fft_delay #(
    parameter int DEPTH = 3,
    parameter int WIDTH = 36
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    if (DEPTH <= 8) begin : g_shift
        logic [WIDTH-1:0] taps [DEPTH];

        always_ff @(posedge clk) begin
            if (rst) begin
                for (int k = 0; k < DEPTH; k++) taps[k] <= '0;
            end else begin
                taps[0] <= d;
                for (int k = 1; k < DEPTH; k++) taps[k] <= taps[k-1];
            end
        end

        assign q = taps[DEPTH-1];
    end else if (DEPTH > 200) begin : g_block
        // The read trails the write by DEPTH-2 words and the two read registers
        // make up the rest. The addresses never meet, so yosys is told not to
        // build collision logic.
        localparam int ADDR_BITS = $clog2(DEPTH - 1);

        (* ram_style = "block", no_rw_check *)
        logic [WIDTH-1:0] ring [2**ADDR_BITS];
        logic [ADDR_BITS-1:0] wr_addr, rd_addr;
        logic [WIDTH-1:0] rd_data;

        always_ff @(posedge clk) begin
            ring[wr_addr] <= d;
            rd_data <= ring[rd_addr];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                wr_addr <= '0;
                rd_addr <= ADDR_BITS'(2 - DEPTH);
            end else begin
                wr_addr <= wr_addr + 1'b1;
                rd_addr <= rd_addr + 1'b1;
            end
            q <= rd_data;
        end
    end else begin : g_chain
        // Cascaded 16-word LUT rings, each with its own output register, need
        // no read multiplexer. Every ring delays 16 words except the last.
        localparam int SEGMENTS = (DEPTH + 15) / 16;
        localparam int LAST = DEPTH - 16 * (SEGMENTS - 1);

        logic [3:0] wr_addr;
        logic [WIDTH-1:0] links [SEGMENTS+1];

        always_ff @(posedge clk) begin
            if (rst) wr_addr <= '0;
            else wr_addr <= wr_addr + 1'b1;
        end

        assign links[0] = d;
        assign q = links[SEGMENTS];

        for (genvar n = 0; n < SEGMENTS; n++) begin : g_segment
            localparam int LENGTH = n == SEGMENTS - 1 ? LAST : 16;
            localparam int NEXT = n + 1;

            (* ram_style = "distributed", no_rw_check *)
            logic [WIDTH-1:0] ring [16];
            logic [3:0] rd_addr;

            assign rd_addr = wr_addr - 4'(LENGTH - 1);

            always_ff @(posedge clk) begin
                ring[wr_addr] <= links[n];
                links[NEXT] <= ring[rd_addr];
            end
        end
    end

endmodule
