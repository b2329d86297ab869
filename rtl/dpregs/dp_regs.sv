module dp_regs #(
    parameter logic [31:0] IDENT = 32'h4C42_4450,
    parameter int CAP_WORDS = 16
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   reg_wr,
    input  logic                   reg_rd,
    input  logic [23:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic [31:0]            reg_rdata,

    output logic [4:0]             unit_wr,
    output logic [4:0]             unit_rd,
    output logic [23:0]            unit_addr,
    output logic [31:0]            unit_wdata,
    input  logic [159:0]           unit_rdata,

    output logic [31:0]            arm_second,
    output logic                   arm,
    output logic [15:0]            tile_number,
    output logic                   inverted,

    input  logic                   running,
    input  logic                   armed,
    input  logic                   timing_lost,
    input  logic                   clock_lost_sync,
    input  logic                   pps_error,
    input  logic                   phase_error,
    input  logic                   cap_error,
    input  logic                   tick_error,
    input  logic [1:0]             side_base_l,
    input  logic [1:0]             side_base_r,
    input  logic [47:0]            count,
    input  logic [47:0]            first_count,
    input  logic [9:0]             first_offset,
    input  logic [31:0]            pps_count,
    input  logic [7:0]             domain_status,
    input  logic [7:0]             unit_status,
    input  logic [32*CAP_WORDS-1:0] cap_status,
    input  logic [127:0]           delay_active
);

    localparam int TARGETS = 5;

    // bus register, so the decode and the read multiplexer start next to each other
    logic        bus_wr, bus_rd;
    logic [23:0] bus_addr;
    logic [31:0] bus_wdata;

    always_ff @(posedge clk) begin
        bus_wr    <= reg_wr && !rst;
        bus_rd    <= reg_rd && !rst;
        bus_addr  <= reg_addr;
        bus_wdata <= reg_wdata;
    end

    // window decode
    typedef enum logic [2:0] {
        WIN_CONTROL, WIN_CAPTURE, WIN_DELAY, WIN_TARGET, WIN_NONE
    } window_t;

    window_t    window;
    logic [2:0] target;

    always_comb begin
        target = 3'd0;
        if (bus_addr[23:12] == 12'h000)
            window = WIN_CONTROL;
        else if (bus_addr[23:12] == 12'h001)
            window = WIN_CAPTURE;
        else if (bus_addr[23:13] == 11'h001)
            window = WIN_DELAY;
        else if (bus_addr[23:16] == 8'h00) begin
            window = WIN_TARGET;
            target = 3'd0;
        end else if (bus_addr[23:16] <= 8'h03) begin
            window = WIN_TARGET;
            target = bus_addr[18:16];
        end else if (bus_addr[23:18] == 6'h01) begin
            window = WIN_TARGET;
            target = 3'd4;
        end else
            window = WIN_NONE;
    end

    // unit targets see the bus in the same cycle
    assign unit_addr  = bus_addr;
    assign unit_wdata = bus_wdata;

    always_comb begin
        unit_wr = '0;
        unit_rd = '0;
        if (window == WIN_TARGET) begin
            unit_wr[target] = bus_wr;
            unit_rd[target] = bus_rd;
        end
    end

    // status synchronizers
    logic [7:0] domain_meta, domain_sync;

    always_ff @(posedge clk) begin
        domain_meta <= domain_status;
        domain_sync <= domain_meta;
    end

    // control registers
    logic [4:0]  flags;
    logic [15:0] count_high;
    logic        control_write;

    assign control_write = bus_wr && window == WIN_CONTROL;

    always_ff @(posedge clk) begin
        arm <= control_write && bus_addr[11:2] == 10'h002 && bus_wdata[0];

        if (control_write) begin
            case (bus_addr[11:2])
                10'h001: arm_second  <= bus_wdata;
                10'h005: tile_number <= bus_wdata[15:0];
                10'h006: inverted    <= bus_wdata[0];
                default: ;
            endcase
        end

        // a flag raised in the cycle of its clear stays set
        flags <= (control_write && bus_addr[11:2] == 10'h004 ? flags & ~bus_wdata[4:0] : flags)
               | {tick_error, cap_error, phase_error, clock_lost_sync, pps_error};

        if (rst) begin
            arm         <= 1'b0;
            arm_second  <= 32'd0;
            tile_number <= 16'd0;
            inverted    <= 1'b0;
            flags       <= 5'd0;
        end
    end

    // local read data, two cycles like every target
    logic [31:0]          local_data, local_q1, local_q2;
    window_t              window_q1, window_q2;
    logic [2:0]           target_q1, target_q2;

    always_comb begin
        local_data = 32'd0;
        case (window)
            WIN_CONTROL:
                case (bus_addr[11:2])
                    10'h000: local_data = IDENT;
                    10'h001: local_data = arm_second;
                    10'h003: local_data = {20'd0, side_base_r, side_base_l, 2'd0, cap_error,
                                           phase_error, clock_lost_sync, timing_lost, armed, running};
                    10'h004: local_data = {27'd0, flags};
                    10'h005: local_data = {16'd0, tile_number};
                    10'h006: local_data = {31'd0, inverted};
                    10'h007: local_data = {24'd0, domain_sync};
                    10'h008: local_data = count[31:0];
                    10'h009: local_data = {16'd0, count_high};
                    10'h00a: local_data = first_count[31:0];
                    10'h00b: local_data = {16'd0, first_count[47:32]};
                    10'h00c: local_data = {22'd0, first_offset};
                    10'h00d: local_data = pps_count;
                    10'h00e: local_data = {24'd0, unit_status};
                    default: ;
                endcase
            WIN_CAPTURE:
                for (int w = 0; w < CAP_WORDS; w++)
                    if (bus_addr[11:2] == 10'(w)) local_data = cap_status[32*w +: 32];
            WIN_DELAY:
                for (int i = 0; i < 16; i++)
                    if (bus_addr[12:2] == 11'(i)) local_data = {24'd0, delay_active[8*i +: 8]};
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (bus_rd && window == WIN_CONTROL && bus_addr[11:2] == 10'h008)
            count_high <= count[47:32];
        local_q1  <= local_data;
        local_q2  <= local_q1;
        window_q1 <= window;
        window_q2 <= window_q1;
        target_q1 <= target;
        target_q2 <= target_q1;
        if (rst) count_high <= 16'd0;
    end

    always_comb begin
        if (window_q2 == WIN_TARGET && target_q2 < 3'(TARGETS))
            reg_rdata = unit_rdata[32*target_q2 +: 32];
        else if (window_q2 == WIN_NONE)
            reg_rdata = 32'd0;
        else
            reg_rdata = local_q2;
    end

endmodule
