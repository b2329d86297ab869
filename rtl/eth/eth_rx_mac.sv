module eth_rx_mac
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        ctl_rise,
  input  logic        ctl_fall,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [10:0] fifo_data
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  // input register
  logic [7:0] data;
  logic       valid, error;

  always_ff @(posedge clk) begin
    data <= {rxd_fall, rxd_rise};
    if (rst) begin
      valid <= 1'b0;
      error <= 1'b0;
    end else begin
      valid <= ctl_rise;
      error <= ctl_rise ^ ctl_fall;
    end
  end

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;
  logic [39:0] delay;
  logic        symbol_error, overflow;

  logic        pending;
  logic [1:0]  pending_status;
  logic [7:0]  pending_data;

  logic        store;
  logic [1:0]  end_status;

  // the last four bytes are the fcs and the byte before them carries the end marker, so a
  // byte is passed on only once five more have arrived
  assign store = state == DATA && valid && count >= 11'd5 && !overflow && !pending && !fifo_full;

  always_comb begin
    if (overflow)
      end_status = STATUS_OVERFLOW;
    else if (symbol_error || count < 11'(MIN_FRAME) || count > 11'(MAX_FRAME))
      end_status = STATUS_FORMAT;
    else if (crc != CRC_RESIDUE)
      end_status = STATUS_FCS;
    else
      end_status = STATUS_GOOD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      crc <= '1;
      count <= '0;
      symbol_error <= 1'b0;
      overflow <= 1'b0;
      pending <= 1'b0;
      pending_status <= STATUS_GOOD;
      pending_data <= '0;
    end else begin
      if (pending && !fifo_full)
        pending <= 1'b0;

      case (state)
        IDLE:
          if (valid && data == 8'h55)
            state <= PREAMBLE;
          else if (valid && data == 8'hD5)
            state <= DATA;
          else if (valid)
            state <= DISCARD;

        PREAMBLE:
          if (!valid)
            state <= IDLE;
          else if (data == 8'hD5)
            state <= DATA;
          else if (data != 8'h55)
            state <= DISCARD;

        DATA:
          if (valid) begin
            crc <= crc32_byte(crc, data);
            delay <= {delay[31:0], data};
            if (count != '1)
              count <= count + 11'd1;
            symbol_error <= symbol_error | error;
            if (count >= 11'd5 && !store)
              overflow <= 1'b1;
          end else begin
            state <= IDLE;

            // a marker still waiting from the previous frame absorbs this one
            pending <= 1'b1;
            pending_status <= pending && fifo_full ? STATUS_OVERFLOW : end_status;
            pending_data <= delay[39:32];
          end

        DISCARD:
          if (!valid)
            state <= IDLE;
      endcase

      if (state != DATA) begin
        crc <= '1;
        count <= '0;
        symbol_error <= 1'b0;
        overflow <= 1'b0;
      end
    end
  end

  assign fifo_write = store || (pending && !fifo_full);
  assign fifo_data = store ? {1'b0, STATUS_GOOD, delay[39:32]} : {1'b1, pending_status, pending_data};

endmodule
