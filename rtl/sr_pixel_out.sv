// Pixel output port. A skid register catches the word that arrives while the output is held, so
// in_ready comes from a register and pix_out_tready reaches nothing but load enables.

module sr_pixel_out (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  // from the compositor
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_rgb,
  input  logic        in_user,
  input  logic        in_last,

  // pixel output stream
  output logic [31:0] pix_out_tdata,
  output logic        pix_out_tuser,
  output logic        pix_out_tlast,
  output logic        pix_out_tvalid,
  input  logic        pix_out_tready
);

  logic        skid_valid;
  logic [31:0] skid_word;
  logic [31:0] in_word;
  logic        output_free;
  logic        output_load;
  logic        skid_load;

  assign in_ready    = ~skid_valid;
  assign in_word     = {in_last, in_user, in_rgb};
  assign output_free = ~pix_out_tvalid | pix_out_tready;
  assign output_load = output_free & (skid_valid | in_valid);
  assign skid_load  = ~output_free & in_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      pix_out_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      pix_out_tvalid <= ~output_free | skid_valid | in_valid;
      skid_valid    <= skid_load | (skid_valid & ~output_free);
    end
  end

  // Skid register
  logic skid_clk;

  sr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  // Output register
  // It is cleared in reset, so TUSER and TLAST are known from the first cycle on.
  logic        output_clk;
  logic [31:0] output_word;

  sr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load | rst_core),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst_core) begin
      output_word <= '0;
    end else begin
      output_word <= skid_valid ? skid_word : in_word;
    end
  end

  assign pix_out_tdata = {2'b00, output_word[29:0]};
  assign pix_out_tuser = output_word[30];
  assign pix_out_tlast = output_word[31];

endmodule
