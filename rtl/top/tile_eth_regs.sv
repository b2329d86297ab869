module tile_eth_regs (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_wr,
    input  logic        reg_rd,
    input  logic [23:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    output logic        capture_start,
    output logic        auto_realign,

    input  logic [2:0]  supervisor_state,
    input  logic        station_present,
    input  logic [19:0] station_khz,
    input  logic [79:0] bit_clk_khz,
    input  logic [3:0]  bit_clk_present,
    input  logic [15:0] loss_count,
    input  logic [15:0] lock_fail_count,
    input  logic [15:0] restart_count,
    input  logic [63:0] bit_clk_loss_count,
    output logic        clear_counters,

    input  logic [1:0]  capture_busy,
    input  logic [1:0]  capture_done,
    input  logic [1:0]  capture_error,
    input  logic [5:0]  capture_error_code,
    input  logic [27:0] train_tap,
    input  logic [31:0] train_eye,
    input  logic [15:0] train_edge,
    input  logic [3:0]  train_slips
);

    logic        hit;
    logic [5:0]  index;
    logic [31:0] read_word;
    logic [31:0] data_q;

    assign hit   = reg_addr[23:12] == 12'h002;
    assign index = reg_addr[7:2];

    // control
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_start  <= 1'b0;
            clear_counters <= 1'b0;
            auto_realign   <= 1'b1;
        end else begin
            capture_start  <= reg_wr && hit && index == 6'd0 && reg_wdata[0];
            clear_counters <= reg_wr && hit && index == 6'd0 && reg_wdata[1];
            if (reg_wr && hit && index == 6'd1)
                auto_realign <= reg_wdata[0];
        end
    end

    // status words
    always_comb begin
        case (index)
            6'd1:    read_word = {31'd0, auto_realign};
            6'd2:    read_word = {24'd0, bit_clk_present, station_present, supervisor_state};
            6'd3:    read_word = {12'd0, station_khz};
            6'd4:    read_word = {12'd0, bit_clk_khz[19:0]};
            6'd5:    read_word = {12'd0, bit_clk_khz[39:20]};
            6'd6:    read_word = {12'd0, bit_clk_khz[59:40]};
            6'd7:    read_word = {12'd0, bit_clk_khz[79:60]};
            6'd8:    read_word = {loss_count, lock_fail_count};
            6'd9:    read_word = {16'd0, restart_count};
            6'd10:   read_word = bit_clk_loss_count[31:0];
            6'd11:   read_word = bit_clk_loss_count[63:32];
            6'd16:   read_word = {20'd0, capture_error_code, capture_error, capture_done, capture_busy};
            6'd17:   read_word = {4'd0, train_tap};
            6'd18:   read_word = train_eye;
            6'd19:   read_word = {12'd0, train_slips, train_edge};
            default: read_word = 32'd0;
        endcase
    end

    // two-cycle read
    always_ff @(posedge clk) begin
        data_q    <= (reg_rd && hit) ? read_word : 32'd0;
        reg_rdata <= data_q;
    end

endmodule
