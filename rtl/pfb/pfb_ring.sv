module pfb_ring (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [11:0] wr_addr,
    input  logic [11:0] wr_data,
    input  logic [11:0] rd_addr,
    output logic [11:0] rd_data
);

    logic [11:0] ring [0:4095];
    logic [11:0] ram_data;

    always_ff @(posedge clk) begin
        if (wr_en) ring[wr_addr] <= wr_data;
    end

    // second register sits in the EBR output latch or next to it
    always_ff @(posedge clk) begin
        ram_data <= ring[rd_addr];
        rd_data  <= ram_data;
    end

endmodule
