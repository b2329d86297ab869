`timescale 1ps / 1fs

module wire_delay #(
    parameter integer DELAY_PS = 0
) (
    input  wire a,
    output reg  z
);

    initial z = 1'b0;

    task automatic pass(input reg value);
        begin
            #(DELAY_PS);
            z = value;
        end
    endtask

    // One thread per edge keeps every bit when the delay is longer than a bit. A delayed
    // nonblocking assignment loses bits in Verilator in that case.
    always @(a) begin
        fork
            pass(a);
        join_none
    end

endmodule
