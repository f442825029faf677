// Shared types of Spicebush-SRC

package sr_pkg;

  // one coordinate's stepping terms
  typedef struct packed {
    logic signed [23:0] start;
    logic signed [23:0] dx;
    logic signed [23:0] dy;
    logic signed [23:0] offset;
  } sr_terms_t;

  // one configuration set, as held, staged and active
  typedef struct packed {
    logic [9:0]         win_x;
    logic [9:0]         win_y;
    logic signed [15:0] bias;
    logic [9:0]         amb_r;
    logic [9:0]         amb_g;
    logic [9:0]         amb_b;
    sr_terms_t          u;
    sr_terms_t          v;
    sr_terms_t          z;
  } sr_cfg_t;

  localparam int CFG_BITS = $bits(sr_cfg_t);

  // factors that may be in flight between the scheduler and the compositor
  localparam int FACTOR_CREDITS = 4;

endpackage
