// Compositor. Factors from the filter wait in a four-entry queue, one per scheduler credit, and
// each is paired in order with the next colour from the delay memory. The gain and the scaled
// colour are formed over four stages with constant-reciprocal multiplies in place of the divisions
// by 255 and 1023. A switch pixel takes AMBIENT from the staged set as it is paired.

module sr_composite
  import sr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  // from the filter
  input  logic        factor_valid,
  input  logic [7:0]  factor,
  input  logic        factor_switch,
  output logic        factor_pop,

  // from the delay memory
  input  logic        colour_valid,
  input  logic [32:0] colour_word,
  output logic        colour_pop,

  // configuration switch
  /* verilator lint_off UNUSEDSIGNAL */
  input  sr_cfg_t     cfg_staged,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_switched,

  // toward the pixel output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [29:0] out_rgb,
  output logic        out_user,
  output logic        out_last
);

  // Factor queue
  // Entry 0 is always the head, so the gain multiply starts from a flop. No full check is needed,
  // because the scheduler keeps at most FACTOR_CREDITS factors in the filter and this queue.
  localparam int QUEUE_BITS = $clog2(FACTOR_CREDITS + 1);

  logic [FACTOR_CREDITS-1:0][7:0] queue_factor;
  logic [FACTOR_CREDITS-1:0]      queue_switch;
  logic [QUEUE_BITS-1:0]          queue_count;
  logic [QUEUE_BITS-1:0]          queue_slot;
  logic                           pair;

  assign queue_slot = queue_count - QUEUE_BITS'(pair);

  always_ff @(posedge clk) begin
    for (int k = 0; k < FACTOR_CREDITS; k++) begin
      if (factor_valid && queue_slot == QUEUE_BITS'(k)) begin
        queue_factor[k] <= factor;
        queue_switch[k] <= factor_switch;
      end else if (pair && k < FACTOR_CREDITS - 1) begin
        queue_factor[k] <= queue_factor[(k + 1) % FACTOR_CREDITS];
        queue_switch[k] <= queue_switch[(k + 1) % FACTOR_CREDITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_count <= '0;
      factor_pop  <= 1'b0;
    end else begin
      queue_count <= queue_count + QUEUE_BITS'(factor_valid) - QUEUE_BITS'(pair);
      factor_pop  <= pair;
    end
  end

  // Stage handshakes
  logic weight_valid;
  logic gain_valid;
  logic scaled_valid;
  logic out_free;
  logic scaled_free;
  logic gain_free;
  logic weight_free;
  logic gain_load;
  logic scaled_load;
  logic out_load;

  assign out_free    = ~out_valid | out_ready;
  assign scaled_free = ~scaled_valid | out_free;
  assign gain_free   = ~gain_valid | scaled_free;
  assign weight_free = ~weight_valid | gain_free;
  assign pair        = (queue_count != '0) & colour_valid & weight_free;
  assign gain_load   = weight_valid & gain_free;
  assign scaled_load = gain_valid & scaled_free;
  assign out_load    = scaled_valid & out_free;
  assign colour_pop  = pair;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      weight_valid <= 1'b0;
      gain_valid   <= 1'b0;
      scaled_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      weight_valid <= pair | (weight_valid & ~gain_free);
      gain_valid   <= gain_load | (gain_valid & ~scaled_free);
      scaled_valid <= scaled_load | (scaled_valid & ~out_free);
      out_valid    <= out_load | (out_valid & ~out_ready);
    end
  end

  // Ambient copies
  // The staged set sits at the far end of the block, so we take the ambient levels through a
  // local copy that follows it every cycle. The staged set is written many cycles before a switch
  // pixel can reach this unit and holds until the switch pixel has left it.
  logic            ambient_clk;
  logic [2:0][9:0] staged_ambient;
  logic [2:0][9:0] active_ambient;
  logic [2:0][9:0] ambient;
  logic [2:0][9:0] headroom;
  logic [7:0]      head_factor;
  logic            head_switch;

  always_ff @(posedge clk) begin
    staged_ambient <= {cfg_staged.amb_b, cfg_staged.amb_g, cfg_staged.amb_r};
  end

  assign head_factor = queue_factor[0];
  assign head_switch = queue_switch[0];
  assign ambient     = head_switch ? staged_ambient : active_ambient;
  assign headroom    = ~ambient;

  sr_clock_gate u_ambient_gate (
    .clk       (clk),
    .enable    ((pair & head_switch) | rst_core),
    .scan_en   (scan_en),
    .gated_clk (ambient_clk)
  );

  always_ff @(posedge ambient_clk) begin
    active_ambient <= rst_core ? '0 : staged_ambient;
  end

  // Weight stage, (1023 - ambient) * factor
  // The eight partial products are reduced by 3:2 compressors (8, 6, 4, 3, 2 rows) ahead of one
  // carry chain, which keeps the multiply short enough to follow the ambient select.
  function automatic logic [1:0][17:0] compress(logic [17:0] a, logic [17:0] b, logic [17:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [2:0][17:0] weight_next;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [7:0][17:0] level0;
      logic [5:0][17:0] level1;
      logic [3:0][17:0] level2;
      logic [2:0][17:0] level3;
      logic [1:0][17:0] level4;

      for (int k = 0; k < 8; k++) begin
        level0[k] = (18'(headroom[ch]) << k) & {18{head_factor[k]}};
      end

      for (int k = 0; k < 2; k++) begin
        {level1[2 * k + 1], level1[2 * k]} = compress(level0[3 * k], level0[3 * k + 1], level0[3 * k + 2]);
      end
      level1[5] = level0[7];
      level1[4] = level0[6];

      for (int k = 0; k < 2; k++) begin
        {level2[2 * k + 1], level2[2 * k]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      end

      {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      level3[2]   = level2[3];

      level4 = compress(level3[0], level3[1], level3[2]);

      weight_next[ch] = level4[0] + level4[1];
    end
  end

  logic             weight_clk;
  logic [2:0][17:0] weight;
  logic [2:0][9:0]  weight_ambient;
  logic [2:0][9:0]  weight_colour;
  logic [2:0]       weight_flags;

  sr_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (pair),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight         <= weight_next;
    weight_ambient <= ambient;
    weight_colour  <= colour_word[29:0];
    weight_flags   <= colour_word[32:30];
  end

  // Gain stage
  // Dividing by 255 is a multiply by 263173 = 2^18 + 2^10 + 2^2 + 1 and a shift by 26, which is
  // exact for every weight up to 1023 * 255.
  logic            gain_clk;
  logic [2:0][9:0] gain_next;
  logic [2:0][9:0] gain;
  logic [2:0][9:0] gain_colour;
  logic [2:0]      gain_flags;

  sr_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [36:0] reciprocal;

      reciprocal    = (37'(weight[ch]) << 18)
                    + (37'(weight[ch]) << 10)
                    + (37'(weight[ch]) << 2)
                    + 37'(weight[ch]);
      gain_next[ch] = weight_ambient[ch] + 10'(reciprocal >> 26);
    end
  end

  always_ff @(posedge gain_clk) begin
    gain        <= gain_next;
    gain_colour <= weight_colour;
    gain_flags  <= weight_flags;
  end

  // Scaled colour stage, colour * gain + 511
  logic             scaled_clk;
  logic [2:0][19:0] scaled;
  logic [2:0]       scaled_flags;

  sr_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (scaled_load),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      scaled[ch] <= 20'(gain_colour[ch]) * 20'(gain[ch]) + 20'd511;
    end
    scaled_flags <= gain_flags;
  end

  // Output stage
  // Dividing by 1023 is a multiply by 1049602 = 2^20 + 2^10 + 2^1 and a shift by 30, exact up to
  // 1047040. The largest scaled value is 1023 * 1023 + 511, so the result never needs saturating.
  logic            out_clk;
  logic            out_switch;
  logic [2:0][9:0] out_next;

  sr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [40:0] reciprocal;

      reciprocal   = (41'(scaled[ch]) << 20) + (41'(scaled[ch]) << 10) + (41'(scaled[ch]) << 1);
      out_next[ch] = 10'(reciprocal >> 30);
    end
  end

  always_ff @(posedge out_clk) begin
    out_rgb    <= out_next;
    out_user   <= scaled_flags[0];
    out_last   <= scaled_flags[1];
    out_switch <= scaled_flags[2];
  end

  // Switch done
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cfg_switched <= 1'b0;
    end else begin
      cfg_switched <= out_valid & out_ready & out_switch;
    end
  end

endmodule
