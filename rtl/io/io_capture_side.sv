module io_capture_side #(
    parameter int WRITE_PHASE = 2,
    parameter int READ_PHASE = 0,
    parameter int MEASURE_CYCLES = 64
) (
    input  logic        bclk,
    input  logic [1:0]  fclk,
    input  logic [7:0]  data,
    input  logic        eclk_stop,
    input  logic        div_reset,
    input  logic        cap_reset,
    output logic        clk_cap,

    input  logic        cmd_req,
    input  logic [2:0]  cmd_op,
    input  logic        cmd_adc,
    input  logic [6:0]  cmd_tap,
    output logic        cmd_ack,
    output logic [15:0] cmd_result,

    input  logic        clk_dp,
    input  logic        rst_dp,
    input  logic        locked,
    input  logic [1:0]  phase,
    input  logic        reader_enable,
    output logic [95:0] samples,
    output logic        running,
    output logic [1:0]  write_phase,
    output logic [1:0]  base,
    output logic        word_error,
    output logic        frame_error,
    output logic        step,
    output logic        realign
);

    logic        alignwd;
    logic [1:0]  loadn, move, direction;
    logic [39:0] nibbles;

    io_capture_pins pins (
        .bclk, .fclk, .data, .eclk_stop, .div_reset, .alignwd, .loadn, .move,
        .direction, .clk_cap, .nibbles
    );

    io_capture_core #(
        .WRITE_PHASE(WRITE_PHASE), .READ_PHASE(READ_PHASE), .MEASURE_CYCLES(MEASURE_CYCLES)
    ) core (
        .clk_cap, .cap_reset, .nibbles, .alignwd, .loadn, .move, .direction,
        .cmd_req, .cmd_op, .cmd_adc, .cmd_tap, .cmd_ack, .cmd_result,
        .clk_dp, .rst_dp, .locked, .phase, .reader_enable, .samples, .running, .write_phase,
        .base, .word_error, .frame_error, .step, .realign
    );

endmodule
