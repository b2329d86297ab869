module eth_arp_table #(
  parameter int ENTRIES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        learn,
  input  logic [31:0] learn_ip,
  input  logic [47:0] learn_mac,

  input  logic [31:0] lookup_ip,
  output logic        lookup_hit,
  output logic [47:0] lookup_mac
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]    valid, known, found, found_held;
  logic [31:0]           ip [ENTRIES];
  logic [47:0]           mac [ENTRIES];
  logic [INDEX_BITS-1:0] replace;
  logic [47:0]           selected;

  // the match is registered first, so learn_ip and learn_mac must hold for the cycle after learn
  logic                  learn_held;
  logic [ENTRIES-1:0]    known_held;

  always_ff @(posedge clk) begin
    learn_held <= learn && !rst;
    known_held <= known;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic write;
    assign known[i] = valid[i] && ip[i] == learn_ip;
    assign found[i] = valid[i] && ip[i] == lookup_ip;
    assign write = learn_held && (known_held != '0 ? known_held[i] : replace == INDEX_BITS'(i));

    always_ff @(posedge clk) begin
      if (rst)
        valid[i] <= 1'b0;
      else if (write)
        valid[i] <= 1'b1;
      if (write) begin
        ip[i] <= learn_ip;
        mac[i] <= learn_mac;
      end
    end
  end

  always_ff @(posedge clk)
    if (rst)
      replace <= '0;
    else if (learn_held && known_held == '0)
      replace <= replace + INDEX_BITS'(1);

  // lookup in two register stages, at most one entry holds an address
  always @* begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++)
      selected = selected | (mac[i] & {48{found_held[i]}});
  end

  always_ff @(posedge clk) begin
    found_held <= rst ? '0 : found;
    lookup_hit <= !rst && found_held != '0;
    lookup_mac <= selected;
  end

endmodule
