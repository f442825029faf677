// Percentage-closer filter. The first stage compares every texel of the gathered quads with the
// biased reference depth that the footprint stage formed, which is cheaper than selecting the 25
// texels first. The second stage picks the 5x5 footprint out of the lit texels and forms the edge
// and corner terms, and the third adds them up and scales the sum to an 8-bit factor. The pipeline
// never stalls, because the scheduler only sends a pixel when it holds a credit for a factor queue
// entry.

module sr_pcf_filter
  import sr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core,
  input  logic         scan_en,

  // filter input register of the scheduler
  input  logic         flt_valid,
  input  logic [767:0] flt_quads,
  input  logic [1:0]   flt_column0,
  input  logic         flt_offset_x,
  input  logic         flt_offset_y,
  input  logic [7:0]   flt_frac_x,
  input  logic [7:0]   flt_frac_y,
  input  logic [11:0][17:0] flt_reference,
  input  logic [8:0]   flt_inside,
  input  logic         flt_switch,

  // toward the compositor
  output logic         out_valid,
  output logic [7:0]   out_factor,
  output logic         out_switch
);

  // Depth compare on all 48 gathered texels
  // A negative reference lights every texel and one above 65535 none. The four texels of each
  // gathered quad compare with that quad's own copy of the reference.
  logic [47:0] texel_lit;

  always_comb begin
    for (int texel = 0; texel < 48; texel++) begin
      logic [15:0] depth;
      logic [17:0] reference;

      depth            = flt_quads[16 * texel +: 16];
      reference        = flt_reference[texel / 4];
      texel_lit[texel] = reference[17] | (~reference[16] & (reference[15:0] <= depth));
    end
  end

  // Window mask per gathered quad
  // Column c holds quad (c - column0) mod 4 of its row. Quad 3 does not exist, and its column is
  // never selected, so it reads as not inside.
  logic [11:0] row_inside;
  logic [47:0] masked_lit;

  assign row_inside = {1'b0, flt_inside[8:6], 1'b0, flt_inside[5:3], 1'b0, flt_inside[2:0]};

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic [5:0] first_texel;
        logic [1:0] quad;
        logic       read;

        first_texel = 6'(16 * row + 4 * column);
        quad        = 2'(column) - flt_column0;
        read        = row_inside[4 * row + 32'(quad)];
        masked_lit[first_texel +: 4] = texel_lit[first_texel +: 4] | {4{~read}};
      end
    end
  end

  // Compare stage register
  // The column select is kept one-hot to shorten the select in the next stage.
  logic        compare_clk;
  logic        compare_valid;
  logic        compare_switch;
  logic [47:0] compare_lit;
  logic [3:0]  compare_column;
  logic        compare_offset_x;
  logic        compare_offset_y;
  logic [7:0]  compare_frac_x;
  logic [7:0]  compare_frac_y;
  logic [15:0] compare_frac_xy;

  sr_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (flt_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_lit      <= masked_lit;
    compare_column   <= 4'b0001 << flt_column0;
    compare_offset_x <= flt_offset_x;
    compare_offset_y <= flt_offset_y;
    compare_frac_x   <= flt_frac_x;
    compare_frac_y   <= flt_frac_y;
    compare_frac_xy  <= flt_frac_x * flt_frac_y;
    compare_switch   <= flt_switch;
  end

  // Column select
  // Block texel (x, y) of the 6x6 block lies in quad (x / 2, y / 2), texel (x mod 2, y mod 2).
  logic [35:0] block_lit;

  always_comb begin
    for (int y = 0; y < 6; y++) begin
      for (int x = 0; x < 6; x++) begin
        logic texel;

        texel = 1'b0;
        for (int first = 0; first < 4; first++) begin
          logic [3:0] quad_lit;

          quad_lit = compare_lit[((y / 2) * 4 + (first + x / 2) % 4) * 4 +: 4];
          texel    = texel | (compare_column[first] & quad_lit[2 * (y % 2) + x % 2]);
        end
        block_lit[6 * y + x] = texel;
      end
    end
  end

  // Footprint select
  // Footprint texel (a, b) is bit 5 * b + a.
  logic [24:0] lit;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 5; a++) begin
        lit[5 * b + a] = block_lit[6 * (b + 32'(compare_offset_y)) + a + 32'(compare_offset_x)];
      end
    end
  end

  // Weight terms
  // With wx = 256 * inner + fx * edge, where inner is 1 for a = 0..3 and edge is -1, 0, 0, 0, +1,
  // the sum splits into a lit count of the inner 4x4 block, two edge terms and one corner term.
  // Each edge term is fx times the lit count on the far edge less fx times that on the near edge.
  function automatic logic [9:0] times_count(logic [7:0] value, logic [2:0] count);
    if (count[2]) begin
      return {value, 2'b00};
    end
    return ({1'b0, value, 1'b0} & {10{count[1]}}) + ({2'b00, value} & {10{count[0]}});
  endfunction

  function automatic logic [16:0] times_pair(logic [15:0] value, logic [1:0] count);
    if (count[1]) begin
      return {value, 1'b0};
    end
    return {1'b0, value} & {17{count[0]}};
  endfunction

  logic [4:0] inner_count;
  logic [2:0] near_x;
  logic [2:0] far_x;
  logic [2:0] near_y;
  logic [2:0] far_y;
  logic [1:0] corner_plus;
  logic [1:0] corner_minus;

  always_comb begin
    inner_count = '0;
    near_x      = '0;
    far_x       = '0;
    near_y      = '0;
    far_y       = '0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++) begin
        inner_count = inner_count + 5'(lit[5 * b + a]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      near_x = near_x + 3'(lit[5 * k]);
      far_x  = far_x + 3'(lit[5 * k + 4]);
      near_y = near_y + 3'(lit[k]);
      far_y  = far_y + 3'(lit[20 + k]);
    end
    corner_plus  = 2'(lit[0]) + 2'(lit[24]);
    corner_minus = 2'(lit[4]) + 2'(lit[20]);
  end

  // Term stage register
  logic               term_clk;
  logic               term_valid;
  logic               term_switch;
  logic [4:0]         term_inner;
  logic signed [10:0] term_x;
  logic signed [10:0] term_y;
  logic signed [17:0] term_corner;

  sr_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_inner  <= inner_count;
    term_x      <= 11'(times_count(compare_frac_x, far_x))
                 - 11'(times_count(compare_frac_x, near_x));
    term_y      <= 11'(times_count(compare_frac_y, far_y))
                 - 11'(times_count(compare_frac_y, near_y));
    term_corner <= 18'(times_pair(compare_frac_xy, corner_plus))
                 - 18'(times_pair(compare_frac_xy, corner_minus));
    term_switch <= compare_switch;
  end

  // Factor, rounded half up
  // The lit sum lies in 0 to 2^20, so it is formed modulo 2^21. A full sum gives 255.5 before the
  // floor, so the factor never needs saturating.
  logic [20:0] lit_sum;
  logic [28:0] scaled;

  assign lit_sum = (21'(term_inner) << 16)
                 + (21'(term_x) << 8)
                 + (21'(term_y) << 8)
                 + 21'(term_corner);
  assign scaled  = (29'(lit_sum) << 8) - 29'(lit_sum) + 29'(1 << 19);

  always_ff @(posedge clk) begin
    out_factor <= 8'(scaled >> 20);
    out_switch <= term_switch;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst_core) begin
      compare_valid <= 1'b0;
      term_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      compare_valid <= flt_valid;
      term_valid    <= compare_valid;
      out_valid     <= term_valid;
    end
  end

endmodule
