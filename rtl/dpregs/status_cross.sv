module status_cross #(
    parameter int WIDTH = 8
) (
    input  logic             clk_source,
    input  logic [WIDTH-1:0] source,
    input  logic             clk_target,
    output logic [WIDTH-1:0] target
);

    // The held word changes only after the target has acknowledged the last one, and the target
    // takes it two flops after the request toggle, so every copied word is one the source had.
    logic [WIDTH-1:0] held;
    logic request, acknowledge;
    logic request_seen, acknowledge_seen;

    initial begin
        request = 1'b0;
        acknowledge = 1'b0;
    end

    // source
    sync_bit acknowledge_sync (.clk(clk_source), .d(acknowledge), .q(acknowledge_seen));

    always_ff @(posedge clk_source)
        if (acknowledge_seen == request) begin
            held <= source;
            request <= !request;
        end

    // target
    sync_bit request_sync (.clk(clk_target), .d(request), .q(request_seen));

    always_ff @(posedge clk_target)
        if (request_seen != acknowledge) begin
            target <= held;
            acknowledge <= !acknowledge;
        end

endmodule
