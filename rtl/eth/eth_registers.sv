module eth_registers
  import eth_pkg::*;
#(
  parameter logic [11:0] BASE = 12'h001
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_wr,
  input  logic              reg_rd,
  input  logic [23:0]       reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       reg_rdata,

  input  logic [EVENTS-1:0] events,
  input  logic              mac_running,
  input  logic              rx_running,
  output logic              echo_enable
);

  localparam int SLOT_BITS = $clog2(EVENTS);

  logic selected;
  assign selected = reg_addr[23:12] == BASE;

  // counters in distributed ram, incremented from a pending mask
  logic [31:0]          counter [EVENTS];
  logic [EVENTS-1:0]    pending;
  logic                 clearing;
  logic [SLOT_BITS-1:0] clear_slot;

  logic                 service;
  logic [SLOT_BITS-1:0] service_slot;

  always_comb begin
    service = 1'b0;
    service_slot = '0;
    for (int i = EVENTS - 1; i >= 0; i--)
      if (pending[i]) begin
        service = 1'b1;
        service_slot = SLOT_BITS'(i);
      end
  end

  // pick, read and write on three cycles, and a new pick only every other cycle so that a read
  // never misses the write before it
  logic                 picked, loaded, pick;
  logic [SLOT_BITS-1:0] picked_slot, loaded_slot;
  logic [31:0]          loaded_value;

  assign pick = service && !clearing && !picked;

  always_ff @(posedge clk) begin
    picked <= !rst && pick;
    loaded <= !rst && picked;
    picked_slot <= service_slot;
    loaded_slot <= picked_slot;
    loaded_value <= counter[picked_slot];
  end

  always_ff @(posedge clk)
    if (clearing)
      counter[clear_slot] <= 32'd0;
    else if (loaded)
      counter[loaded_slot] <= loaded_value + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      clearing <= 1'b1;
      clear_slot <= '0;
      echo_enable <= 1'b1;
    end else begin
      if (clearing) begin
        pending <= events;
        clear_slot <= clear_slot + 1'b1;
        if (clear_slot == SLOT_BITS'(EVENTS - 1))
          clearing <= 1'b0;
      end else begin
        pending <= (pending & ~(EVENTS'(pick) << service_slot)) | events;
      end

      if (reg_wr && selected) begin
        case (reg_addr[11:0])
          12'h004: echo_enable <= reg_wdata[0];
          12'h008:
            if (reg_wdata[0]) begin
              clearing <= 1'b1;
              clear_slot <= '0;
            end
          default: ;
        endcase
      end
    end
  end

  // read, data two cycles after the strobe
  logic        read_pending;
  logic [11:0] read_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      reg_rdata <= '0;
    end else begin
      read_pending <= reg_rd && selected;
      read_offset <= reg_addr[11:0];
      reg_rdata <= '0;
      if (read_pending) begin
        if (read_offset[11:8] == 4'h1 && read_offset[7:SLOT_BITS+2] == '0)
          reg_rdata <= clearing ? 32'd0 : counter[read_offset[SLOT_BITS+1:2]];
        else if (read_offset == 12'h000)
          reg_rdata <= {30'd0, rx_running, mac_running};
        else if (read_offset == 12'h004)
          reg_rdata <= {31'd0, echo_enable};
      end
    end
  end

endmodule
