module chanmem_bank #(
    parameter int ANT = 0
) (
    input  logic        clk,

    input  logic        wr_en,
    input  logic [10:0] wr_addr,
    input  logic [35:0] wr_data,

    input  logic [2:0]  walk_ant,
    input  logic [10:0] walk_addr,
    input  logic [10:0] walk_addr_mirror,

    output logic [35:0] z,
    output logic [35:0] zm
);

    // the single read port takes Z[k] on the walk cycle of this antenna and Z[-k] on the
    // next one, when the walk has moved on to the next bank
    logic [10:0] rd_addr;

    always_ff @(posedge clk)
        rd_addr <= walk_ant == 3'(ANT) ? walk_addr : walk_addr_mirror;

    (* no_rw_check *) logic [35:0] mem [2048];
    logic [35:0]                   q;

    always_ff @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always_ff @(posedge clk)
        q <= mem[rd_addr];

    always_ff @(posedge clk) begin
        zm <= q;
        z  <= zm;
    end

endmodule
