// APB3 configuration registers (pclk domain)
//
// The slave answers with no wait states once the APB domain is out of reset. Read data and the
// slave error are registered one cycle ahead, in the setup phase, so every APB output comes from a
// flip-flop. A write takes effect at the end of its access phase unless the registered error is set.
// CTRL.APPLY raises the request to the core, and the held registers stay frozen while APPLY_BUSY is
// set, so that the core can capture them without a data synchronizer.

module sr_apb_regs
  import sr_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_apb_port,
  input  logic        rst_apb,
  input  logic        scan_en,

  input  logic [7:0]  apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output sr_cfg_t     cfg_held,
  output logic        apply_req,
  input  logic        apply_ack_synced,
  input  logic        staged_synced,
  input  logic        core_reset_synced
);

  localparam logic [7:0] CTRL_ADDR    = 8'h00;
  localparam logic [7:0] STATUS_ADDR  = 8'h04;
  localparam logic [7:0] WINDOW_ADDR  = 8'h08;
  localparam logic [7:0] BIAS_ADDR    = 8'h0C;
  localparam logic [7:0] AMBIENT_ADDR = 8'h10;
  localparam logic [7:0] TERM_ADDR    = 8'h20;
  localparam int         TERMS        = 12;

  logic [9:0]  window_x;
  logic [9:0]  window_y;
  logic [15:0] bias;
  logic [29:0] ambient;
  logic [23:0] term [TERMS];

  // address decode
  logic             ctrl_select;
  logic             status_select;
  logic             window_select;
  logic             bias_select;
  logic             ambient_select;
  logic [TERMS-1:0] term_select;
  logic             config_select;

  assign ctrl_select    = apb_paddr == CTRL_ADDR;
  assign status_select  = apb_paddr == STATUS_ADDR;
  assign window_select  = apb_paddr == WINDOW_ADDR;
  assign bias_select    = apb_paddr == BIAS_ADDR;
  assign ambient_select = apb_paddr == AMBIENT_ADDR;

  for (genvar index = 0; index < TERMS; index++) begin : g_term_select
    assign term_select[index] = apb_paddr == TERM_ADDR + 8'(4 * index);
  end

  assign config_select = window_select | bias_select | ambient_select | (|term_select);

  // write checks
  logic apply_busy;
  logic write_error;

  assign apply_busy  = apply_req | apply_ack_synced;
  assign write_error = ~(ctrl_select | status_select | config_select)
                     | status_select
                     | (config_select & apply_busy)
                     | (ctrl_select & apb_pwdata[0] & apply_busy);

  // read mux
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (status_select) begin
      read_word[2:0] = {core_reset_synced, staged_synced, apply_busy};
    end
    if (window_select) begin
      read_word[9:0]   = window_x;
      read_word[25:16] = window_y;
    end
    if (bias_select) begin
      read_word[15:0] = bias;
    end
    if (ambient_select) begin
      read_word[29:0] = ambient;
    end
    for (int index = 0; index < TERMS; index++) begin
      if (term_select[index]) begin
        read_word[23:0] = term[index];
      end
    end
  end

  // APB response
  logic write_commit;

  assign write_commit = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;

  // The error flag is recomputed in every cycle of a transfer except the last, so it is high only
  // in access phases and holds the checks made one cycle before the transfer completes.
  // The held registers clear one edge after the request, so a capture that the core has already
  // started never sees them change while the request is still up.
  logic rst_held;

  always_ff @(posedge pclk) begin
    rst_held <= rst_apb;
  end

  always_ff @(posedge pclk) begin
    apb_pready  <= ~(rst_apb_port | rst_apb | rst_held);
    apb_prdata  <= read_word;
    apb_pslverr <= apb_psel & apb_pwrite & ~(apb_penable & apb_pready) & write_error;
  end

  // apply request
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      apply_req <= 1'b0;
    end else if (apply_ack_synced) begin
      apply_req <= 1'b0;
    end else if (write_commit & ctrl_select & apb_pwdata[0]) begin
      apply_req <= 1'b1;
    end
  end

  // held registers, one clock gate each
  logic window_clk;
  logic bias_clk;
  logic ambient_clk;

  sr_clock_gate u_window_gate (
    .clk       (pclk),
    .enable    ((write_commit & window_select) | rst_held),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  sr_clock_gate u_bias_gate (
    .clk       (pclk),
    .enable    ((write_commit & bias_select) | rst_held),
    .scan_en   (scan_en),
    .gated_clk (bias_clk)
  );

  sr_clock_gate u_ambient_gate (
    .clk       (pclk),
    .enable    ((write_commit & ambient_select) | rst_held),
    .scan_en   (scan_en),
    .gated_clk (ambient_clk)
  );

  always_ff @(posedge window_clk) begin
    window_x <= rst_held ? '0 : apb_pwdata[9:0];
    window_y <= rst_held ? '0 : apb_pwdata[25:16];
  end

  always_ff @(posedge bias_clk) begin
    bias <= rst_held ? '0 : apb_pwdata[15:0];
  end

  always_ff @(posedge ambient_clk) begin
    ambient <= rst_held ? '0 : apb_pwdata[29:0];
  end

  for (genvar index = 0; index < TERMS; index++) begin : g_term
    logic        term_clk;
    logic [23:0] value;

    sr_clock_gate u_term_gate (
      .clk       (pclk),
      .enable    ((write_commit & term_select[index]) | rst_held),
      .scan_en   (scan_en),
      .gated_clk (term_clk)
    );

    always_ff @(posedge term_clk) begin
      value <= rst_held ? '0 : apb_pwdata[23:0];
    end

    assign term[index] = value;
  end

  // held set toward the core
  assign cfg_held.win_x    = window_x;
  assign cfg_held.win_y    = window_y;
  assign cfg_held.bias     = bias;
  assign cfg_held.amb_r    = ambient[9:0];
  assign cfg_held.amb_g    = ambient[19:10];
  assign cfg_held.amb_b    = ambient[29:20];
  assign cfg_held.u.start  = term[0];
  assign cfg_held.u.dx     = term[1];
  assign cfg_held.u.dy     = term[2];
  assign cfg_held.u.offset = term[3];
  assign cfg_held.v.start  = term[4];
  assign cfg_held.v.dx     = term[5];
  assign cfg_held.v.dy     = term[6];
  assign cfg_held.v.offset = term[7];
  assign cfg_held.z.start  = term[8];
  assign cfg_held.z.dx     = term[9];
  assign cfg_held.z.dy     = term[10];
  assign cfg_held.z.offset = term[11];

endmodule
