module phasor_poly_ram (
    input  logic        clk,
    input  logic [9:0]  a_addr,
    input  logic [3:0]  a_we,
    input  logic [63:0] a_wdata,
    output logic [63:0] a_rdata,
    input  logic [9:0]  b_addr,
    output logic [63:0] b_rdata
);

    // one block per 16-bit slice, so that the host can write one 32-bit half
    for (genvar s = 0; s < 4; s++) begin : slice
        (* no_rw_check *) logic [15:0] mem [1024];

        always_ff @(posedge clk) begin
            if (a_we[s]) mem[a_addr] <= a_wdata[16*s +: 16];
            a_rdata[16*s +: 16] <= mem[a_addr];
        end

        always_ff @(posedge clk) begin
            b_rdata[16*s +: 16] <= mem[b_addr];
        end
    end

endmodule
