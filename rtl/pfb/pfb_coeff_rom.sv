module pfb_coeff_rom #(
    parameter COEFF_FILE = "rtl/tables/pfb_coeffs.hex"
) (
    input  logic        clk,
    input  logic [10:0] addr,
    output logic [17:0] coeff
);

    // Load the whole table and address only the lower half. Yosys trims the
    // unused half to two EBR, and a 2048-word array fails to load in the
    // lint and simulation tools because the file is longer.
    logic [17:0] table_words [0:4095];
    logic [17:0] rom_data;

    initial $readmemh(COEFF_FILE, table_words);

    always_ff @(posedge clk) begin
        rom_data <= table_words[{1'b0, addr}];
        coeff    <= rom_data;
    end

endmodule
