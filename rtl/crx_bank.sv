module crx_bank (
  input  logic            clk,
  input  logic            port_clk,
  input  logic            scan_mode,
  input  logic            write_enable,
  input  logic [9:0]      write_address,
  input  logic [31:0]     write_data,
  input  logic            read_enable,
  input  logic [9:0]      read_address,
  output logic [1:0][31:0] read_data
);

  // Row bit 9 selects the sram. Both srams' words leave the bank, and the reader picks
  // one behind its capture registers, so no mux sits between a macro and its capture.
  logic write_upper;
  logic read_upper;

  assign write_upper = write_address[9];
  assign read_upper = read_address[9];

  crx_sram_512x32 u_lower (
    .clk           (clk),
    .port_clk      (port_clk),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable && !write_upper),
    .write_address (write_address[8:0]),
    .write_data    (write_data),
    .read_enable   (read_enable && !read_upper),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[0])
  );

  crx_sram_512x32 u_upper (
    .clk           (clk),
    .port_clk      (port_clk),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable && write_upper),
    .write_address (write_address[8:0]),
    .write_data    (write_data),
    .read_enable   (read_enable && read_upper),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[1])
  );

endmodule
