module cdc_reg_target #(
    parameter int READ_LATENCY = 2
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        x_req,
    input  logic        x_write,
    input  logic [23:0] x_addr,
    input  logic [31:0] x_wdata,
    output logic        x_ack,
    output logic        x_ack_ok,
    output logic [31:0] x_rdata,

    output logic        reg_wr,
    output logic        reg_rd,
    output logic [23:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    logic req_sync;
    logic seen;
    logic [2:0] step;
    logic busy;

    sync_bit sync (.clk(clk), .d(x_req), .q(req_sync));

    always_ff @(posedge clk) begin
        reg_wr <= 1'b0;
        reg_rd <= 1'b0;

        if (rst) begin
            // a toggle left standing by an earlier access is taken as seen
            seen     <= req_sync;
            busy     <= 1'b0;
            x_ack_ok <= 1'b0;
            if (!x_ack_ok)
                x_ack <= req_sync;
        end else if (!busy) begin
            if (req_sync != seen) begin
                seen      <= req_sync;
                busy      <= 1'b1;
                step      <= 3'd0;
                reg_wr    <= x_write;
                reg_rd    <= !x_write;
                reg_addr  <= x_addr;
                reg_wdata <= x_wdata;
            end
        end else begin
            step <= step + 1'b1;

            // read data is valid READ_LATENCY cycles after the strobe
            if (step == 3'(READ_LATENCY)) begin
                x_ack_ok <= 1'b1;
                if (!x_write)
                    x_rdata <= reg_rdata;
            end

            // acknowledge one cycle after the data and the flag settle
            if (step == 3'(READ_LATENCY + 1)) begin
                x_ack <= seen;
                busy  <= 1'b0;
            end
        end
    end

    initial begin
        x_ack    = 1'b0;
        x_ack_ok = 1'b0;
    end

endmodule
