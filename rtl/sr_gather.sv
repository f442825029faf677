// Gather window. Each slot holds twelve quads, three rows by four bank columns, so a bank's read
// data always land in the bank's own column and only the row depends on the slot's base row
// parity. The filter input register takes the released slot's stored quads together with those
// returning from the banks in the same cycle.

module sr_gather #(
  parameter int GATHER_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_core,
  input  logic                              scan_en,

  // bank read data and their tags
  input  logic [7:0][63:0]                  bank_read_data,
  input  logic [7:0][GATHER_DEPTH-1:0]      tag_slot,
  input  logic [7:0][1:0]                   tag_row,

  // slot admission
  input  logic                              admit,
  input  logic [GATHER_DEPTH-1:0]           admit_slot,
  input  logic                              admit_parity,
  input  logic [1:0]                        admit_column0,
  input  logic                              admit_offset_x,
  input  logic                              admit_offset_y,
  input  logic [7:0]                        admit_frac_x,
  input  logic [7:0]                        admit_frac_y,
  input  logic signed [17:0]                admit_reference,
  input  logic [8:0]                        admit_inside,
  input  logic                              admit_switch,

  // slot release
  input  logic                              release_valid,
  input  logic [GATHER_DEPTH-1:0]           release_slot,

  // filter input register
  output logic                              flt_valid,
  output logic [767:0]                      flt_quads,
  output logic [1:0]                        flt_column0,
  output logic                              flt_offset_x,
  output logic                              flt_offset_y,
  output logic [7:0]                        flt_frac_x,
  output logic [7:0]                        flt_frac_y,
  output logic [11:0][17:0]                 flt_reference,
  output logic [8:0]                        flt_inside,
  output logic                              flt_switch
);

  localparam int DEPTH = GATHER_DEPTH;

  // Pixel fields for the filter
  typedef struct packed {
    logic [1:0]  column0;
    logic        offset_x;
    logic        offset_y;
    logic [7:0]  frac_x;
    logic [7:0]  frac_y;
    logic signed [17:0] reference_depth;
    logic [8:0]  quad_inside;
    logic        switch_flag;
  } pixel_t;

  pixel_t                             admit_pixel;
  pixel_t [DEPTH-1:0]                 slot_pixel;
  logic   [DEPTH-1:0]                 slot_parity;
  logic   [DEPTH-1:0][2:0][3:0]       quad_write;
  logic   [DEPTH-1:0][2:0][3:0][63:0] stored;

  assign admit_pixel.column0     = admit_column0;
  assign admit_pixel.offset_x    = admit_offset_x;
  assign admit_pixel.offset_y    = admit_offset_y;
  assign admit_pixel.frac_x      = admit_frac_x;
  assign admit_pixel.frac_y      = admit_frac_y;
  assign admit_pixel.reference_depth = admit_reference;
  assign admit_pixel.quad_inside = admit_inside;
  assign admit_pixel.switch_flag = admit_switch;

  // Write enables from the read tags
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 4; column++) begin
          quad_write[slot][row][column] = (tag_slot[column][slot]     && tag_row[column]     == 2'(row))
                                        | (tag_slot[column + 4][slot] && tag_row[column + 4] == 2'(row));
        end
      end
    end
  end

  // Slot storage
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic pixel_clk;

    sr_clock_gate u_pixel_gate (
      .clk       (clk),
      .enable    (admit & admit_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      slot_pixel[slot]  <= admit_pixel;
      slot_parity[slot] <= admit_parity;
    end

    // Rows 0 and 2 come from the banks of the base quad's row parity, row 1 from the other parity.
    for (genvar row = 0; row < 3; row++) begin : gen_row
      for (genvar column = 0; column < 4; column++) begin : gen_column
        logic        quad_clk;
        logic        from_odd_bank;
        logic [63:0] quad;

        sr_clock_gate u_quad_gate (
          .clk       (clk),
          .enable    (quad_write[slot][row][column]),
          .scan_en   (scan_en),
          .gated_clk (quad_clk)
        );

        assign from_odd_bank = slot_parity[slot] ^ (row == 1);

        always_ff @(posedge quad_clk) begin
          quad <= from_odd_bank ? bank_read_data[column + 4] : bank_read_data[column];
        end

        assign stored[slot][row][column] = quad;
      end
    end
  end

  // Filter input register
  // The released slot's last quads arrive in the same cycle, so they bypass the storage.
  logic [2:0][3:0][63:0] release_quads;
  pixel_t                release_pixel;

  always_comb begin
    release_pixel = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      release_pixel = release_pixel | (release_slot[slot] ? slot_pixel[slot] : '0);
    end

    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic from_even_bank;
        logic from_odd_bank;

        from_even_bank = |(tag_slot[column] & release_slot)     && tag_row[column]     == 2'(row);
        from_odd_bank  = |(tag_slot[column + 4] & release_slot) && tag_row[column + 4] == 2'(row);

        release_quads[row][column] = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
          release_quads[row][column] = release_quads[row][column]
                                     | (release_slot[slot] ? stored[slot][row][column] : '0);
        end
        if (from_odd_bank) begin
          release_quads[row][column] = bank_read_data[column + 4];
        end else if (from_even_bank) begin
          release_quads[row][column] = bank_read_data[column];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      flt_valid <= 1'b0;
    end else begin
      flt_valid <= release_valid;
    end
  end

  logic filter_clk;

  sr_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (release_valid),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    flt_quads    <= release_quads;
    flt_column0  <= release_pixel.column0;
    flt_offset_x <= release_pixel.offset_x;
    flt_offset_y <= release_pixel.offset_y;
    flt_frac_x   <= release_pixel.frac_x;
    flt_frac_y   <= release_pixel.frac_y;
    flt_inside   <= release_pixel.quad_inside;
    flt_switch   <= release_pixel.switch_flag;
  end

  // Reference copies
  // The biased reference goes to 48 depth comparators in the filter. One register for all of
  // them needed a buffer tree of about ten stages on each bit, which cost the slow corner 20 ps
  // after routing. Each gathered quad's four comparators get a copy of their own, which the
  // placer puts beside them. keep stops synthesis from merging the equal copies.
  for (genvar quad = 0; quad < 12; quad++) begin : gen_reference
    logic [17:0] reference_copy;

    (* keep *) always_ff @(posedge filter_clk) begin
      reference_copy <= release_pixel.reference_depth;
    end

    assign flt_reference[quad] = reference_copy;
  end

endmodule
