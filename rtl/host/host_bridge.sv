module host_bridge #(
    parameter int TIMEOUT_CYCLES = 256
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        write,
    input  logic [31:0] addr,
    input  logic [31:0] wdata,
    output logic        done,
    output logic [2:0]  status,
    output logic [31:0] rdata,
    output logic [1:0]  channel_blocked,
    output logic        timeout_event,

    output logic        global_wr,
    output logic        global_rd,
    output logic [11:0] global_addr,
    output logic [31:0] global_wdata,
    input  logic [31:0] global_rdata,

    output logic        eth_reg_wr,
    output logic        eth_reg_rd,
    output logic [23:0] eth_reg_addr,
    output logic [31:0] eth_reg_wdata,
    input  logic [31:0] eth_reg_rdata,

    input  logic        dp_reset,
    output logic        dp_req,
    output logic        dp_write,
    output logic [23:0] dp_addr,
    output logic [31:0] dp_wdata,
    input  logic        dp_ack,
    input  logic        dp_ack_ok,
    input  logic [31:0] dp_rdata,

    input  logic        hr_reset,
    output logic        hr_req,
    output logic        hr_write,
    output logic [23:0] hr_addr,
    output logic [31:0] hr_wdata,
    input  logic        hr_ack,
    input  logic        hr_ack_ok,
    input  logic [31:0] hr_rdata
);

    localparam logic [2:0] ST_OK = 3'd0, ST_TIMEOUT = 3'd1, ST_BAD_ADDRESS = 3'd4;

    logic dp_start, hr_start, dp_done, hr_done;
    logic [2:0] dp_status, hr_status;
    logic [31:0] dp_result, hr_result;
    logic local_busy, local_global;
    logic [1:0] local_step;

    // decode, registered to keep it off the handshake logic
    logic        go, to_eth, to_dp, to_hr, to_global, go_write;
    logic [23:0] go_addr;
    logic [31:0] go_wdata;

    always_ff @(posedge clk) begin
        go        <= start && !rst;
        to_eth    <= addr[1:0] == 2'b00 && addr[31:24] == 8'h00;
        to_dp     <= addr[1:0] == 2'b00 && addr[31:24] == 8'h01;
        to_hr     <= addr[1:0] == 2'b00 && addr[31:24] == 8'h02;
        to_global <= addr[1:0] == 2'b00 && addr[31:12] == 20'h00000;
        go_write  <= write;
        go_addr   <= addr[23:0];
        go_wdata  <= wdata;
    end

    assign dp_start = go && to_dp;
    assign hr_start = go && to_hr;

    cdc_reg_source #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dp_source (
        .clk(clk), .rst(rst),
        .start(dp_start), .write(go_write), .addr(go_addr[23:0]), .wdata(go_wdata),
        .done(dp_done), .status(dp_status), .rdata(dp_result), .blocked(channel_blocked[0]),
        .target_reset(dp_reset),
        .x_req(dp_req), .x_write(dp_write), .x_addr(dp_addr), .x_wdata(dp_wdata),
        .x_ack(dp_ack), .x_ack_ok(dp_ack_ok), .x_rdata(dp_rdata)
    );

    cdc_reg_source #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) hr_source (
        .clk(clk), .rst(rst),
        .start(hr_start), .write(go_write), .addr(go_addr[23:0]), .wdata(go_wdata),
        .done(hr_done), .status(hr_status), .rdata(hr_result), .blocked(channel_blocked[1]),
        .target_reset(hr_reset),
        .x_req(hr_req), .x_write(hr_write), .x_addr(hr_addr), .x_wdata(hr_wdata),
        .x_ack(hr_ack), .x_ack_ok(hr_ack_ok), .x_rdata(hr_rdata)
    );

    // clk_eth targets answer two cycles after the strobe
    always_ff @(posedge clk) begin
        global_wr  <= 1'b0;
        global_rd  <= 1'b0;
        eth_reg_wr <= 1'b0;
        eth_reg_rd <= 1'b0;
        done       <= 1'b0;
        timeout_event <= 1'b0;

        if (rst) begin
            local_busy <= 1'b0;
        end else begin
            if (go && to_eth) begin
                local_busy    <= 1'b1;
                local_step    <= 2'd0;
                local_global  <= to_global;
                global_wr     <= to_global && go_write;
                global_rd     <= to_global && !go_write;
                global_addr   <= go_addr[11:0];
                global_wdata  <= go_wdata;
                eth_reg_wr    <= !to_global && go_write;
                eth_reg_rd    <= !to_global && !go_write;
                eth_reg_addr  <= go_addr[23:0];
                eth_reg_wdata <= go_wdata;
            end else if (local_busy) begin
                local_step <= local_step + 1'b1;
                if (local_step == 2'd2) begin
                    local_busy <= 1'b0;
                    done       <= 1'b1;
                    status     <= ST_OK;
                    rdata      <= go_write ? 32'd0 : (local_global ? global_rdata : eth_reg_rdata);
                end
            end

            if (go && !(to_eth || to_dp || to_hr)) begin
                done   <= 1'b1;
                status <= ST_BAD_ADDRESS;
                rdata  <= '0;
            end

            if (dp_done || hr_done) begin
                done          <= 1'b1;
                status        <= dp_done ? dp_status : hr_status;
                rdata         <= dp_done ? dp_result : hr_result;
                timeout_event <= (dp_done ? dp_status : hr_status) == ST_TIMEOUT;
            end
        end
    end

endmodule
