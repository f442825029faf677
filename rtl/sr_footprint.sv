// Footprint stage. It finds the nine quads around the sample point, drops those outside the
// shadow-map window and turns the rest into at most two reads per bank. Bank and address come
// from the absolute quad position modulo 64 x 32.

module sr_footprint
  import sr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core,
  input  logic                  scan_en,

  // from the coordinate unit
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [18:0]           in_u,
  input  logic [18:0]           in_v,
  input  logic                  in_range_error,
  input  logic [15:0]           in_z,
  input  logic                  in_switch,
  // The window origin and the bias are taken from the staged set here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  sr_cfg_t               cfg_staged,
  /* verilator lint_on UNUSEDSIGNAL */

  // request bundle toward the scheduler
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [7:0][1:0]       out_read,
  output logic [7:0][1:0][7:0]  out_address,
  output logic [7:0][1:0][1:0]  out_row,
  output logic                  out_parity,
  output logic [1:0]            out_column0,
  output logic                  out_offset_x,
  output logic                  out_offset_y,
  output logic [7:0]            out_frac_x,
  output logic [7:0]            out_frac_y,
  output logic signed [17:0]    out_reference,
  output logic [8:0]            out_inside,
  output logic                  out_switch
);

  logic accept;

  assign in_ready = ~out_valid | out_ready;
  assign accept   = in_valid & in_ready;

  // Active window and bias, switched by the switch pixel, which already uses the new set
  logic               window_clk;
  logic [9:0]         window_x;
  logic [9:0]         window_y;
  logic signed [15:0] active_bias;
  logic [9:0]         origin_x;
  logic [9:0]         origin_y;
  logic signed [15:0] bias;

  sr_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (rst_core | (accept & in_switch)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst_core) begin
      window_x    <= '0;
      window_y    <= '0;
      active_bias <= '0;
    end else begin
      window_x    <= cfg_staged.win_x;
      window_y    <= cfg_staged.win_y;
      active_bias <= cfg_staged.bias;
    end
  end

  assign origin_x = in_switch ? cfg_staged.win_x : window_x;
  assign origin_y = in_switch ? cfg_staged.win_y : window_y;
  assign bias     = in_switch ? cfg_staged.bias : active_bias;

  // Biased reference depth
  // The filter compares every texel with z + BIAS. Forming the sum here keeps the adder out of the
  // filter's compare stage, which has the whole 48-texel fan-out to drive.
  logic signed [17:0] biased_depth;

  assign biased_depth = 18'($signed({1'b0, in_z})) + 18'(bias);

  // Base quad
  // The footprint starts two texels left of the sample texel, so the base quad is the sample's
  // quad minus one and the texel offset is the sample texel's low bit. The window test then
  // needs one subtraction per axis and compares against constants.
  logic [9:0]         sample_x;
  logic [9:0]         sample_y;
  logic [5:0]         quad_x0;
  logic [4:0]         quad_y0;
  logic signed [10:0] window_dx;
  logic signed [10:0] window_dy;

  assign sample_x  = in_u[18:9];
  assign sample_y  = in_v[18:9];
  assign quad_x0   = sample_x[5:0] - 6'd1;
  assign quad_y0   = sample_y[4:0] - 5'd1;
  assign window_dx = $signed({1'b0, sample_x}) - $signed({1'b0, origin_x});
  assign window_dy = $signed({1'b0, sample_y}) - $signed({1'b0, origin_y});

  // Window mask per quad column and row
  logic [2:0] inside_x;
  logic [2:0] inside_y;
  logic [8:0] quad_inside;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      inside_x[step] = (window_dx >= 11'(1 - step)) && (window_dx <= 11'(64 - step));
      inside_y[step] = (window_dy >= 11'(1 - step)) && (window_dy <= 11'(32 - step));
    end

    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        quad_inside[3 * row + column] = inside_x[column] & inside_y[row] & ~in_range_error;
      end
    end
  end

  // Bank requests
  // Bank column c holds quad column (c - qx0) mod 4, and none when that is 3. Rows 0 and 2 share
  // the base quad's parity, so those banks take two reads.
  logic [7:0][1:0]      read;
  logic [7:0][1:0][7:0] address;
  logic [7:0][1:0][1:0] row_tag;
  logic [2:0][3:0]      quad_row_address;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      quad_row_address[row] = 4'((quad_y0 + 5'(row)) >> 1);
    end

    for (int bank = 0; bank < 8; bank++) begin
      logic [1:0] column;
      logic [1:0] step;
      logic [3:0] column_address;
      logic       same_parity;
      logic       step_inside;
      logic       step_inside_far;

      column         = 2'(bank);
      step           = column - quad_x0[1:0];
      column_address = quad_x0[5:2] + 4'(column < quad_x0[1:0]);
      same_parity    = (bank >= 4) == quad_y0[0];

      step_inside     = 1'b0;
      step_inside_far = 1'b0;
      for (int index = 0; index < 3; index++) begin
        if (step == 2'(index)) begin
          step_inside     = same_parity ? quad_inside[index] : quad_inside[3 + index];
          step_inside_far = same_parity & quad_inside[6 + index];
        end
      end

      read[bank][0]    = step_inside;
      read[bank][1]    = step_inside_far;
      address[bank][0] = {same_parity ? quad_row_address[0] : quad_row_address[1], column_address};
      address[bank][1] = {quad_row_address[2], column_address};
      row_tag[bank][0] = same_parity ? 2'd0 : 2'd1;
      row_tag[bank][1] = 2'd2;
    end
  end

  // Output register
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  sr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_read     <= read;
    out_address  <= address;
    out_row      <= row_tag;
    out_parity   <= quad_y0[0];
    out_column0  <= quad_x0[1:0];
    out_offset_x <= in_u[8];
    out_offset_y <= in_v[8];
    out_frac_x   <= in_u[7:0];
    out_frac_y   <= in_v[7:0];
    out_reference <= biased_depth;
    out_inside   <= quad_inside;
    out_switch   <= in_switch;
  end

endmodule
