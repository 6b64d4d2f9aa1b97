// One half of the slice frame buffer: two 256x128 macros side by side

module fas_sram_frame (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
