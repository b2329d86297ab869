module io_fifo #(
    parameter int WIDTH = 97,
    parameter int ADDR_BITS = 3
) (
    input  logic                 wr_clk,
    input  logic                 wr_clear,
    input  logic                 wr_en,
    input  logic [WIDTH-1:0]     wr_data,
    output logic                 wr_full,
    output logic [ADDR_BITS:0]   wr_ptr,

    input  logic                 rd_clk,
    input  logic                 rd_clear,
    input  logic                 rd_en,
    output logic [WIDTH-1:0]     rd_data,
    output logic [ADDR_BITS:0]   rd_ptr,
    output logic [ADDR_BITS:0]   rd_wr_ptr
);

    localparam int DEPTH = 1 << ADDR_BITS;

    function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] g);
        logic [ADDR_BITS:0] b;
        b[ADDR_BITS] = g[ADDR_BITS];
        for (int i = ADDR_BITS - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    logic [WIDTH-1:0] mem [DEPTH];

    logic [ADDR_BITS:0] wr_gray, rd_gray_at_wr, rd_ptr_at_wr;
    logic [ADDR_BITS:0] rd_gray, wr_gray_at_rd;

    // write side

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_ptr  <= '0;
            wr_gray <= '0;
        end else if (wr_en && !wr_full) begin
            mem[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
            wr_ptr  <= wr_ptr + 1'b1;
            wr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    io_sync #(.WIDTH(ADDR_BITS + 1)) rd_gray_sync (
        .clk(wr_clk), .rst(1'b0), .d(rd_gray), .q(rd_gray_at_wr)
    );

    assign rd_ptr_at_wr = from_gray(rd_gray_at_wr);
    assign wr_full = (wr_ptr - rd_ptr_at_wr) >= DEPTH[ADDR_BITS:0];

    // read side
    io_sync #(.WIDTH(ADDR_BITS + 1)) wr_gray_sync (
        .clk(rd_clk), .rst(1'b0), .d(wr_gray), .q(wr_gray_at_rd)
    );

    assign rd_wr_ptr = from_gray(wr_gray_at_rd);

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_ptr  <= '0;
            rd_gray <= '0;
        end else if (rd_en) begin
            rd_ptr  <= rd_ptr + 1'b1;
            rd_gray <= to_gray(rd_ptr + 1'b1);
        end
    end

    always_ff @(posedge rd_clk) begin
        if (rd_en) rd_data <= mem[rd_ptr[ADDR_BITS-1:0]];
    end

endmodule
