// AHB-Lite management slave with the configuration registers and counters.
// Address-phase signals go straight into flops because they arrive late in
// the cycle, so a read spends its wait state on the register mux and returns
// hrdata from a flop. Writes take hwdata into the register at the end of the
// zero-wait data phase.

module fas_top_ahb #(
  parameter int CONTEXTS = 24
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ports_enable,

  input  logic            ahb_hsel,
  input  logic [31:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,

  input  logic [3:0]      stat_packet,
  input  logic [3:0]      stat_error,
  input  logic [3:0]      stat_frame,
  input  logic [3:0][5:0] stat_backlog,
  input  logic            stat_decision,
  input  logic [3:0]      stat_refusal,

  output logic [9:0]      cfg_timeout,
  output logic [63:0]     cfg_weight
);

  localparam logic [31:0] ID_VALUE = 32'h4641_5301;
  localparam logic [9:0]  TIMEOUT_RESET = 10'd64;

  // Word offsets within the map
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CONFIG = 6'h01;
  localparam logic [5:0] OFFSET_TIMEOUT = 6'h04;
  localparam logic [5:0] OFFSET_DECISIONS = 6'h2C;
  localparam logic [5:0] OFFSET_REFUSALS = 6'h2D;
  localparam logic [5:0] OFFSET_BACKLOG = 6'h2E;

  // Address phase
  logic access;
  logic legal;
  logic read_accept;
  logic write_accept;
  logic error_accept;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready & ports_enable;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:8] == 4'h0);
  assign read_accept = access & legal & !ahb_hwrite;
  assign write_accept = access & legal & ahb_hwrite;
  assign error_accept = access & !legal;

  // Data phase state
  logic [5:0] offset;
  logic       read_pending;
  logic       write_pending;
  logic       error_pending;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (access)
      offset <= ahb_haddr[7:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      error_pending <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      read_pending <= read_accept;
      write_pending <= write_accept;
      error_pending <= error_accept;
      ahb_hreadyout <= ports_enable & !read_accept & !error_accept;
      ahb_hresp <= error_accept | error_pending;
      ahb_hrdata <= read_pending ? read_value : '0;
    end
  end

  // Configuration registers
  logic [7:0] weight [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      for (int plane = 0; plane < 8; plane++)
        weight[plane] <= '0;
    end else if (write_pending) begin
      if (offset == OFFSET_TIMEOUT)
        cfg_timeout <= ahb_hwdata[9:0];
      if (offset[5:3] == 3'b001)
        weight[offset[2:0]] <= ahb_hwdata[7:0];
    end
  end

  for (genvar plane = 0; plane < 8; plane++) begin : gen_weight
    assign cfg_weight[8*plane +: 8] = weight[plane];
  end

  // Status inputs, registered beside the slave
  logic [3:0]      packet_q;
  logic [3:0]      error_q;
  logic [3:0]      frame_q;
  logic [3:0][5:0] backlog_q;
  logic            decision_q;
  logic [3:0]      refusal_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_q <= '0;
      error_q <= '0;
      frame_q <= '0;
      backlog_q <= '0;
      decision_q <= 1'b0;
      refusal_q <= '0;
    end else begin
      packet_q <= stat_packet;
      error_q <= stat_error;
      frame_q <= stat_frame;
      backlog_q <= stat_backlog;
      decision_q <= stat_decision;
      refusal_q <= stat_refusal;
    end
  end

  // Counters
  logic [31:0] packets [4];
  logic [31:0] errors [4];
  logic [31:0] frames [4];
  logic [31:0] decisions;
  logic [31:0] refusals;
  logic [2:0]  refusal_sum;

  assign refusal_sum = 3'(refusal_q[0]) + 3'(refusal_q[1]) + 3'(refusal_q[2]) + 3'(refusal_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        packets[slice] <= '0;
        errors[slice] <= '0;
        frames[slice] <= '0;
      end
      decisions <= '0;
      refusals <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (packet_q[slice])
          packets[slice] <= packets[slice] + 32'd1;
        if (error_q[slice])
          errors[slice] <= errors[slice] + 32'd1;
        if (frame_q[slice])
          frames[slice] <= frames[slice] + 32'd1;
      end
      if (decision_q)
        decisions <= decisions + 32'd1;
      refusals <= refusals + 32'(refusal_sum);
    end
  end

  // Read mux, in the wait state
  always_comb begin
    read_value = '0;
    case (offset)
      OFFSET_ID:
        read_value = ID_VALUE;
      OFFSET_CONFIG:
        read_value = {16'h0000, 4'd8, 4'd4, 8'(CONTEXTS)};
      OFFSET_TIMEOUT:
        read_value = {22'd0, cfg_timeout};
      OFFSET_DECISIONS:
        read_value = decisions;
      OFFSET_REFUSALS:
        read_value = refusals;
      OFFSET_BACKLOG:
        read_value = {2'b00, backlog_q[3], 2'b00, backlog_q[2], 2'b00, backlog_q[1], 2'b00, backlog_q[0]};
      default: begin
        if (offset[5:3] == 3'b001)
          read_value = {24'd0, weight[offset[2:0]]};
        if (offset[5:2] == 4'b1000)
          read_value = packets[offset[1:0]];
        if (offset[5:2] == 4'b1001)
          read_value = errors[offset[1:0]];
        if (offset[5:2] == 4'b1010)
          read_value = frames[offset[1:0]];
      end
    endcase
  end

endmodule
