// Tap scheduler. Each pixel waits in the holding register until a gather slot is free, and the
// slots form a ring in age order. Every cycle each bank grants one request, and the grant drives
// the bank pins directly, so the bank's input latches end this one-cycle loop. The oldest slot is
// released to the filter once its last quads are returning and a factor credit is held, and the
// next pixel takes its place at the same edge.

module sr_tap_sched
  import sr_pkg::*;
#(
  parameter int GATHER_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_port,
  input  logic                              rst_core,
  input  logic                              scan_en,

  // request bundle from the footprint stage
  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [7:0][1:0]                   in_read,
  input  logic [7:0][1:0][7:0]              in_address,
  input  logic [7:0][1:0][1:0]              in_row,
  input  logic                              in_parity,
  input  logic [1:0]                        in_column0,
  input  logic                              in_offset_x,
  input  logic                              in_offset_y,
  input  logic [7:0]                        in_frac_x,
  input  logic [7:0]                        in_frac_y,
  input  logic signed [17:0]                in_reference,
  input  logic [8:0]                        in_inside,
  input  logic                              in_switch,

  // tile fill port
  input  logic [127:0]                      fill_tdata,
  input  logic [9:0]                        fill_tuser,
  input  logic                              fill_tvalid,
  output logic                              fill_tready,

  // bank pins
  output logic [7:0]                        bank_chip_enable,
  output logic [7:0]                        bank_write_enable,
  output logic [7:0][7:0]                   bank_address,
  output logic [7:0][63:0]                  bank_write_data,

  // read return tags toward the gather window
  output logic [7:0][GATHER_DEPTH-1:0]      tag_slot,
  output logic [7:0][1:0]                   tag_row,

  // slot admission toward the gather window
  output logic                              admit,
  output logic [GATHER_DEPTH-1:0]           admit_slot,
  output logic                              admit_parity,
  output logic [1:0]                        admit_column0,
  output logic                              admit_offset_x,
  output logic                              admit_offset_y,
  output logic [7:0]                        admit_frac_x,
  output logic [7:0]                        admit_frac_y,
  output logic signed [17:0]                admit_reference,
  output logic [8:0]                        admit_inside,
  output logic                              admit_switch,

  // slot release into the filter input register
  output logic                              release_valid,
  output logic [GATHER_DEPTH-1:0]           release_slot,

  // factor credit return from the compositor
  input  logic                              factor_pop
);

  localparam int DEPTH = GATHER_DEPTH;

  // Holding register
  logic                   hold_valid;
  logic                   hold_load;
  logic                   hold_clk;
  logic [7:0][1:0]        hold_read;
  logic [7:0][1:0][7:0]   hold_address;
  logic [7:0][1:0][1:0]   hold_row;

  assign in_ready  = ~hold_valid | admit;
  assign hold_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      hold_valid <= 1'b0;
    end else if (in_ready) begin
      hold_valid <= in_valid;
    end
  end

  sr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_read      <= in_read;
    hold_address   <= in_address;
    hold_row       <= in_row;
    admit_parity   <= in_parity;
    admit_column0  <= in_column0;
    admit_offset_x <= in_offset_x;
    admit_offset_y <= in_offset_y;
    admit_frac_x   <= in_frac_x;
    admit_frac_y   <= in_frac_y;
    admit_reference <= in_reference;
    admit_inside   <= in_inside;
    admit_switch   <= in_switch;
  end

  // Slot ring
  logic [DEPTH-1:0]                   occupied;
  logic [DEPTH-1:0]                   head;
  logic [DEPTH-1:0]                   tail;
  logic [DEPTH-1:0]                   head_done;
  logic [FACTOR_CREDITS-1:0]          credits;
  logic [DEPTH-1:0][7:0][1:0]         pending;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_done[slot] = head[slot] & occupied[slot] & ~|pending[slot];
    end
  end

  assign release_valid = |head_done & credits[0];
  assign release_slot  = head;
  assign admit         = hold_valid & (~|(tail & occupied) | release_valid);
  assign admit_slot    = tail;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      occupied <= '0;
      head     <= DEPTH'(1);
      tail     <= DEPTH'(1);
    end else begin
      occupied <= (occupied & ~(head & {DEPTH{release_valid}})) | (tail & {DEPTH{admit}});
      if (release_valid) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (admit) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
    end
  end

  // Factor credits, kept as a thermometer code so that the release check reads one flop
  always_ff @(posedge clk) begin
    if (rst_core) begin
      credits <= '1;
    end else if (release_valid && !factor_pop) begin
      credits <= credits >> 1;
    end else if (factor_pop && !release_valid) begin
      credits <= {credits[FACTOR_CREDITS-2:0], 1'b1};
    end
  end

  // Slot requests
  logic [DEPTH-1:0][7:0][1:0][7:0]    slot_address;
  logic [DEPTH-1:0][7:0][1:0][1:0]    slot_row;
  logic [DEPTH-1:0][7:0][7:0]         offer_address;
  logic [DEPTH-1:0][7:0][1:0]         offer_row;
  logic [7:0][DEPTH-1:0]              request;
  logic [7:0][DEPTH-1:0]              grant;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic                 slot_clk;
    logic [7:0][1:0][7:0] address;
    logic [7:0][1:0][1:0] row;

    sr_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (admit & tail[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= hold_address;
      row     <= hold_row;
    end

    assign slot_address[slot] = address;
    assign slot_row[slot]     = row;

    // A slot offers the first read of a bank before the second.
    always_ff @(posedge clk) begin
      if (rst_core) begin
        pending[slot] <= '0;
      end else if (admit && tail[slot]) begin
        pending[slot] <= hold_read;
      end else begin
        for (int bank = 0; bank < 8; bank++) begin
          pending[slot][bank][0] <= pending[slot][bank][0] & ~grant[bank][slot];
          pending[slot][bank][1] <= pending[slot][bank][1] & ~(grant[bank][slot] & ~pending[slot][bank][0]);
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        request[bank][slot]       = pending[slot][bank][0] | pending[slot][bank][1];
        offer_address[slot][bank] = pending[slot][bank][0] ? slot_address[slot][bank][0]
                                                           : slot_address[slot][bank][1];
        offer_row[slot][bank]     = pending[slot][bank][0] ? slot_row[slot][bank][0]
                                                           : slot_row[slot][bank][1];
      end
    end
  end

  // Age order: ahead[s][t] is set when slot t holds an older pixel than slot s.
  logic [DEPTH-1:0][DEPTH-1:0] ahead;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int t = 0; t < DEPTH; t++) begin
        ahead[s][t] = 1'b0;
        for (int first = 0; first < DEPTH; first++) begin
          if ((t - first + DEPTH) % DEPTH < (s - first + DEPTH) % DEPTH) begin
            ahead[s][t] = ahead[s][t] | head[first];
          end
        end
      end
    end
  end

  // Fill writes
  logic [7:0]   write_request;
  logic         write_urgent;
  logic [7:0]   write_address;
  logic [63:0]  write_even_data;
  logic [63:0]  write_odd_data;
  logic [7:0]   write_grant;

  sr_fill_in u_fill (
    .clk             (clk),
    .rst_port        (rst_port),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .fill_tdata      (fill_tdata),
    .fill_tuser      (fill_tuser),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .write_request   (write_request),
    .write_urgent    (write_urgent),
    .write_address   (write_address),
    .write_even_data (write_even_data),
    .write_odd_data  (write_odd_data),
    .write_grant     (write_grant)
  );

  // Bank arbiters
  // Order per bank: a fill write that has waited four cycles, the head slot, the fill write, younger slots.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_grant[bank] = write_request[bank] & (write_urgent | ~|(request[bank] & head));
      for (int slot = 0; slot < DEPTH; slot++) begin
        grant[bank][slot] = request[bank][slot]
                          & ~(write_request[bank] & (write_urgent | ~head[slot]))
                          & ~|(request[bank] & ahead[slot]);
      end
    end
  end

  // Bank pins, driven straight from the grants so that the macro's input latches close the loop
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_chip_enable[bank]  = write_request[bank] | |request[bank];
      bank_write_enable[bank] = write_grant[bank];
      bank_address[bank]      = write_grant[bank] ? write_address : 8'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        bank_address[bank] = bank_address[bank] | (offer_address[slot][bank] & {8{grant[bank][slot]}});
      end
      bank_write_data[bank] = bank[0] ? write_odd_data : write_even_data;
    end
  end

  // Read tags
  logic [7:0][1:0] grant_row;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_row[bank] = 2'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        grant_row[bank] = grant_row[bank] | (offer_row[slot][bank] & {2{grant[bank][slot]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      tag_slot <= '0;
    end else begin
      tag_slot <= grant;
    end
  end

  always_ff @(posedge clk) begin
    tag_row <= grant_row;
  end

endmodule
