// Pixel input port. A beat is taken at most every second cycle, and only when the register toward
// the coordinate unit is already free and the delay memory has room, so pix_in_tready can come
// straight from a register. The accepted beat's colour goes to the delay memory in the next cycle,
// and a frame start that meets a staged configuration set is marked as the switch pixel.

module sr_pixel_in (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_core,
  input  logic        scan_en,

  // pixel input stream
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] pix_in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  input  logic        pix_in_tvalid,
  output logic        pix_in_tready,

  // configuration switch
  input  logic        cfg_staged_ready,
  output logic        cfg_take,

  // toward the coordinate unit
  output logic        coord_valid,
  input  logic        coord_ready,
  output logic [15:0] coord_depth,
  output logic        coord_user,
  output logic        coord_last,
  output logic        coord_switch,

  // toward the delay memory
  output logic        delay_write,
  output logic [32:0] delay_word,
  input  logic        delay_room
);

  logic accept;
  logic take;

  assign accept = pix_in_tvalid & pix_in_tready;
  assign take   = accept & pix_in_tuser & cfg_staged_ready;

  // Ready register
  // We never raise ready in the cycle after a beat, which gives the one-in-two rate and lets a
  // beat's delay memory write land before delay_room can be sampled again.
  always_ff @(posedge clk) begin
    if (rst_port | rst_core) begin
      pix_in_tready <= 1'b0;
    end else begin
      pix_in_tready <= ~accept & (~coord_valid | coord_ready) & delay_room;
    end
  end

  // Beat register
  // The colour bits are placed by the delay memory at the east edge and the rest by the coordinate
  // unit in the west band, so each half has a clock gate of its own. With one gate for both, a
  // leaf of its tree spanned the core and its clock pins saw 157 ps of slew.
  logic        colour_clk;
  logic        beat_clk;
  logic [29:0] beat_rgb;

  sr_clock_gate u_colour_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (colour_clk)
  );

  always_ff @(posedge colour_clk) begin
    beat_rgb <= pix_in_tdata[29:0];
  end

  sr_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    coord_depth  <= pix_in_tdata[47:32];
    coord_user   <= pix_in_tuser;
    coord_last   <= pix_in_tlast;
    coord_switch <= pix_in_tuser & cfg_staged_ready;
  end

  // Handshakes and pulses
  always_ff @(posedge clk) begin
    if (rst_core) begin
      coord_valid <= 1'b0;
      delay_write <= 1'b0;
      cfg_take    <= 1'b0;
    end else begin
      coord_valid <= accept | (coord_valid & ~coord_ready);
      delay_write <= accept;
      cfg_take    <= take;
    end
  end

  assign delay_word = {coord_switch, coord_last, coord_user, beat_rgb};

endmodule
