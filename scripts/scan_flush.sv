// Scan flush testbench for the stitched netlist

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  spicebush_src dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .pix_in_tdata   (64'd0),
    .pix_in_tuser   (1'b0),
    .pix_in_tlast   (1'b0),
    .pix_in_tvalid  (1'b0),
    .pix_in_tready  (),
    .pix_out_tdata  (),
    .pix_out_tuser  (),
    .pix_out_tlast  (),
    .pix_out_tvalid (),
    .pix_out_tready (1'b0),
    .fill_tdata     (128'd0),
    .fill_tuser     (10'd0),
    .fill_tvalid    (1'b0),
    .fill_tready    (),
    .isp_in_data    (256'd0),
    .isp_in_side    (16'd0),
    .isp_out_data   (),
    .isp_out_side   (),
    .apb_paddr      (8'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, one decimal number a line in chain order
  int lengths [CHAINS];
  int longest;

  // Pattern: 0011 repeated with a phase of its own per chain, then a single
  // one at an offset of its own per chain, so a short, a long or a swapped
  // chain cannot deliver the expected bits.
  function automatic bit pattern(int chain, int index);
    if (index < 64) begin
      return 1'(((index + chain) >> 1) & 1);
    end
    return index == 64 + 8 + chain;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  // Raised by the SRAM models at every clock edge with chip enable high
  int memory_enables = 0;

  initial begin
    string path;
    int file;
    int count;
    int value;
    int failed;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan_flush: FAIL no +lengths= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush: FAIL cannot open %s", path);
      $finish;
    end
    count = 0;
    longest = 0;
    while (count < CHAINS && $fscanf(file, "%d", value) == 1) begin
      lengths[count] = value;
      if (value > longest) longest = value;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("scan_flush: FAIL %0d chain lengths read from %s, expected %0d", count, path, CHAINS);
      $finish;
    end

    // Shift: drive scan_in in the low phase, sample scan_out before each
    // rising edge. After t edges the chain output carries input bit t - length,
    // inverted once per flop because SDFH has only QN.
    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        index = edge_count - lengths[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern(chain, index) ^ 1'(lengths[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_flush: chain %0d bit %0d after %0d shifts: got %b, expected %b",
                chain, index, edge_count, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern(chain, edge_count) : 1'b0;
      end
      #4;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        $display("scan_flush: chain %0d length %0d FAIL, %0d of %0d bits wrong",
          chain, lengths[chain], errors[chain], checked[chain]);
        failed++;
      end else begin
        $display("scan_flush: chain %0d length %0d ok", chain, lengths[chain]);
      end
    end
    if (memory_enables != 0) begin
      $display("scan_flush: FAIL an SRAM chip enable was high at %0d clock edges during shift", memory_enables);
      failed++;
    end
    if (failed == 0) begin
      $display("scan_flush: PASS %0d chains, %0d shifts", CHAINS, longest + PATTERN_BITS);
    end else begin
      $display("scan_flush: FAIL");
    end
    $finish;
  end

endmodule

// ICG: latch transparent while CLK is low, GCLK = CLK and latched enable
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

// SRAMs, counting enabled edges
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output reg [63:0] rd_out
);
  always @(posedge clk) begin
    if (ce_in) begin
      scan_flush_tb.memory_enables++;
      rd_out <= {8{addr_in}};
    end
  end
endmodule

module fakeram_32x46 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [4:0]  addr_in,
  input  [45:0] wd_in,
  output reg [45:0] rd_out
);
  always @(posedge clk) begin
    if (ce_in) begin
      scan_flush_tb.memory_enables++;
      rd_out <= {addr_in, 41'd0};
    end
  end
endmodule
