// Must fail scripts/power_up_test.sh, with spicebush_src.sv beside it: only the core's own resets
// hold off the capture, so a request that comes out of power-up high can be taken
//
// Configuration transfer from pclk to clk
//
// A four-phase handshake carries the held set into the core. The synchronized request captures the
// held registers, which are frozen while the request is up, into the staged set and raises the
// acknowledge. The staged set stays until the compositor has switched to it: sr_pixel_in takes it
// with the first frame start after the capture, and the SWITCH pixel leaving sr_composite frees it.

module sr_cfg_cdc
  import sr_pkg::*;
(
  input  logic    clk,
  input  logic    rst_port,
  input  logic    rst_core,
  input  logic    pclk,
  input  logic    scan_en,

  input  logic    apply_req,
  input  sr_cfg_t cfg_held,
  output logic    apply_ack_synced,
  output logic    staged_synced,
  output logic    core_reset_synced,

  input  logic    cfg_take,
  input  logic    cfg_switched,
  output sr_cfg_t cfg_staged,
  output logic    cfg_staged_ready
);

  // request into clk
  logic req_synced;

  sr_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (apply_req),
    .q   (req_synced)
  );

  // capture and acknowledge
  logic ack;
  logic staged_valid;
  logic staged_taken;
  logic capture;

  assign capture = req_synced & ~ack & ~staged_valid & ~rst_port & ~rst_core;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (~req_synced) begin
      ack <= 1'b0;
    end
  end

  // staged state: EMPTY (neither flag), STAGED (valid), TAKEN (valid and taken)
  always_ff @(posedge clk) begin
    if (rst_core) begin
      staged_valid <= 1'b0;
      staged_taken <= 1'b0;
    end else begin
      if (capture) begin
        staged_valid <= 1'b1;
      end else if (cfg_switched) begin
        staged_valid <= 1'b0;
      end
      if (cfg_switched) begin
        staged_taken <= 1'b0;
      end else if (cfg_take) begin
        staged_taken <= 1'b1;
      end
    end
  end

  assign cfg_staged_ready = staged_valid & ~staged_taken;

  // staged set
  logic staged_clk;

  sr_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (capture | rst_core),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    cfg_staged <= rst_core ? '0 : cfg_held;
  end

  // status flags into pclk
  sr_sync #(.WIDTH(3)) u_status_sync (
    .clk (pclk),
    .d   ({rst_core, staged_valid, ack}),
    .q   ({core_reset_synced, staged_synced, apply_ack_synced})
  );

endmodule
