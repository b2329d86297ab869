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
    localparam int CAP_INDEX_BITS = CAP_WORDS > 1 ? $clog2(CAP_WORDS) : 1;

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

    // local copies of the status inputs, so the read multiplexer is not
    // spread over the die between the units that drive them
    logic [47:0]             count_r, first_count_r;
    logic [9:0]              first_offset_r;
    logic [31:0]             pps_count_r;
    logic [7:0]              unit_status_r;
    logic [11:0]             state_r;
    logic [32*CAP_WORDS-1:0] cap_status_r;
    logic [127:0]            delay_active_r;

    always_ff @(posedge clk) begin
        count_r        <= count;
        first_count_r  <= first_count;
        first_offset_r <= first_offset;
        pps_count_r    <= pps_count;
        unit_status_r  <= unit_status;
        state_r        <= {side_base_r, side_base_l, 2'd0, cap_error, phase_error,
                           clock_lost_sync, timing_lost, armed, running};
        cap_status_r   <= cap_status;
        delay_active_r <= delay_active;
    end

    // local read data in two steps, the word within each window, then the window
    logic [31:0] control_word, capture_word, delay_word, local_q2;
    window_t     window_q1, window_q2;
    logic [2:0]  target_q1, target_q2;

    always_ff @(posedge clk) begin
        control_word <= 32'd0;
        if (bus_addr[11:6] == 6'd0)
            case (bus_addr[5:2])
                4'h0: control_word <= IDENT;
                4'h1: control_word <= arm_second;
                4'h3: control_word <= {20'd0, state_r};
                4'h4: control_word <= {27'd0, flags};
                4'h5: control_word <= {16'd0, tile_number};
                4'h6: control_word <= {31'd0, inverted};
                4'h7: control_word <= {24'd0, domain_sync};
                4'h8: control_word <= count_r[31:0];
                4'h9: control_word <= {16'd0, count_high};
                4'ha: control_word <= first_count_r[31:0];
                4'hb: control_word <= {16'd0, first_count_r[47:32]};
                4'hc: control_word <= {22'd0, first_offset_r};
                4'hd: control_word <= pps_count_r;
                4'he: control_word <= {24'd0, unit_status_r};
                default: ;
            endcase

        // indexed selects, so each word is a plain multiplexer tree
        capture_word <= 32'd0;
        if (32'(bus_addr[11:2]) < CAP_WORDS)
            capture_word <= cap_status_r[32*bus_addr[CAP_INDEX_BITS+1:2] +: 32];

        delay_word <= 32'd0;
        if (bus_addr[12:6] == 7'd0)
            delay_word <= {24'd0, delay_active_r[8*bus_addr[5:2] +: 8]};

        if (bus_rd && window == WIN_CONTROL && bus_addr[11:2] == 10'h008)
            count_high <= count_r[47:32];

        case (window_q1)
            WIN_CONTROL: local_q2 <= control_word;
            WIN_CAPTURE: local_q2 <= capture_word;
            WIN_DELAY:   local_q2 <= delay_word;
            default:     local_q2 <= 32'd0;
        endcase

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
