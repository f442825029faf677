// Pixel delay memory, one colour a word

module sr_delay_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  // Hold the macro idle while scan shifts, so a shift never reads or writes the array.
  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
