module io_reset_sync (
    input  logic clk,
    input  logic rst_async,
    output logic rst
);

    // starts asserted after configuration
    (* async_reg = "true" *) logic [1:0] chain = 2'b11;

    always_ff @(posedge clk or posedge rst_async) begin
        if (rst_async) chain <= 2'b11;
        else           chain <= {chain[0], 1'b0};
    end

    assign rst = chain[1];

endmodule
