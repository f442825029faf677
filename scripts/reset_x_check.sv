// Four-state reset check of the synthesized netlist

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 1111;
  localparam int PCLK_PERIOD = 10000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire        pix_in_tready;
  wire [31:0] pix_out_tdata;
  wire        pix_out_tuser;
  wire        pix_out_tlast;
  wire        pix_out_tvalid;
  wire        fill_tready;
  wire [255:0] isp_out_data;
  wire [15:0] isp_out_side;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  spicebush_src dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .pix_in_tdata   (64'd0),
    .pix_in_tuser   (1'b0),
    .pix_in_tlast   (1'b0),
    .pix_in_tvalid  (1'b0),
    .pix_in_tready  (pix_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (1'b0),
    .fill_tdata     (128'd0),
    .fill_tuser     (10'd0),
    .fill_tvalid    (1'b0),
    .fill_tready    (fill_tready),
    .isp_in_data    (256'd0),
    .isp_in_side    (16'd0),
    .isp_out_data   (isp_out_data),
    .isp_out_side   (isp_out_side),
    .apb_paddr      (8'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  wire [6:0] controls = {pix_in_tready, pix_out_tvalid, fill_tready, apb_pready, apb_pslverr,
                         pix_out_tuser, pix_out_tlast};
  string control_names [7] = '{"pix_in_tready", "pix_out_tvalid", "fill_tready", "apb_pready",
                               "apb_pslverr", "pix_out_tuser", "pix_out_tlast"};

  int unknown [7];
  int samples = 0;
  bit checking = 1'b0;

  // Sample on both clocks' falling edges once both resets have ended.
  task automatic sample();
    if (!checking) return;
    samples++;
    for (int index = 0; index < 7; index++) begin
      if (controls[6 - index] !== 1'b0 && controls[6 - index] !== 1'b1) begin
        if (unknown[index] == 0) begin
          $display("reset_x: %s is %b at %0t ps", control_names[index], controls[6 - index], $time);
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // Resets at their minimum lengths, from time 0 with every flop unknown
  // +skip_core_reset leaves rst_n high, to see the check fail.
  initial begin
    int failed;

    if ($test$plusargs("skip_core_reset")) begin
      rst_n = 1'b1;
      $display("reset_x: rst_n is never asserted in this run");
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("reset_x: both resets released at %0t ps", $time);

    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge pclk);

    failed = 0;
    for (int index = 0; index < 7; index++) begin
      if (unknown[index] != 0) begin
        $display("reset_x: %s unknown in %0d of %0d samples", control_names[index], unknown[index], samples);
        failed++;
      end
    end
    if (samples == 0) begin
      $display("reset_x: FAIL no samples taken");
    end else if (failed == 0) begin
      $display("reset_x: PASS 7 control outputs known in all %0d samples after reset", samples);
    end else begin
      $display("reset_x: FAIL %0d control outputs unknown after reset", failed);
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
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
    else if (CLK !== 1'b1) enable_latch = 1'bx;
  end
  assign GCLK = CLK & enable_latch;
endmodule

// SRAMs: contents unknown until written. An unknown enable spoils the read
// data, and a write that may happen spoils its word, or the whole array if
// the address is unknown.
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output reg [63:0] rd_out
);
  reg [63:0] memory [0:255];
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          if ($isunknown(addr_in)) begin
            for (int word = 0; word < 256; word++) memory[word] <= 'x;
          end else begin
            memory[addr_in] <= 'x;
          end
        end
      end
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
  reg [45:0] memory [0:31];
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          if ($isunknown(addr_in)) begin
            for (int word = 0; word < 32; word++) memory[word] <= 'x;
          end else begin
            memory[addr_in] <= 'x;
          end
        end
      end
    end
  end
endmodule
