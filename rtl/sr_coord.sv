// Coordinate unit. Each accepted pixel steps the u, v and z terms along the scanline, and the terms
// are then multiplied by the pixel's depth over two stages, shifted down and offset. The pipeline
// stalls as a whole on out_ready. A switch pixel takes START from the staged set as it enters and
// OFFSET as it enters the product stage, and loads each into the active copy.

module sr_coord
  import sr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  // from the pixel input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_depth,
  input  logic        in_user,
  input  logic        in_last,
  input  logic        in_switch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sr_cfg_t     cfg_staged,
  /* verilator lint_on UNUSEDSIGNAL */

  // toward the footprint stage
  output logic        out_valid,
  input  logic        out_ready,
  output logic [18:0] out_u,
  output logic [18:0] out_v,
  output logic        out_range_error,
  output logic [15:0] out_z,
  output logic        out_switch
);

  // Coordinate index 0 is u, 1 is v and 2 is z.
  logic [2:0][23:0] staged_start;
  logic [2:0][23:0] staged_dx;
  logic [2:0][23:0] staged_dy;
  logic [2:0][23:0] staged_offset;

  assign staged_start  = {cfg_staged.z.start, cfg_staged.v.start, cfg_staged.u.start};
  assign staged_dx     = {cfg_staged.z.dx, cfg_staged.v.dx, cfg_staged.u.dx};
  assign staged_dy     = {cfg_staged.z.dy, cfg_staged.v.dy, cfg_staged.u.dy};
  assign staged_offset = {cfg_staged.z.offset, cfg_staged.v.offset, cfg_staged.u.offset};

  // Stage handshakes
  logic step_valid;
  logic product_valid;
  logic product_free;
  logic out_free;
  logic accept;
  logic product_load;
  logic out_load;

  assign out_free     = ~out_valid | out_ready;
  assign product_free = ~product_valid | out_free;
  assign in_ready     = ~step_valid | product_free;
  assign accept       = in_valid & in_ready;
  assign product_load = step_valid & product_free;
  assign out_load     = product_valid & out_free;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      step_valid    <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      step_valid    <= accept | (step_valid & ~product_free);
      product_valid <= product_load | (product_valid & ~out_free);
      out_valid     <= out_load | (out_valid & ~out_ready);
    end
  end

  // Active stepping terms
  logic               step_terms_clk;
  logic signed [23:0] active_start [3];
  logic signed [23:0] active_dx [3];
  logic signed [23:0] active_dy [3];

  sr_clock_gate u_step_terms_gate (
    .clk       (clk),
    .enable    ((accept & in_switch) | rst_core),
    .scan_en   (scan_en),
    .gated_clk (step_terms_clk)
  );

  always_ff @(posedge step_terms_clk) begin
    for (int c = 0; c < 3; c++) begin
      active_start[c] <= rst_core ? '0 : staged_start[c];
      active_dx[c]    <= rst_core ? '0 : staged_dx[c];
      active_dy[c]    <= rst_core ? '0 : staged_dy[c];
    end
  end

  // Scanline stepping
  // The term register doubles as the first stage, since it only changes when a pixel enters.
  logic               step_clk;
  logic signed [23:0] row [3];
  logic signed [23:0] term [3];
  logic signed [23:0] row_next [3];
  logic signed [23:0] term_next [3];
  logic [15:0]        step_depth;
  logic               step_switch;
  logic               previous_last;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [23:0] start;

      start = in_switch ? staged_start[c] : active_start[c];
      if (in_user) begin
        row_next[c]  = start;
        term_next[c] = start;
      end else if (previous_last) begin
        row_next[c]  = row[c] + active_dy[c];
        term_next[c] = row[c] + active_dy[c];
      end else begin
        row_next[c]  = row[c];
        term_next[c] = term[c] + active_dx[c];
      end
    end
  end

  sr_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (accept | rst_core),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 3; c++) begin
      row[c]  <= rst_core ? '0 : row_next[c];
      term[c] <= rst_core ? '0 : term_next[c];
    end
    previous_last <= ~rst_core & in_last;
    step_depth    <= in_depth;
    step_switch   <= ~rst_core & in_switch;
  end

  // Active offsets
  logic               offset_clk;
  logic signed [23:0] active_offset [3];
  logic signed [23:0] offset [3];

  sr_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    ((product_load & step_switch) | rst_core),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    for (int c = 0; c < 3; c++) begin
      active_offset[c] <= rst_core ? '0 : staged_offset[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      offset[c] = step_switch ? staged_offset[c] : active_offset[c];
    end
  end

  // Partial products
  // Each 24x16 product and its offset are summed in carry-save form in the first stage, and the
  // two remaining rows are added in the second. The 16 partial products and the offset, placed at
  // bit 16 so that the shift gives floor(P / 2^16) + OFFSET, are reduced by 3:2 compressors
  // (17, 12, 8, 6, 4, 3, 2 rows). Rows are 42 bits wide, which holds every sum exactly.
  function automatic logic [1:0][41:0] compress(logic [41:0] a, logic [41:0] b, logic [41:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [2:0][41:0] product_sum_rows;
  logic [2:0][41:0] product_carry_rows;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [16:0][41:0] level0;
      logic [11:0][41:0] level1;
      logic [7:0][41:0]  level2;
      logic [5:0][41:0]  level3;
      logic [3:0][41:0]  level4;
      logic [2:0][41:0]  level5;

      for (int k = 0; k < 16; k++) begin
        level0[k] = (42'(term[c]) << k) & {42{step_depth[k]}};
      end
      level0[16] = 42'(offset[c]) << 16;

      for (int k = 0; k < 5; k++) begin
        {level1[2 * k + 1], level1[2 * k]} = compress(level0[3 * k], level0[3 * k + 1], level0[3 * k + 2]);
      end
      level1[11] = level0[16];
      level1[10] = level0[15];

      for (int k = 0; k < 4; k++) begin
        {level2[2 * k + 1], level2[2 * k]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      end

      for (int k = 0; k < 2; k++) begin
        {level3[2 * k + 1], level3[2 * k]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
      end
      level3[5] = level2[7];
      level3[4] = level2[6];

      for (int k = 0; k < 2; k++) begin
        {level4[2 * k + 1], level4[2 * k]} = compress(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
      end

      {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
      level5[2]   = level4[3];

      {product_carry_rows[c], product_sum_rows[c]} = compress(level5[0], level5[1], level5[2]);
    end
  end

  logic             product_clk;
  logic [2:0][41:0] product_sum;
  logic [2:0][41:0] product_carry;
  logic             product_switch;

  sr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum    <= product_sum_rows;
    product_carry  <= product_carry_rows;
    product_switch <= step_switch;
  end

  // Product, shift and offset
  logic [2:0][25:0] sum;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = 26'((product_sum[c] + product_carry[c]) >> 16);
    end
  end

  // Range test and clamp
  logic        out_clk;
  logic [15:0] z_clamped;

  always_comb begin
    if (sum[2][25]) begin
      z_clamped = '0;
    end else if (sum[2][24:16] != '0) begin
      z_clamped = '1;
    end else begin
      z_clamped = sum[2][15:0];
    end
  end

  sr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_u           <= sum[0][18:0];
    out_v           <= sum[1][18:0];
    out_range_error <= (sum[0][25:19] != '0) | (sum[1][25:19] != '0);
    out_z           <= z_clamped;
    out_switch      <= product_switch;
  end

endmodule
