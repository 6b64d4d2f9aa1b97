// Clock, reset and the management bus of the slave, shared by the unit benches
// of the plane frame counters; the slave is the only one on the bus.

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ports_enable = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [9:0]  cfg_timeout;
  logic [63:0] cfg_weight;

  always #0.588 clk = ~clk;

  assign ahb_hready = ahb_hreadyout;
