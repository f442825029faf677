// Must fail scripts/power_up_test.sh, with sr_cfg_cdc.sv beside it: presetn has no synchronizer on
// clk, and the capture does not wait for the APB reset
//
// Spicebush-SRC shadow and relight compositor
//
// Pixels enter on the west edge at most one every second cycle. The coordinate unit and footprint
// turn each pixel into nine quad reads, which the tap scheduler issues to eight shadow-map banks
// while tile fills write them. The gather window hands complete footprints to the filter, and the
// compositor scales each delayed colour by its shadow factor. The APB port loads the configuration
// that the core switches to at a frame start, and the ISP bus passes through on its own.

module spicebush_src
  import sr_pkg::*;
#(
  parameter int GATHER_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // pixel input
  input  logic [63:0]  pix_in_tdata,
  input  logic         pix_in_tuser,
  input  logic         pix_in_tlast,
  input  logic         pix_in_tvalid,
  output logic         pix_in_tready,

  // pixel output
  output logic [31:0]  pix_out_tdata,
  output logic         pix_out_tuser,
  output logic         pix_out_tlast,
  output logic         pix_out_tvalid,
  input  logic         pix_out_tready,

  // tile fill
  input  logic [127:0] fill_tdata,
  input  logic [9:0]   fill_tuser,
  input  logic         fill_tvalid,
  output logic         fill_tready,

  // ISP frame bus
  input  logic [255:0] isp_in_data,
  input  logic [15:0]  isp_in_side,
  output logic [255:0] isp_out_data,
  output logic [15:0]  isp_out_side,

  // APB3
  input  logic [7:0]   apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // core reset
  logic rst_n_synced;
  logic rst_port;
  logic rst_core;

  sr_sync #(.WIDTH(1)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst_port = ~rst_n_synced;

  always_ff @(posedge clk) begin
    rst_core <= rst_port;
  end

  // APB reset
  logic presetn_synced;
  logic rst_apb_port;
  logic rst_apb;

  sr_sync #(.WIDTH(1)) u_apb_rst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  assign rst_apb_port = ~presetn_synced;

  always_ff @(posedge pclk) begin
    rst_apb <= rst_apb_port;
  end

  // configuration
  sr_cfg_t cfg_held;
  sr_cfg_t cfg_staged;
  logic    apply_req;
  logic    apply_ack_synced;
  logic    staged_synced;
  logic    core_reset_synced;
  logic    cfg_staged_ready;
  logic    cfg_take;
  logic    cfg_switched;

  sr_apb_regs u_apb (
    .pclk              (pclk),
    .rst_apb_port      (rst_apb_port),
    .rst_apb           (rst_apb),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_held          (cfg_held),
    .apply_req         (apply_req),
    .apply_ack_synced  (apply_ack_synced),
    .staged_synced     (staged_synced),
    .core_reset_synced (core_reset_synced)
  );

  sr_cfg_cdc u_cdc (
    .clk               (clk),
    .rst_port          (rst_port),
    .rst_core          (rst_core),
    .pclk              (pclk),
    .scan_en           (scan_en),
    .apply_req         (apply_req),
    .cfg_held          (cfg_held),
    .apply_ack_synced  (apply_ack_synced),
    .staged_synced     (staged_synced),
    .core_reset_synced (core_reset_synced),
    .cfg_take          (cfg_take),
    .cfg_switched      (cfg_switched),
    .cfg_staged        (cfg_staged),
    .cfg_staged_ready  (cfg_staged_ready)
  );

  // pixel input
  logic        coord_valid;
  logic        coord_ready;
  logic [15:0] coord_depth;
  logic        coord_user;
  logic        coord_last;
  logic        coord_switch;
  logic        delay_write;
  logic [32:0] delay_word;
  logic        delay_room;

  sr_pixel_in u_pixel_in (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .pix_in_tdata     (pix_in_tdata),
    .pix_in_tuser     (pix_in_tuser),
    .pix_in_tlast     (pix_in_tlast),
    .pix_in_tvalid    (pix_in_tvalid),
    .pix_in_tready    (pix_in_tready),
    .cfg_staged_ready (cfg_staged_ready),
    .cfg_take         (cfg_take),
    .coord_valid      (coord_valid),
    .coord_ready      (coord_ready),
    .coord_depth      (coord_depth),
    .coord_user       (coord_user),
    .coord_last       (coord_last),
    .coord_switch     (coord_switch),
    .delay_write      (delay_write),
    .delay_word       (delay_word),
    .delay_room       (delay_room)
  );

  // coordinate unit
  logic        texel_valid;
  logic        texel_ready;
  logic [18:0] texel_u;
  logic [18:0] texel_v;
  logic        texel_range_error;
  logic [15:0] texel_z;
  logic        texel_switch;

  sr_coord u_coord (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .in_valid        (coord_valid),
    .in_ready        (coord_ready),
    .in_depth        (coord_depth),
    .in_user         (coord_user),
    .in_last         (coord_last),
    .in_switch       (coord_switch),
    .cfg_staged      (cfg_staged),
    .out_valid       (texel_valid),
    .out_ready       (texel_ready),
    .out_u           (texel_u),
    .out_v           (texel_v),
    .out_range_error (texel_range_error),
    .out_z           (texel_z),
    .out_switch      (texel_switch)
  );

  // footprint
  logic                 request_valid;
  logic                 request_ready;
  logic [7:0][1:0]      request_read;
  logic [7:0][1:0][7:0] request_address;
  logic [7:0][1:0][1:0] request_row;
  logic                 request_parity;
  logic [1:0]           request_column0;
  logic                 request_offset_x;
  logic                 request_offset_y;
  logic [7:0]           request_frac_x;
  logic [7:0]           request_frac_y;
  logic signed [17:0]   request_reference;
  logic [8:0]           request_inside;
  logic                 request_switch;

  sr_footprint u_footprint (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .in_valid       (texel_valid),
    .in_ready       (texel_ready),
    .in_u           (texel_u),
    .in_v           (texel_v),
    .in_range_error (texel_range_error),
    .in_z           (texel_z),
    .in_switch      (texel_switch),
    .cfg_staged     (cfg_staged),
    .out_valid      (request_valid),
    .out_ready      (request_ready),
    .out_read       (request_read),
    .out_address    (request_address),
    .out_row        (request_row),
    .out_parity     (request_parity),
    .out_column0    (request_column0),
    .out_offset_x   (request_offset_x),
    .out_offset_y   (request_offset_y),
    .out_frac_x     (request_frac_x),
    .out_frac_y     (request_frac_y),
    .out_reference  (request_reference),
    .out_inside     (request_inside),
    .out_switch     (request_switch)
  );

  // tap scheduler with the fill input
  logic [7:0]                   bank_chip_enable;
  logic [7:0]                   bank_write_enable;
  logic [7:0][7:0]              bank_address;
  logic [7:0][63:0]             bank_write_data;
  logic [7:0][63:0]             bank_read_data;
  logic [7:0][GATHER_DEPTH-1:0] tag_slot;
  logic [7:0][1:0]              tag_row;
  logic                         admit;
  logic [GATHER_DEPTH-1:0]      admit_slot;
  logic                         admit_parity;
  logic [1:0]                   admit_column0;
  logic                         admit_offset_x;
  logic                         admit_offset_y;
  logic [7:0]                   admit_frac_x;
  logic [7:0]                   admit_frac_y;
  logic signed [17:0]           admit_reference;
  logic [8:0]                   admit_inside;
  logic                         admit_switch;
  logic                         release_valid;
  logic [GATHER_DEPTH-1:0]      release_slot;
  logic                         factor_pop;

  sr_tap_sched #(.GATHER_DEPTH(GATHER_DEPTH)) u_sched (
    .clk               (clk),
    .rst_port          (rst_port),
    .rst_core          (rst_core),
    .scan_en           (scan_en),
    .in_valid          (request_valid),
    .in_ready          (request_ready),
    .in_read           (request_read),
    .in_address        (request_address),
    .in_row            (request_row),
    .in_parity         (request_parity),
    .in_column0        (request_column0),
    .in_offset_x       (request_offset_x),
    .in_offset_y       (request_offset_y),
    .in_frac_x         (request_frac_x),
    .in_frac_y         (request_frac_y),
    .in_reference      (request_reference),
    .in_inside         (request_inside),
    .in_switch         (request_switch),
    .fill_tdata        (fill_tdata),
    .fill_tuser        (fill_tuser),
    .fill_tvalid       (fill_tvalid),
    .fill_tready       (fill_tready),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .tag_slot          (tag_slot),
    .tag_row           (tag_row),
    .admit             (admit),
    .admit_slot        (admit_slot),
    .admit_parity      (admit_parity),
    .admit_column0     (admit_column0),
    .admit_offset_x    (admit_offset_x),
    .admit_offset_y    (admit_offset_y),
    .admit_frac_x      (admit_frac_x),
    .admit_frac_y      (admit_frac_y),
    .admit_reference   (admit_reference),
    .admit_inside      (admit_inside),
    .admit_switch      (admit_switch),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .factor_pop        (factor_pop)
  );

  // shadow-map banks, index = quad x mod 4 + 4 * (quad y mod 2)
  sr_bank_ram u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  sr_bank_ram u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  sr_bank_ram u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  sr_bank_ram u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  sr_bank_ram u_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable[4]),
    .address      (bank_address[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  sr_bank_ram u_bank5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable[5]),
    .address      (bank_address[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  sr_bank_ram u_bank6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable[6]),
    .address      (bank_address[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  sr_bank_ram u_bank7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable[7]),
    .address      (bank_address[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

  // gather window
  logic         flt_valid;
  logic [767:0] flt_quads;
  logic [1:0]   flt_column0;
  logic         flt_offset_x;
  logic         flt_offset_y;
  logic [7:0]   flt_frac_x;
  logic [7:0]   flt_frac_y;
  logic [11:0][17:0] flt_reference;  // one copy per gathered quad
  logic [8:0]   flt_inside;
  logic         flt_switch;

  sr_gather #(.GATHER_DEPTH(GATHER_DEPTH)) u_gather (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .bank_read_data (bank_read_data),
    .tag_slot       (tag_slot),
    .tag_row        (tag_row),
    .admit          (admit),
    .admit_slot     (admit_slot),
    .admit_parity   (admit_parity),
    .admit_column0  (admit_column0),
    .admit_offset_x (admit_offset_x),
    .admit_offset_y (admit_offset_y),
    .admit_frac_x   (admit_frac_x),
    .admit_frac_y   (admit_frac_y),
    .admit_reference (admit_reference),
    .admit_inside   (admit_inside),
    .admit_switch   (admit_switch),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .flt_valid      (flt_valid),
    .flt_quads      (flt_quads),
    .flt_column0    (flt_column0),
    .flt_offset_x   (flt_offset_x),
    .flt_offset_y   (flt_offset_y),
    .flt_frac_x     (flt_frac_x),
    .flt_frac_y     (flt_frac_y),
    .flt_reference  (flt_reference),
    .flt_inside     (flt_inside),
    .flt_switch     (flt_switch)
  );

  // filter
  logic       factor_valid;
  logic [7:0] factor;
  logic       factor_switch;

  sr_pcf_filter u_filter (
    .clk          (clk),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .flt_valid    (flt_valid),
    .flt_quads    (flt_quads),
    .flt_column0  (flt_column0),
    .flt_offset_x (flt_offset_x),
    .flt_offset_y (flt_offset_y),
    .flt_frac_x   (flt_frac_x),
    .flt_frac_y   (flt_frac_y),
    .flt_reference (flt_reference),
    .flt_inside   (flt_inside),
    .flt_switch   (flt_switch),
    .out_valid    (factor_valid),
    .out_factor   (factor),
    .out_switch   (factor_switch)
  );

  // pixel delay memory
  logic        colour_valid;
  logic [32:0] colour_word;
  logic        colour_pop;

  sr_pixel_delay u_delay (
    .clk          (clk),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .delay_write  (delay_write),
    .delay_word   (delay_word),
    .delay_room   (delay_room),
    .colour_valid (colour_valid),
    .colour_word  (colour_word),
    .colour_pop   (colour_pop)
  );

  // compositor
  logic        out_valid;
  logic        out_ready;
  logic [29:0] out_rgb;
  logic        out_user;
  logic        out_last;

  sr_composite u_composite (
    .clk           (clk),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .factor_valid  (factor_valid),
    .factor        (factor),
    .factor_switch (factor_switch),
    .factor_pop    (factor_pop),
    .colour_valid  (colour_valid),
    .colour_word   (colour_word),
    .colour_pop    (colour_pop),
    .cfg_staged    (cfg_staged),
    .cfg_switched  (cfg_switched),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_rgb       (out_rgb),
    .out_user      (out_user),
    .out_last      (out_last)
  );

  // pixel output
  sr_pixel_out u_pixel_out (
    .clk            (clk),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_rgb         (out_rgb),
    .in_user        (out_user),
    .in_last        (out_last),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tuser  (pix_out_tuser),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready)
  );

  // ISP frame bus
  sr_isp_pipe u_isp (
    .clk          (clk),
    .isp_in_data  (isp_in_data),
    .isp_in_side  (isp_in_side),
    .isp_out_data (isp_out_data),
    .isp_out_side (isp_out_side)
  );

endmodule
