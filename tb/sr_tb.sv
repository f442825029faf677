`timescale 1ns/1ps

// Self-checking top-level testbench of spicebush_src
module sr_tb;
  import sr_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam real PCLK_PERIOD = 10.0;
  localparam int WINDOW_CYCLES = 4000;
  localparam int ERROR_PRINT_LIMIT = 30;

  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_WINDOW = 8'h08;
  localparam bit [7:0] ADDR_BIAS = 8'h0c;
  localparam bit [7:0] ADDR_AMBIENT = 8'h10;
  localparam bit [7:0] ADDR_TERMS = 8'h20;

  localparam int HELD_REGISTERS = 15;

  typedef bit [31:0] register_image_t [HELD_REGISTERS];

  typedef struct {
    bit [29:0] rgb;
    int        depth;
    bit        user;
    bit        last;
    bit [63:0] spare;
  } source_pixel_t;

  typedef struct {
    longint    seq;
    bit [29:0] rgb;
    int        depth;
    bit        user;
    bit        last;
    longint    rows;
    longint    columns;
    longint    cycle;
    longint    frame;
    bit        cluster;
  } expected_pixel_t;

  typedef struct {
    bit [9:0]   user;
    bit [127:0] data;
  } fill_beat_t;

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
    longint    tag;
  } apb_request_t;

  // Clocks and resets

  real clk_period = 1.111;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // The first rising edges. The power-up run picks its own before the clocks start.
  realtime clk_start = 0.2;
  realtime pclk_start = 3.7;
  bit clocks_planned = 1'b0;

  initial begin
    real high_time;
    string period_text;
    high_time = 0.0;
    period_text = "";
    if ($value$plusargs("period_ns=%s", period_text)) begin
      clk_period = period_text.atoreal();
    end
    high_time = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    wait (clocks_planned);
    #(clk_start);
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(clk_period - high_time);
    end
  end

  initial begin
    wait (clocks_planned);
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Design under test

  logic [63:0]  pix_in_tdata = '0;
  logic         pix_in_tuser = 1'b0;
  logic         pix_in_tlast = 1'b0;
  logic         pix_in_tvalid = 1'b0;
  logic         pix_in_tready;
  logic [31:0]  pix_out_tdata;
  logic         pix_out_tuser;
  logic         pix_out_tlast;
  logic         pix_out_tvalid;
  logic         pix_out_tready = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic [9:0]   fill_tuser = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [255:0] isp_in_data = '0;
  logic [15:0]  isp_in_side = '0;
  logic [255:0] isp_out_data;
  logic [15:0]  isp_out_side;
  logic [7:0]   apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  spicebush_src dut (.*);

  // Bench state

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 60000;
  bit checks_on = 1'b0;

  shadow_mirror mirror = new();
  cfg_tracker tracker = new();
  pixel_predictor predictor = new();

  // pixel source
  source_pixel_t pixel_queue [$];
  bit hold_tuser = 1'b0;
  int input_gap_pct = 0;

  // scoreboard
  expected_pixel_t expected [$];
  int_queue_t frame_alive [longint];
  longint frame_count = 0;
  longint step_rows = 0;
  longint step_columns = 0;
  bit previous_last = 1'b0;
  longint next_seq = 0;
  longint pixels_in = 0;
  longint pixels_out = 0;
  longint last_output_cycle = 0;
  int frame_failures = 0;
  int fill_choices = 0;
  int set_choices = 0;

  // fill source
  fill_beat_t fill_queue [$];
  int fill_period = 0;
  bit fill_continuous = 1'b0;
  int fill_low = 26000;
  int fill_high = 34000;
  bit fill_double = 1'b0;
  int double_parity = 0;
  int double_pair = 0;
  int avoid_address [$];
  longint fills_in = 0;

  // Clustered depths put texels and reference depths within a few LSBs of one centre, where
  // every bit of a stored texel decides compares.
  localparam int CLUSTER_TEXEL_SPREAD = 5;
  localparam int CLUSTER_COMPARE_SPREAD = 12;
  localparam int CLUSTER_BINS = 32;
  localparam int CLUSTER_BIN_MINIMUM = 4;
  bit depth_cluster = 1'b0;
  bit cluster_used = 1'b0;
  int cluster_centre = 30000;
  int cluster_bins [CLUSTER_BINS] = '{default: 0};
  longint cluster_pixels = 0;

  // output sink
  int out_mode = 0;
  int out_ready_pct = 100;
  bit out_stalled = 1'b0;
  bit [33:0] out_stalled_beat = '0;

  // throughput window
  bit measure_armed = 1'b0;
  int measure_warmup = 200;
  bit measuring = 1'b0;
  bit window_done = 1'b0;
  longint window_start = 0;
  int window_count = 0;

  // core reset phase, in clk edges since rst_n fell or rose
  int core_assert_edge = 0;
  int core_release_edge = 0;
  bit input_blocked = 1'b1;
  bit output_blocked = 1'b1;
  bit audit_core = 1'b0;
  int audit_gaps = 0;
  int pixels_in_apb_reset = 0;

  // ISP pipe history
  bit [271:0] isp_history [4] = '{default: '0};
  int isp_edges = 0;

  // APB side
  apb_request_t apb_queue [$];
  apb_request_t apb_current = '{write: 1'b0, address: 8'h0, data: 32'h0, tag: 0};
  int apb_state = 0;
  int apb_wait = 0;
  longint apb_next_tag = 0;
  bit [31:0] apb_result_data [longint];
  bit apb_result_error [longint];
  bit apb_background = 1'b0;
  bit apb_background_writes = 1'b0;
  bit [31:0] held [HELD_REGISTERS] = '{default: '0};
  int busy_known = 0;
  int apb_assert_edge = 0;
  int apb_release_edge = 0;
  bit apb_blocked = 1'b1;
  bit audit_apb = 1'b0;
  int apb_done_in_core_reset = 0;
  int core_reset_flag_seen = 0;
  longint apb_transfers = 0;

  // pclk edges, and those at which the last transfer started and completed
  longint pclk_edges = 0;
  longint apb_start_edge = 0;
  longint apb_done_edge = 0;

  // power-up run: reset order (A to F) and its pin times. A pin that starts low and is released
  // before its pulse has an early rise time, and one held low into its pulse has fall time 0.
  string power_up_case = "A";
  string reset_order = "";
  realtime apb_early_rise_time = 0.0;
  realtime apb_fall_time = 0.0;
  realtime apb_rise_time = 0.0;
  realtime core_early_rise_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime scan_rise_time = 0.0;
  realtime scan_fall_time = 0.0;
  bit apb_low_at_start = 1'b0;
  bit core_low_at_start = 1'b1;
  bit apply_before_scan = 1'b0;
  bit apb_unchecked = 1'b0;

  // Bench procedures are class methods, which Verilator keeps out of line, so the bench
  // compiles in a fraction of the time that inlined module tasks need.
  class bench_env;

    // Reporting

    function automatic void fail(string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) begin
        $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
      end
    endfunction

    function automatic void fatal(string message);
      errors++;
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function automatic int random_between(int low, int high);
      return low + int'($urandom_range(0, high - low));
    endfunction

    // Register images

    function automatic int held_slot(bit [7:0] address);
      if (address == ADDR_WINDOW) begin
        return 0;
      end
      if (address == ADDR_BIAS) begin
        return 1;
      end
      if (address == ADDR_AMBIENT) begin
        return 2;
      end
      if (address >= ADDR_TERMS && address <= 8'h4c && address[1:0] == 2'b00) begin
        return 3 + int'(address - ADDR_TERMS) / 4;
      end
      return -1;
    endfunction

    function automatic bit [7:0] slot_address(int slot);
      if (slot == 0) begin
        return ADDR_WINDOW;
      end
      if (slot == 1) begin
        return ADDR_BIAS;
      end
      if (slot == 2) begin
        return ADDR_AMBIENT;
      end
      return ADDR_TERMS + 8'(4 * (slot - 3));
    endfunction

    function automatic bit [31:0] held_mask(int slot);
      case (slot)
        0: return 32'h03ff_03ff;
        1: return 32'h0000_ffff;
        2: return 32'h3fff_ffff;
        default: return 32'h00ff_ffff;
      endcase
    endfunction

    function automatic register_image_t cfg_image(model_cfg_t cfg);
      register_image_t image;
      image[0] = {6'b0, 10'(cfg.win_y), 6'b0, 10'(cfg.win_x)};
      image[1] = {16'b0, 16'(cfg.bias)};
      image[2] = {2'b0, 10'(cfg.ambient[2]), 10'(cfg.ambient[1]), 10'(cfg.ambient[0])};
      for (int axis = 0; axis < 3; axis++) begin
        image[3 + 4 * axis] = {8'b0, 24'(cfg.start[axis])};
        image[4 + 4 * axis] = {8'b0, 24'(cfg.dx[axis])};
        image[5 + 4 * axis] = {8'b0, 24'(cfg.dy[axis])};
        image[6 + 4 * axis] = {8'b0, 24'(cfg.offset[axis])};
      end
      return image;
    endfunction

    function automatic model_cfg_t held_cfg();
      bit [31:0] terms [12];
      for (int index = 0; index < 12; index++) begin
        terms[index] = held[3 + index];
      end
      return cfg_from_registers(held[0], held[1], held[2], terms);
    endfunction

    // Configurations

    function automatic model_cfg_t random_cfg();
      model_cfg_t cfg;
      cfg = zero_cfg();
      cfg.win_x = random_between(0, 960);
      cfg.win_y = random_between(0, 990);
      cfg.bias = random_between(-2000, 2000);
      for (int channel = 0; channel < 3; channel++) begin
        cfg.ambient[channel] = random_between(0, 1023);
      end
      cfg.offset[AXIS_U] = (2 * cfg.win_x + random_between(56, 72)) * 256 + random_between(0, 255);
      cfg.start[AXIS_U] = random_between(-(1 << 17), 1 << 17);
      cfg.dx[AXIS_U] = random_between(-(1 << 11), 1 << 11);
      cfg.dy[AXIS_U] = random_between(-(1 << 13), 1 << 13);
      cfg.offset[AXIS_V] = (2 * cfg.win_y + random_between(24, 40)) * 256 + random_between(0, 255);
      cfg.start[AXIS_V] = random_between(-(1 << 16), 1 << 16);
      cfg.dx[AXIS_V] = random_between(-(1 << 10), 1 << 10);
      cfg.dy[AXIS_V] = random_between(-(1 << 12), 1 << 12);
      cfg.offset[AXIS_Z] = random_between(28000, 32000);
      cfg.start[AXIS_Z] = random_between(-(1 << 16), 1 << 16);
      cfg.dx[AXIS_Z] = random_between(-(1 << 9), 1 << 9);
      cfg.dy[AXIS_Z] = random_between(-(1 << 11), 1 << 11);
      if (depth_cluster) begin
        cluster_terms(cfg);
      end
      return cfg;
    endfunction

    // Small z terms keep every reference depth within a few LSBs of the centre less BIAS.
    function automatic void cluster_terms(ref model_cfg_t cfg);
      cfg.start[AXIS_Z] = random_between(-24, 24);
      cfg.dx[AXIS_Z] = random_between(-1, 1);
      cfg.dy[AXIS_Z] = random_between(-3, 3);
      cfg.offset[AXIS_Z] = cluster_centre - cfg.bias + random_between(-3, 3);
    endfunction

    function automatic void start_cluster();
      depth_cluster = 1'b1;
      cluster_used = 1'b1;
      cluster_centre = random_between(2048, 63487);
      fill_low = cluster_centre - CLUSTER_TEXEL_SPREAD;
      fill_high = cluster_centre + CLUSTER_TEXEL_SPREAD;
      foreach (cluster_bins[bin]) begin
        cluster_bins[bin] = 0;
      end
    endfunction

    // Each bin is a footprint placement (qx0 mod 4, qy0 mod 2, ox, oy), which decides the
    // gather column, row and texel that every quad of the footprint passes through.
    function automatic void check_cluster(string name);
      int count;
      $display("%s: %0d pixels checked against clustered depths, centre %0d", name, cluster_pixels, cluster_centre);
      foreach (cluster_bins[bin]) begin
        count = cluster_bins[bin];
        if (count < CLUSTER_BIN_MINIMUM) begin
          fail($sformatf("%s: %0d clustered pixels with qx0 mod 4 = %0d, qy0 mod 2 = %0d, ox = %0d, oy = %0d",
                         name, count, bin % 4, (bin / 4) % 2, (bin / 8) % 2, bin / 16));
        end
      end
    endfunction

    // Stimulus builders

    function automatic void push_pixel(bit user, bit last, int depth);
      source_pixel_t pixel;
      pixel.rgb = 30'($urandom);
      pixel.depth = depth;
      pixel.user = user;
      pixel.last = last;
      pixel.spare = {$urandom, $urandom};
      pixel_queue.push_back(pixel);
    endfunction

    function automatic void push_frame(int width, int lines, int depth_low, int depth_high);
      for (int line = 0; line < lines; line++) begin
        for (int column = 0; column < width; column++) begin
          push_pixel(line == 0 && column == 0, column == width - 1, random_between(depth_low, depth_high));
        end
      end
    endfunction

    function automatic bit [127:0] random_quads();
      bit [127:0] data;
      for (int texel = 0; texel < 8; texel++) begin
        data[16 * texel +: 16] = 16'(random_between(fill_low, fill_high));
      end
      return data;
    endfunction

    function automatic fill_beat_t make_fill();
      fill_beat_t beat;
      int address;
      beat.user = 10'($urandom);
      if (fill_double) begin
        do begin
          beat.user = 10'($urandom);
          beat.user[5] = 1'(double_parity);
          beat.user[0] = 1'(double_pair);
          address = int'({beat.user[9:6], beat.user[4:1]});
        end while (contains(avoid_address, address));
      end
      beat.data = random_quads();
      return beat;
    endfunction

    // Pixel accept and output check

    function automatic void accept_pixel(source_pixel_t pixel);
      expected_pixel_t record;
      if (pixel.user) begin
        frame_count++;
        frame_alive[frame_count] = tracker.tuser_accepted(next_seq);
        if (frame_alive[frame_count].size() > 1) begin
          set_choices++;
        end
        step_rows = 0;
        step_columns = 0;
      end else if (previous_last) begin
        step_rows++;
        step_columns = 0;
      end else begin
        step_columns++;
      end
      previous_last = pixel.last;
      record.seq = next_seq;
      record.rgb = pixel.rgb;
      record.depth = pixel.depth;
      record.user = pixel.user;
      record.last = pixel.last;
      record.rows = step_rows;
      record.columns = step_columns;
      record.cycle = cycle;
      record.frame = frame_count;
      record.cluster = depth_cluster;
      expected.push_back(record);
      next_seq++;
      pixels_in++;
    endfunction

    function automatic bit output_matches(bit [29:0] seen);
      foreach (predictor.outputs[index]) begin
        if (predictor.outputs[index] == seen) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function automatic void count_cluster(model_cfg_t cfg, expected_pixel_t pixel);
      footprint_t fp;
      int compare;
      fp = pixel_footprint(cfg, pixel.rows, pixel.columns, pixel.depth);
      compare = fp.z + cfg.bias;
      if (fp.read_mask == 9'h1ff && compare >= cluster_centre - CLUSTER_COMPARE_SPREAD &&
          compare <= cluster_centre + CLUSTER_COMPARE_SPREAD) begin
        cluster_bins[(fp.qx0 & 3) + 4 * (fp.qy0 & 1) + 8 * fp.ox + 16 * fp.oy]++;
        cluster_pixels++;
      end
    endfunction

    function automatic void check_output(bit [31:0] data, bit user, bit last);
      expected_pixel_t pixel;
      int_queue_t alive;
      int_queue_t kept;
      string detail;

      if (expected.size() == 0) begin
        fail($sformatf("output pixel %h with no pixel in flight", data));
        return;
      end
      pixel = expected.pop_front();
      if (data[31:30] != 2'b00) begin
        fail($sformatf("pixel %0d: output bits 31:30 are %b", pixel.seq, data[31:30]));
      end
      if (user != pixel.user || last != pixel.last) begin
        fail($sformatf("pixel %0d: TUSER/TLAST %b%b, expected %b%b", pixel.seq, user, last, pixel.user, pixel.last));
      end

      alive = frame_alive[pixel.frame];
      detail = "";
      foreach (alive[index]) begin
        if (!predictor.predict(mirror, tracker.sets[alive[index]], pixel.rgb, pixel.depth, pixel.rows, pixel.columns,
                               pixel.cycle, cycle)) begin
          fail($sformatf("pixel %0d: bench cannot predict, %s", pixel.seq, predictor.problem));
          kept.push_back(alive[index]);
        end else if (output_matches(data[29:0])) begin
          kept.push_back(alive[index]);
          if (predictor.outputs.size() > 1) begin
            fill_choices++;
          end
        end else begin
          detail = {detail, $sformatf(" set %0d: %h (factor %0d)", alive[index], predictor.outputs[0],
                                      predictor.factors[0])};
        end
      end
      if (kept.size() == 0) begin
        frame_failures++;
        fail($sformatf("pixel %0d frame %0d row %0d column %0d depth %0d rgb %h: seen %h, expected%s",
                       pixel.seq, pixel.frame, pixel.rows, pixel.columns, pixel.depth, pixel.rgb, data[29:0],
                       detail));
        kept = alive;
      end
      frame_alive[pixel.frame] = kept;
      if (pixel.cluster) begin
        count_cluster(tracker.sets[kept[0]], pixel);
      end
      tracker.output_seen(pixel.seq);
      pixels_out++;
      last_output_cycle = cycle;
    endfunction

    // The core has taken its reset: everything in flight is gone, and fills that were
    // accepted shortly before may never reach the banks.
    function automatic void core_reset_acts();
      tracker.core_reset(next_seq - 1);
      mirror.mark_uncertain(cycle - 24);
      expected.delete();
      frame_count++;
      frame_alive[frame_count] = tracker.active_sets();
      step_rows = 0;
      step_columns = 0;
      previous_last = 1'b0;
      out_stalled = 1'b0;
      measuring = 1'b0;
    endfunction

    // APB domain

    function automatic apb_request_t background_request();
      apb_request_t request;
      int choice;
      choice = random_between(0, 99);
      request.write = 1'b0;
      request.data = $urandom;
      request.tag = -1;
      if (choice < 40 || audit_core) begin
        request.address = ADDR_STATUS;
      end else if (choice < 80) begin
        request.address = slot_address(random_between(0, HELD_REGISTERS - 1));
      end else if (choice < 90) begin
        request.address = choice < 85 ? ADDR_CTRL : 8'(4 * random_between(20, 63));
      end else if (apb_background_writes && busy_known == 0) begin
        request.write = 1'b1;
        request.address = slot_address(random_between(0, HELD_REGISTERS - 1));
      end else begin
        request.address = ADDR_STATUS;
      end
      return request;
    endfunction

    function automatic void apb_check(apb_request_t request, bit [31:0] data, bit error);
      int slot;
      int id;
      slot = held_slot(request.address);
      if (!request.write) begin
        if (error) begin
          fail($sformatf("PSLVERR on a read of %h", request.address));
        end
        if (slot >= 0) begin
          if (data !== held[slot]) begin
            fail($sformatf("read %h returned %h, expected %h", request.address, data, held[slot]));
          end
        end else if (request.address == ADDR_STATUS) begin
          if (data[31:3] != 0) begin
            fail($sformatf("STATUS unused bits set: %h", data));
          end
          if (busy_known == 0 && data[0]) begin
            fail("APPLY_BUSY set with no transfer requested");
          end
          if (!data[0]) begin
            tracker.busy_clear_seen();
            busy_known = 0;
          end
          if (data[2]) begin
            core_reset_flag_seen++;
          end
          end else if (data !== 32'h0) begin
          fail($sformatf("read %h returned %h, expected 0", request.address, data));
        end
      end else begin
        if (slot >= 0) begin
          if (busy_known == 0 && error) begin
            fail($sformatf("write %h refused with no transfer requested", request.address));
          end
          if (!error) begin
            held[slot] = request.data & held_mask(slot);
          end
        end else if (request.address == ADDR_CTRL) begin
          if (request.data[0]) begin
            if (busy_known == 0 && error) begin
              fail("APPLY refused with no transfer requested");
            end
            if (!error) begin
              id = tracker.add_set(held_cfg());
              tracker.apply_written(id);
              busy_known = 2;
            end
          end else if (error) begin
            fail("CTRL write of 0 refused");
          end
        end else if (!error) begin
          fail($sformatf("write to %h accepted", request.address));
        end
      end
    endfunction

    // APB tasks

    task automatic apb_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error);
      apb_request_t request;
      longint tag;
      tag = apb_next_tag++;
      request.write = write;
      request.address = address;
      request.data = data;
      request.tag = tag;
      apb_queue.push_back(request);
      while (!apb_result_data.exists(tag)) begin
        @(posedge pclk);
      end
      read_data = apb_result_data[tag];
      error = apb_result_error[tag];
      apb_result_data.delete(tag);
      apb_result_error.delete(tag);
    endtask

    task automatic apb_write(bit [7:0] address, bit [31:0] data, int expect_error);
      bit [31:0] read_data;
      bit error;
      apb_access(1'b1, address, data, read_data, error);
      if (expect_error >= 0 && error != 1'(expect_error)) begin
        fail($sformatf("write %h of %h: PSLVERR %b, expected %0d", address, data, error, expect_error));
      end
    endtask

    task automatic apb_read(bit [7:0] address, output bit [31:0] data);
      bit error;
      apb_access(1'b0, address, 32'h0, data, error);
    endtask

    task automatic wait_apply_done();
      bit [31:0] status;
      for (int poll = 0; poll < 100; poll++) begin
        apb_read(ADDR_STATUS, status);
        if (!status[0]) begin
          return;
        end
      end
      fatal("APPLY_BUSY still set after 100 reads");
    endtask

    task automatic write_config(model_cfg_t cfg);
      register_image_t image;
      image = cfg_image(cfg);
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        if (held[slot] != image[slot]) begin
          apb_write(slot_address(slot), image[slot], 0);
        end
      end
    endtask

    function automatic bit frame_start_queued();
      foreach (pixel_queue[index]) begin
        if (pixel_queue[index].user) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Writes a set and transfers it. With hold, no new frame starts until the core holds the
    // set, so the next TUSER pixel is known to take it.
    task automatic apply_config(model_cfg_t cfg, bit hold);
      // A staged set blocks the next capture until a frame start takes it.
      if (tracker.may_hold_staged() && !frame_start_queued()) begin
        push_frame(4, 1, 256, 2047);
      end
      if (busy_known != 0) begin
        wait_apply_done();
      end
      if (hold) begin
        while (frame_start_queued()) begin
          @(posedge clk);
        end
        hold_tuser = 1'b1;
      end
      write_config(cfg);
      apb_write(ADDR_CTRL, 32'h1, 0);
      wait_apply_done();
      if (hold) begin
        hold_tuser = 1'b0;
      end
    endtask

    // Reset and sequencing tasks

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic core_reset_pulse(int length);
      @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b0;
      #(length * clk_period);
      rst_n = 1'b1;
    endtask

    task automatic apb_reset_pulse(int length);
      @(posedge pclk);
      #(0.3 * PCLK_PERIOD);
      presetn = 1'b0;
      #(length * PCLK_PERIOD);
      presetn = 1'b1;
    endtask

    // Asserts both resets at one instant that lies clear of both clocks' edges.
    task automatic both_reset_pulse();
      realtime clk_phase;
      realtime pclk_phase;
      @(posedge pclk);
      #(0.3 * PCLK_PERIOD);
      forever begin
        clk_phase = $realtime - clk_start - clk_period * real'($rtoi(($realtime - clk_start) / clk_period));
        pclk_phase = $realtime - pclk_start - PCLK_PERIOD * real'($rtoi(($realtime - pclk_start) / PCLK_PERIOD));
        if (clk_phase > 0.15 && clk_phase < clk_period - 0.15 && pclk_phase > 0.5 && pclk_phase < PCLK_PERIOD - 0.5) begin
          break;
        end
        #0.37;
      end
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        #(CORE_RESET_CYCLES * clk_period) rst_n = 1'b1;
        #(APB_RESET_CYCLES * PCLK_PERIOD) presetn = 1'b1;
      join
    endtask

    task automatic power_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      #100;
      @(posedge pclk);
      #3.0;
      presetn = 1'b1;
      @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b1;
      wait_cycles(8);
      checks_on = 1'b1;
    endtask

    task automatic fill_all();
      fill_beat_t beat;
      for (int user = 0; user < 1024; user++) begin
        beat.user = 10'(user);
        beat.data = random_quads();
        fill_queue.push_back(beat);
      end
      while (fill_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(24);
    endtask

    task automatic keep_frames(int width, int lines, int depth_low, int depth_high, int level);
      if (pixel_queue.size() < level) begin
        push_frame(width, lines, depth_low, depth_high);
      end
    endtask

    task automatic drain(int limit);
      longint start;
      start = cycle;
      while (pixel_queue.size() > 0 || expected.size() > 0 || fill_queue.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fatal($sformatf("drain: %0d pixels queued, %0d in flight, %0d fills after %0d cycles",
                          pixel_queue.size(), expected.size(), fill_queue.size(), limit));
        end
      end
      wait_cycles(20);
    endtask

    task automatic finish_run(int minimum_pixels);
      fill_period = 0;
      fill_continuous = 1'b0;
      hold_tuser = 1'b0;
      out_mode = 0;
      input_gap_pct = 0;
      drain(20000);
      apb_background = 1'b0;
      repeat (4) @(posedge pclk);
      if (cluster_used) begin
        check_cluster(test_name);
      end
      if (pixels_out < minimum_pixels) begin
        fail($sformatf("only %0d pixels checked, at least %0d needed", pixels_out, minimum_pixels));
      end
      $display("run %s seed %0d: %0d pixels in, %0d checked, %0d frames, %0d fill beats, %0d APB transfers, %0d cycles",
               test_name, seed, pixels_in, pixels_out, frame_count, fills_in, apb_transfers, cycle);
      $display("pixels with a choice of fill order: %0d, frames with a choice of set: %0d", fill_choices, set_choices);
      if (frame_failures > 0) begin
        $display("%0d pixels matched no configuration set", frame_failures);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task automatic check_audit(string name);
      if (audit_gaps != 0) begin
        fail($sformatf("%s: %0d cycles of the reset had a port without an offered transfer", name, audit_gaps));
      end
      audit_gaps = 0;
    endtask

    // Runs

    task automatic run_throughput(bit with_fills);
      real percent;
      tracker.out_slack = 2;
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      fill_period = with_fills ? 8 : 0;
      measure_armed = 1'b1;
      measure_warmup = 200;
      while (!window_done) begin
        keep_frames(64, 8, 256, 2047, 64);
        @(posedge clk);
      end
      fill_period = 0;
      percent = real'(window_count) * 100.0 / real'(WINDOW_CYCLES / 2);
      $display("throughput window: %0d pixels in %0d cycles from cycle %0d", window_count, WINDOW_CYCLES, window_start);
      if (with_fills) begin
        $display("FIGURE fill_throughput_pct %0.2f", percent);
      end else begin
        $display("FIGURE nofill_throughput_pct %0.2f", percent);
      end
      finish_run(2000);
    endtask

    task automatic run_reset_core();
      bit [31:0] status;
      int apb_before;
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      apb_background = 1'b1;
      apb_background_writes = 1'b1;
      fill_period = 6;
      for (int round = 0; round < 2; round++) begin
        repeat (random_between(300, 700)) begin
          keep_frames(32, 8, 256, 2047, 64);
          @(posedge clk);
        end
        fill_continuous = 1'b1;
        keep_frames(32, 8, 256, 2047, 200);
        wait_cycles(4);
        audit_core = 1'b1;
        apb_before = apb_done_in_core_reset;
        core_reset_flag_seen = 0;
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_cycles(2);
        audit_core = 1'b0;
        check_audit("reset_core");
        fill_continuous = 1'b0;
        if (apb_done_in_core_reset == apb_before) begin
          fail("no APB transfer completed during the core reset");
        end
        wait_cycles(60);
        if (core_reset_flag_seen == 0) begin
          fail("STATUS never showed CORE_RESET during the core reset");
        end
        repeat (20) begin
          keep_frames(32, 8, 256, 2047, 64);
          @(posedge clk);
        end
        apply_config(random_cfg(), 1'b1);
        repeat (random_between(500, 900)) begin
          keep_frames(32, 8, 256, 2047, 64);
          @(posedge clk);
        end
        apb_read(ADDR_STATUS, status);
        if (status[2]) begin
          fail("STATUS still shows CORE_RESET long after the reset");
        end
      end
      finish_run(1000);
    endtask

    task automatic run_reset_apb();
      bit [31:0] data;
      int pixels_before;
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      fill_period = 8;
      apb_background = 1'b1;
      push_frame(64, 16, 256, 2047);
      wait_cycles(random_between(100, 300));

      // a staged set must survive the APB reset
      hold_tuser = 1'b1;
      apply_config(random_cfg(), 1'b0);
      audit_apb = 1'b1;
      pixels_before = pixels_in_apb_reset;
      apb_reset_pulse(APB_RESET_CYCLES);
      repeat (2) @(posedge pclk);
      audit_apb = 1'b0;
      check_audit("reset_apb");
      if (pixels_in_apb_reset == pixels_before) begin
        fail("pixel input stopped during the APB reset");
      end
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        apb_read(slot_address(slot), data);
        if (data != 0) begin
          fail($sformatf("register %h not cleared by the APB reset", slot_address(slot)));
        end
      end
      hold_tuser = 1'b0;
      repeat (random_between(200, 600)) begin
        keep_frames(64, 8, 256, 2047, 64);
        @(posedge clk);
      end

      // and an active set too, with a second reset in mid-frame
      audit_apb = 1'b1;
      apb_reset_pulse(APB_RESET_CYCLES);
      repeat (2) @(posedge pclk);
      audit_apb = 1'b0;
      check_audit("reset_apb");
      repeat (400) begin
        keep_frames(64, 8, 256, 2047, 64);
        @(posedge clk);
      end
      apply_config(random_cfg(), 1'b1);
      repeat (600) begin
        keep_frames(64, 8, 256, 2047, 64);
        @(posedge clk);
      end
      finish_run(1500);
    endtask

    task automatic random_knobs();
      input_gap_pct = random_between(0, 3) == 0 ? random_between(0, 60) : 0;
      out_mode = random_between(0, 2) == 0 ? 0 : 1;
      out_ready_pct = random_between(30, 100);
      fill_period = random_between(0, 3) == 0 ? 0 : random_between(2, 16);
    endtask

    task automatic random_traffic(int length);
      longint stop;
      stop = cycle + length;
      while (cycle < stop) begin
        case (random_between(0, 9))
          0: apply_config(random_cfg(), 1'($urandom));
          1: random_knobs();
          default: begin
            if (pixel_queue.size() < 64) begin
              push_frame(random_between(1, 40), random_between(1, 6), random_between(0, 3000), random_between(3000, 6000));
            end
            wait_cycles(random_between(1, 80));
          end
        endcase
      end
    endtask

    task automatic run_reset_both();
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      apb_background = 1'b1;
      apb_background_writes = 1'b1;
      for (int round = 0; round < 2; round++) begin
        random_traffic(random_between(300, 1500));
        input_gap_pct = 0;
        fill_continuous = 1'b1;
        hold_tuser = 1'b0;
        keep_frames(16, 8, 256, 2047, 200);
        wait_cycles(3);
        audit_core = 1'b1;
        audit_apb = 1'b1;
        both_reset_pulse();
        repeat (2) @(posedge pclk);
        audit_core = 1'b0;
        audit_apb = 1'b0;
        check_audit("reset_both");
        fill_continuous = 1'b0;
        fill_period = 8;
        out_mode = 0;
        wait_cycles(50);
        apply_config(random_cfg(), 1'b1);
        repeat (random_between(400, 800)) begin
          keep_frames(16, 8, 256, 2047, 64);
          @(posedge clk);
        end
      end
      finish_run(1000);
    endtask

    // Each reset is started at every point of a transfer. The frame behind it must show one
    // whole set, and a request still up after a core reset must be captured then.
    task automatic short_frame_check();
      hold_tuser = 1'b0;
      push_frame(8, 2, 256, 2047);
      while (pixel_queue.size() > 0 || expected.size() > 0) begin
        @(posedge clk);
      end
    endtask

    task automatic run_apply_handshake();
      model_cfg_t cfg;
      power_up();
      cfg = random_cfg();
      apply_config(cfg, 1'b0);
      fill_all();
      fill_period = 0;

      // core reset swept over the handshake, one clk cycle apart
      for (int delay = 0; delay < 56; delay++) begin
        cfg.bias = random_between(-2000, 2000);
        cfg.ambient[delay % 3] = random_between(0, 1023);
        hold_tuser = 1'b1;
        write_config(cfg);
        apb_write(ADDR_CTRL, 32'h1, 0);
        @(posedge clk);
        wait_cycles(delay);
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_apply_done();
        short_frame_check();
      end

      // APB reset swept over the handshake, half a pclk cycle apart
      for (int delay = 0; delay < 16; delay++) begin
        cfg = random_cfg();
        hold_tuser = 1'b1;
        if (busy_known != 0) begin
          wait_apply_done();
        end
        write_config(cfg);
        apb_write(ADDR_CTRL, 32'h1, 0);
        #(delay * PCLK_PERIOD / 2.0);
        apb_reset_pulse(APB_RESET_CYCLES);
        wait_apply_done();
        short_frame_check();
      end

      // APB reset around a capture that a core reset has deferred. The last round has none,
      // so the deferred request must be captured and used.
      for (int offset = -5; offset <= 4; offset++) begin
        realtime release_time;
        cfg = random_cfg();
        hold_tuser = 1'b1;
        if (busy_known != 0) begin
          wait_apply_done();
        end
        write_config(cfg);
        @(posedge clk);
        #(0.3 * clk_period);
        rst_n = 1'b0;
        release_time = $realtime + 100 * clk_period;
        apb_write(ADDR_CTRL, 32'h1, 0);
        fork
          begin
            #(release_time - $realtime);
            rst_n = 1'b1;
          end
          begin
            if (release_time + (offset - 0.7) * PCLK_PERIOD > $realtime) begin
              #(release_time + (offset - 0.7) * PCLK_PERIOD - $realtime);
            end
            if (offset < 4) begin
              apb_reset_pulse(APB_RESET_CYCLES);
            end
          end
        join
        wait_apply_done();
        short_frame_check();
      end
      finish_run(1000);
    endtask

    task automatic run_apply_frame();
      bit [31:0] status;
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      fill_period = 8;

      // sets switched at frame boundaries with the previous frame still in flight
      for (int frame = 0; frame < 4; frame++) begin
        push_frame(16, 4, 256, 2047);
        wait_cycles(random_between(10, 60));
        apply_config(random_cfg(), 1'b1);
      end
      push_frame(16, 4, 256, 2047);
      drain(5000);

      // long back-pressure on the switch pixel, with a second APPLY waiting behind it
      for (int round = 0; round < 2; round++) begin
        push_frame(64, 8, 256, 2047);
        while (pixel_queue.size() > 500) begin
          @(posedge clk);
        end
        hold_tuser = 1'b1;
        apply_config(random_cfg(), 1'b0);
        push_frame(16, 4, 256, 2047);
        while (pixel_queue.size() > 64 + 10) begin
          @(posedge clk);
        end
        out_mode = 2;
        hold_tuser = 1'b0;
        wait_cycles(100);
        write_config(random_cfg());
        apb_write(ADDR_CTRL, 32'h1, 0);
        for (int read = 0; read < 6; read++) begin
          apb_read(ADDR_STATUS, status);
          if (!status[0] || !status[1]) begin
            fail($sformatf("STATUS %h while the switch pixel is held: the second set must wait", status));
          end
        end
        apb_write(ADDR_BIAS, 32'h1234, 1);
        apb_write(ADDR_CTRL, 32'h1, 1);
        wait_cycles(300);
        hold_tuser = 1'b1;
        out_mode = 0;
        wait_apply_done();
        hold_tuser = 1'b0;
        push_frame(16, 4, 256, 2047);
        drain(5000);
      end

      // second APPLY right behind the switch, frames not held
      for (int round = 0; round < 6; round++) begin
        out_mode = round % 2;
        out_ready_pct = 40;
        apply_config(random_cfg(), 1'b1);
        push_frame(8, 1, 256, 2047);
        write_config(random_cfg());
        apb_write(ADDR_CTRL, 32'h1, -1);
        push_frame(8, 1, 256, 2047);
        push_frame(8, 1, 256, 2047);
        push_frame(8, 2, 256, 2047);
        drain(5000);
      end
      finish_run(400);
    endtask

    task automatic run_adjacent_factors();
      model_cfg_t cfg;
      int inside_low;
      int inside_high;
      int outside_low;
      int outside_high;
      int choice;
      power_up();
      cfg = random_cfg();
      cfg.win_x = random_between(30, 40);
      cfg.win_y = random_between(30, 40);
      cfg.offset[AXIS_U] = (2 * cfg.win_x + 64) * 256;
      cfg.start[AXIS_U] = -65536;
      cfg.dx[AXIS_U] = 0;
      cfg.dy[AXIS_U] = 0;
      cfg.offset[AXIS_V] = (2 * cfg.win_y + 32) * 256;
      cfg.start[AXIS_V] = -32768;
      cfg.dx[AXIS_V] = 0;
      cfg.dy[AXIS_V] = 0;
      cfg.offset[AXIS_Z] = 0;
      cfg.start[AXIS_Z] = 65536;
      cfg.dx[AXIS_Z] = 0;
      cfg.dy[AXIS_Z] = 0;
      cfg.bias = random_between(-200, 200);
      fill_low = 0;
      fill_high = 8000;
      apply_config(cfg, 1'b0);
      fill_all();

      // depth classes: footprint in the window, footprint left of it, u below zero
      inside_low = 0;
      inside_high = 4000;
      outside_low = cfg.offset[AXIS_U] - (2 * cfg.win_x - 8) * 256;
      outside_high = cfg.offset[AXIS_U] - 2 * 256;
      fill_continuous = 1'b1;
      for (int frame = 0; frame < 14; frame++) begin

        // The last frames compare against clustered depths. A v slope that changes along the
        // frame keeps the footprint's x and y placements from locking together through the depth.
        if (frame == 8) begin
          fill_continuous = 1'b0;
          drain(5000);
          start_cluster();
          cfg.start[AXIS_Z] = random_between(-64, 64);
          cfg.offset[AXIS_Z] = cluster_centre - cfg.bias;
          cfg.dx[AXIS_V] = random_between(500, 1500);
          cfg.dy[AXIS_V] = random_between(9000, 13000);
          apply_config(cfg, 1'b0);
          fill_all();
          fill_continuous = 1'b1;
        end

        out_mode = frame % 2;
        out_ready_pct = 70;
        for (int index = 0; index < 256; index++) begin
          choice = random_between(0, 9);
          push_pixel(index == 0, index % 32 == 31,
                     choice < 6 ? random_between(inside_low, inside_high) :
                     choice < 8 ? random_between(outside_low, outside_high) :
                                  random_between(cfg.offset[AXIS_U] + 1, 65535));
        end
        while (pixel_queue.size() > 64) begin
          @(posedge clk);
        end
      end
      fill_continuous = 1'b0;
      finish_run(3200);
    endtask

    task automatic run_fill_double_banks();
      model_cfg_t cfg;
      footprint_t fp;
      longint start_cycle;
      longint start_pixels;
      power_up();
      cfg = random_cfg();
      cfg.win_x = 4 * random_between(0, 200);
      cfg.win_y = 2 * random_between(0, 400);
      for (int axis = 0; axis < 2; axis++) begin
        cfg.start[axis] = 0;
        cfg.dx[axis] = 0;
        cfg.dy[axis] = 0;
      end
      // base quad at x-bank 0 and parity 0, so x-banks 0 and 1 of parity 0 are read twice
      cfg.offset[AXIS_U] = (2 * (cfg.win_x + 4 * random_between(2, 12)) + 2) * 256 + random_between(0, 255);
      cfg.offset[AXIS_V] = (2 * (cfg.win_y + 2 * random_between(2, 12)) + 2) * 256 + random_between(0, 255);
      apply_config(cfg, 1'b0);
      fill_all();

      fp = pixel_footprint(cfg, 0, 0, 1000);
      if (fp.qx0 % 4 != 0 || fp.qy0 % 2 != 0 || fp.read_mask != 9'h1ff) begin
        fatal("fill_double_banks: footprint not placed as intended");
      end
      for (int quad = 0; quad < 9; quad++) begin
        avoid_address.push_back(fp.address[quad]);
      end
      double_parity = 0;
      double_pair = 0;
      fill_double = 1'b1;
      fill_period = 8;
      wait_cycles(40);
      start_cycle = cycle;
      start_pixels = pixels_out;
      repeat (9000) begin
        keep_frames(64, 8, 256, 4095, 64);
        @(posedge clk);
      end
      $display("double-bank fills: %0d pixels out in %0d cycles (%0.1f%% of one per two cycles)",
               pixels_out - start_pixels, cycle - start_cycle,
               200.0 * real'(pixels_out - start_pixels) / real'(cycle - start_cycle));
      fill_period = 0;
      fill_double = 1'b0;
      drain(5000);

      // Refill the footprint twice with opposite data, then send one pixel a set number of
      // cycles after the last beat. From 16 cycles on, the pixel must see the second pass.
      for (int delay = 8; delay <= 20; delay++) begin
        fill_beat_t beat;
        for (int pass = 0; pass < 2; pass++) begin
          for (int row = 0; row < 3; row++) begin
            for (int pair = 0; pair < 2; pair++) begin
              beat.user = fill_user(fp.qx0 + 2 * pair, fp.qy0 + row);
              beat.data = (delay + pass) % 2 == 0 ? '0 : '1;
              fill_queue.push_back(beat);
            end
          end
        end
        while (fill_queue.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(delay - 2);
        push_pixel(1'b1, 1'b1, random_between(256, 4095));
        while (pixel_queue.size() > 0 || expected.size() > 0) begin
          @(posedge clk);
        end
      end
      finish_run(3500);
    endtask

    task automatic edge_frame(model_cfg_t cfg, int width, int lines, int depth_low, int depth_high);
      apply_config(cfg, 1'b1);
      push_frame(width, lines, depth_low, depth_high);
    endtask

    // Sweeps u across a texel position over one line and v across another over the frame.
    function automatic model_cfg_t sweep_cfg(int win_x, int win_y, int texel_u, int texel_v);
      model_cfg_t cfg;
      cfg = random_cfg();
      cfg.win_x = win_x;
      cfg.win_y = win_y;
      cfg.offset[AXIS_U] = texel_u * 256;
      cfg.start[AXIS_U] = -12 * 65536;
      cfg.dx[AXIS_U] = 24 * 65536 / 32;
      cfg.dy[AXIS_U] = random_between(-300, 300);
      cfg.offset[AXIS_V] = texel_v * 256;
      cfg.start[AXIS_V] = -8 * 65536;
      cfg.dx[AXIS_V] = random_between(-300, 300);
      cfg.dy[AXIS_V] = 16 * 65536 / 8;
      return cfg;
    endfunction

    task automatic run_window_edges();
      model_cfg_t cfg;
      int win_x;
      int win_y;
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_low = 0;
      fill_high = 65535;
      fill_all();
      fill_period = 16;

      // window edges, at depth 1.0 so that u and v follow the terms
      for (int round = 0; round < 3; round++) begin
        win_x = random_between(8, 900);
        win_y = random_between(8, 900);
        edge_frame(sweep_cfg(win_x, win_y, 2 * win_x, 2 * win_y), 32, 8, 256, 256);
        edge_frame(sweep_cfg(win_x, win_y, 2 * win_x + 128, 2 * win_y + 64), 32, 8, 256, 256);
        edge_frame(sweep_cfg(win_x, win_y, 2 * win_x + 128, 2 * win_y), 32, 8, 256, 256);
        edge_frame(sweep_cfg(win_x, win_y, 2 * win_x, 2 * win_y + 64), 32, 8, 240, 270);
      end

      // map edges and out-of-range coordinates
      edge_frame(sweep_cfg(0, 0, 0, 0), 32, 8, 256, 256);
      edge_frame(sweep_cfg(1023, 1023, 2047, 2047), 32, 8, 256, 256);
      edge_frame(sweep_cfg(1000, 1010, 2047, 2047), 32, 8, 256, 256);
      edge_frame(sweep_cfg(990, 0, 2047, 0), 32, 8, 256, 256);
      cfg = sweep_cfg(10, 10, 0, 40);
      cfg.offset[AXIS_U] = -5000;
      edge_frame(cfg, 32, 8, 0, 65535);
      cfg = sweep_cfg(10, 10, 40, 0);
      cfg.offset[AXIS_V] = (1 << 19) - 200;
      edge_frame(cfg, 32, 8, 0, 65535);

      // reference depth clamped at both ends, bias at both ends
      cfg = random_cfg();
      cfg.offset[AXIS_Z] = -300000;
      cfg.bias = -32768;
      edge_frame(cfg, 32, 4, 256, 2047);
      cfg.bias = 32767;
      edge_frame(cfg, 32, 4, 256, 2047);
      cfg.offset[AXIS_Z] = 300000;
      cfg.bias = 0;
      edge_frame(cfg, 32, 4, 256, 2047);
      cfg.bias = -32768;
      edge_frame(cfg, 32, 4, 256, 2047);
      cfg = random_cfg();
      cfg.start[AXIS_Z] = 8388607 - 1000;
      cfg.dx[AXIS_Z] = 100;
      cfg.offset[AXIS_Z] = 40000;
      edge_frame(cfg, 32, 4, 0, 65535);

      // terms that wrap at 24 bits within a line
      cfg = random_cfg();
      cfg.start[AXIS_U] = 8388607 - 20000;
      cfg.dx[AXIS_U] = 2000;
      cfg.dy[AXIS_U] = -8388608;
      edge_frame(cfg, 32, 4, 1, 64);

      // window moves between frames; overlapping quads keep their data
      win_x = random_between(20, 900);
      win_y = random_between(20, 900);
      for (int move = 0; move < 6; move++) begin
        cfg = sweep_cfg(win_x, win_y, 2 * win_x + random_between(0, 128), 2 * win_y + random_between(0, 64));
        edge_frame(cfg, 32, 8, 200, 300);
        win_x = win_x + random_between(-6, 6);
        win_y = win_y + random_between(-4, 4);
      end
      finish_run(1200);
    endtask

    task automatic run_apb_regs();
      bit [31:0] data;
      model_cfg_t cfg;
      bit [7:0] unmapped [$];
      power_up();
      unmapped = '{8'h14, 8'h18, 8'h1c, 8'h50, 8'h54, 8'h80, 8'hc0, 8'hfc};

      // reset values
      apb_read(ADDR_CTRL, data);
      apb_read(ADDR_STATUS, data);
      if (data != 32'h0) begin
        fail($sformatf("STATUS after reset %h", data));
      end
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        apb_read(slot_address(slot), data);
      end

      // write and read back, all bits
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        apb_write(slot_address(slot), 32'hffff_ffff, 0);
        apb_read(slot_address(slot), data);
        apb_write(slot_address(slot), 32'h0, 0);
        apb_read(slot_address(slot), data);
        apb_write(slot_address(slot), $urandom, 0);
        apb_read(slot_address(slot), data);
      end

      // refused writes, free reads
      apb_write(ADDR_STATUS, 32'hffff_ffff, 1);
      foreach (unmapped[index]) begin
        apb_write(unmapped[index], $urandom, 1);
        apb_read(unmapped[index], data);
      end
      apb_write(ADDR_CTRL, 32'hffff_fffe, 0);
      apb_read(ADDR_STATUS, data);
      apb_read(ADDR_CTRL, data);

      // busy while the core is held in reset
      cfg = random_cfg();
      write_config(cfg);
      @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b0;
      wait_cycles(40);
      apb_write(ADDR_CTRL, 32'h1, 0);
      repeat (4) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if (data[2:0] != 3'b101) begin
        fail($sformatf("STATUS %h with the core in reset and a transfer requested, expected 5", data));
      end
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        apb_write(slot_address(slot), $urandom, 1);
      end
      apb_write(ADDR_CTRL, 32'h1, 1);
      apb_write(ADDR_CTRL, 32'h0, 0);
      for (int slot = 0; slot < HELD_REGISTERS; slot++) begin
        apb_read(slot_address(slot), data);
      end
      @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b1;
      wait_apply_done();
      repeat (3) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if (data[2:0] != 3'b010) begin
        fail($sformatf("STATUS %h with a set staged, expected 2", data));
      end

      // a second APPLY waits while a set is staged
      fill_all();
      write_config(random_cfg());
      apb_write(ADDR_CTRL, 32'h1, 0);
      repeat (6) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if (data[1:0] != 2'b11) begin
        fail($sformatf("STATUS %h with a set staged and another requested, expected 3", data));
      end
      apb_write(ADDR_AMBIENT, $urandom, 1);
      apb_write(ADDR_WINDOW, $urandom, 1);
      short_frame_check();
      wait_apply_done();
      short_frame_check();
      repeat (6) @(posedge pclk);
      apb_read(ADDR_STATUS, data);
      if (data[1]) begin
        fail($sformatf("STATUS %h after the staged set was used", data));
      end
      apply_config(random_cfg(), 1'b1);
      short_frame_check();
      finish_run(40);
    endtask

    task automatic run_random();
      power_up();
      apply_config(random_cfg(), 1'b0);
      fill_all();
      apb_background = 1'b1;
      apb_background_writes = 1'b1;
      for (int round = 0; round < 16; round++) begin
        // The last rounds compare against clustered depths and apply a new set after each
        // reset, so that few pixels run with the all-zero set.
        if (round == 8) begin
          start_cluster();
          apply_config(random_cfg(), 1'b0);
          fill_period = 0;
          fill_all();
        end else if (round > 8) begin
          apply_config(random_cfg(), 1'($urandom));
        end
        random_traffic(random_between(500, 1500));
        case (random_between(0, 3))
          0: core_reset_pulse(random_between(CORE_RESET_CYCLES, 60));
          1: apb_reset_pulse(random_between(APB_RESET_CYCLES, 8));
          2: both_reset_pulse();
          default: ;
        endcase
      end
      finish_run(1000);
    endtask

    // Power-up from an unknown state

    function automatic realtime pick_ns(int low_ps, int high_ps);
      return real'(random_between(low_ps, high_ps)) / 1000.0;
    endfunction

    // One presetn pulse in four has exactly the minimum length.
    function automatic realtime apb_reset_length();
      return random_between(0, 3) == 0 ? APB_RESET_CYCLES * PCLK_PERIOD : pick_ns(40000, 70000);
    endfunction

    function automatic realtime core_reset_length();
      return random_between(0, 3) == 0 ? CORE_RESET_CYCLES * clk_period : pick_ns(36000, 70000);
    endfunction

    // After scan: the pins sit at drawn levels while scan_en is high for 20 to 200 clk cycles,
    // and then each reset is applied once, the core's wholly first, the APB's wholly first, or
    // overlapping. A pin that is low during scan is either held low into its pulse, which then
    // counts from the scan_en fall, or released at least 5 ns before scan_en falls. A presetn
    // release closer to the fall clears the scan flag without resetting the APB side, and with the
    // core reset first the core then captures a request left up. That hole is known and is kept
    // out of this case, which tests the orders of the two resets.
    //
    // A random start state leaves the APPLY request up in only a few runs in a hundred, so in
    // one run in two the bench makes that state: both resets at power-up, then an APPLY written
    // while rst_n stays low, so that the request waits for the core when scan_en rises. presetn
    // stays high through scan in those runs, since any low that pclk samples clears the request.
    function automatic void plan_after_scan(realtime start);
      int order;
      bit core_held;
      bit apb_held;
      realtime core_length;
      realtime apb_length;
      realtime latest_release;
      order = random_between(0, 2);
      case (order)
        0: reset_order = "core first";
        1: reset_order = "APB first";
        default: reset_order = "overlapping";
      endcase
      apply_before_scan = 1'(random_between(0, 1));
      if (apply_before_scan) begin
        reset_order = {reset_order, ", APPLY before scan"};
      end
      core_early_rise_time = 0.0;
      apb_early_rise_time = 0.0;
      if (apply_before_scan) begin
        core_low_at_start = 1'b1;
        apb_low_at_start = 1'b1;
        apb_early_rise_time = start + apb_reset_length();
        scan_rise_time = apb_early_rise_time + 150.0 + pick_ns(0, 20000);
      end else begin
        core_low_at_start = 1'(random_between(0, 1));
        apb_low_at_start = 1'(random_between(0, 1));
        scan_rise_time = start + pick_ns(0, 20000);
      end
      scan_fall_time = scan_rise_time + pick_ns(int'(20.0 * clk_period * 1000.0), int'(200.0 * clk_period * 1000.0));
      latest_release = scan_fall_time - 5.0;
      core_held = core_low_at_start && order != 1 && random_between(0, 1) == 1;
      apb_held = apb_low_at_start && !apply_before_scan && order != 0 && random_between(0, 1) == 1;
      if (core_low_at_start && !core_held) begin
        core_early_rise_time = pick_ns(int'(scan_rise_time * 1000.0), int'(latest_release * 1000.0));
      end
      if (apb_low_at_start && !apb_held && !apply_before_scan) begin
        apb_early_rise_time = pick_ns(int'(scan_rise_time * 1000.0), int'(latest_release * 1000.0));
      end
      core_length = core_reset_length();
      apb_length = apb_reset_length();

      // a held pin's pulse starts at the scan_en fall
      core_fall_time = core_held ? scan_fall_time : scan_fall_time + pick_ns(0, 50000);
      apb_fall_time = apb_held ? scan_fall_time : scan_fall_time + pick_ns(0, 50000);
      case (order)
        0: apb_fall_time = core_fall_time + core_length + pick_ns(0, 500000);
        1: core_fall_time = apb_fall_time + apb_length + pick_ns(0, 500000);
        default: begin
          if (!core_held && (apb_held || random_between(0, 1) == 1)) begin
            core_fall_time = apb_fall_time + pick_ns(0, int'((apb_length - 0.2) * 1000.0));
          end else if (!apb_held) begin
            apb_fall_time = core_fall_time + pick_ns(0, int'((core_length - 0.2) * 1000.0));
          end
        end
      endcase
      core_rise_time = core_fall_time + core_length;
      apb_rise_time = apb_fall_time + apb_length;
      if (core_held) begin
        core_fall_time = 0.0;
      end
      if (apb_held) begin
        apb_fall_time = 0.0;
      end
    endfunction

    // rst_n is low before either clock starts in cases A to E, and the clocks start within 200 ps
    // of each other. Each case places the presetn pulse and the rst_n release against that start.
    function automatic void plan_power_up();
      realtime start;
      start = 0.0;
      pclk_start = pick_ns(2000, 6000);
      clk_start = pclk_start + pick_ns(-200, 200);
      start = clk_start < pclk_start ? clk_start : pclk_start;
      apb_low_at_start = 1'b0;
      core_low_at_start = 1'b1;
      core_fall_time = 0.0;
      case (power_up_case)
        // presetn falls 150 ps after one of the first pclk edges, and the core leaves reset
        // before the APB side has cleared the request
        "A": begin
          apb_fall_time = pclk_start + PCLK_PERIOD * real'(random_between(1, 4)) + 0.15;
          core_rise_time = apb_fall_time + pick_ns(36000, 36400);
          apb_rise_time = apb_fall_time + 70.0;
        end
        // rst_n rises just after presetn falls
        "B": begin
          apb_fall_time = start + pick_ns(40000, 60000);
          core_rise_time = apb_fall_time + pick_ns(200, 1000);
          apb_rise_time = apb_fall_time + apb_reset_length();
        end
        // APB reset pulse inside the core reset
        "C": begin
          apb_fall_time = pick_ns(0, int'((start + 30.0) * 1000.0));
          if (apb_fall_time < start) begin
            apb_low_at_start = 1'b1;
            apb_fall_time = 0.0;
          end
          apb_rise_time = (apb_low_at_start ? start : apb_fall_time) + apb_reset_length();
          core_rise_time = apb_rise_time + pick_ns(200, 40000);
        end
        // both low before the clocks start, the core released first
        "D": begin
          apb_low_at_start = 1'b1;
          apb_fall_time = 0.0;
          core_rise_time = start + pick_ns(36000, 60000);
          apb_rise_time = core_rise_time + pick_ns(200, 40000);
          if (apb_rise_time < start + 40.0) begin
            apb_rise_time = start + 40.0;
          end
        end
        // presetn falls up to one clk period after rst_n rises
        "E": begin
          core_rise_time = start + pick_ns(36000, 60000);
          apb_fall_time = core_rise_time + pick_ns(0, int'(clk_period * 1000.0));
          apb_rise_time = apb_fall_time + apb_reset_length();
        end
        "F": plan_after_scan(start);
        default: fatal($sformatf("unknown power-up case %s", power_up_case));
      endcase
    endfunction

    function automatic string low_text(bit low_at_start, realtime early_rise, realtime fall, realtime rise);
      string text;
      text = "";
      if (low_at_start && early_rise > 0.0) begin
        text = $sformatf("from 0 to %0.3f and ", early_rise);
      end
      if (low_at_start && fall == 0.0) begin
        return {text, $sformatf("from 0 to %0.3f ns", rise)};
      end
      return {text, $sformatf("%0.3f to %0.3f ns", fall, rise)};
    endfunction

    // An APPLY that waits for the core when scan_en rises, in place of a request that a shift
    // leaves up. The model is not told of it, and STATUS must read it busy before scan starts.
    task automatic apply_waiting();
      bit [31:0] status;
      status = '0;
      #(apb_early_rise_time - $realtime);
      apb_unchecked = 1'b1;
      apb_write(ADDR_CTRL, 32'h1, -1);
      apb_read(ADDR_STATUS, status);
      apb_unchecked = 1'b0;
      if (status[0] !== 1'b1 || $realtime >= scan_rise_time) begin
        fatal($sformatf("bench: STATUS %h at %0.3f ns after the APPLY before scan, expected APPLY_BUSY before %0.3f ns",
                        status, $realtime, scan_rise_time));
      end
    endtask

    task automatic run_power_up();
      bit [31:0] status;
      longint write_edge;
      model_cfg_t cfg;
      int set_id;
      longint frame;
      string from_text;
      status = '0;
      write_edge = 0;
      cfg = zero_cfg();
      set_id = 0;
      frame = 0;
      from_text = apb_low_at_start ? "from " : "";
      if (power_up_case == "F") begin
        $display("power-up case F: %s, clk starts at %0.3f ns, pclk at %0.3f ns, scan_en high %0.3f to %0.3f ns, rst_n low %s, presetn low %s",
                 reset_order, clk_start, pclk_start, scan_rise_time, scan_fall_time,
                 low_text(core_low_at_start, core_early_rise_time, core_fall_time, core_rise_time),
                 low_text(apb_low_at_start, apb_early_rise_time, apb_fall_time, apb_rise_time));
      end else begin
        $display("power-up case %s: clk starts at %0.3f ns, pclk at %0.3f ns, presetn low %s%0.3f to %0.3f ns, rst_n rises at %0.3f ns",
                 power_up_case, clk_start, pclk_start, from_text, apb_fall_time, apb_rise_time, core_rise_time);
      end

      // reset pins and scan_en
      rst_n = !core_low_at_start;
      presetn = !apb_low_at_start;
      fork
        begin
          if (apb_early_rise_time > 0.0) begin
            #(apb_early_rise_time - $realtime);
            presetn = 1'b1;
          end
          #(apb_fall_time - $realtime);
          presetn = 1'b0;
          #(apb_rise_time - $realtime);
          presetn = 1'b1;
        end
        begin
          if (core_early_rise_time > 0.0) begin
            #(core_early_rise_time - $realtime);
            rst_n = 1'b1;
          end
          #(core_fall_time - $realtime);
          rst_n = 1'b0;
          #(core_rise_time - $realtime);
          rst_n = 1'b1;
        end
        begin
          if (scan_fall_time > 0.0) begin
            #(scan_rise_time - $realtime);
            scan_en = 1'b1;
            #(scan_fall_time - $realtime);
            scan_en = 1'b0;
          end
        end
        begin
          if (apply_before_scan) begin
            apply_waiting();
          end
        end
      join
      checks_on = 1'b1;

      // The first access waits for apb_pready. CORE_RESET may still be set if rst_n rose last.
      apb_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b00) begin
        fail($sformatf("STATUS %h at the first access after power-up, expected APPLY_BUSY and STAGED 0", status));
      end
      repeat (8) @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      if (status != 32'h0) begin
        fail($sformatf("STATUS %h after power-up, expected 0", status));
      end

      // first APPLY: busy from the next transfer, done within eight pclk cycles
      cfg = random_cfg();
      write_config(cfg);
      apb_write(ADDR_CTRL, 32'h1, 0);
      write_edge = apb_done_edge;
      set_id = tracker.sets.size() - 1;
      apb_read(ADDR_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("STATUS %h at the first read after the APPLY write, expected APPLY_BUSY 1", status));
      end

      // A read returns STATUS as it stands in its setup phase, so this one, set up eight pclk
      // edges after the write completed, sees APPLY_BUSY after the longest handshake.
      while (pclk_edges < write_edge + 7) begin
        @(posedge pclk);
        #1;
      end
      apb_read(ADDR_STATUS, status);
      if (apb_start_edge != write_edge + 8) begin
        fatal($sformatf("bench: STATUS read set up %0d pclk edges after the APPLY write, not 8",
                        apb_start_edge - write_edge));
      end
      if (status[0]) begin
        fatal($sformatf("STATUS %h 8 pclk cycles after the APPLY write: APPLY_BUSY still set", status));
      end else if (status != 32'h2) begin
        fail($sformatf("STATUS %h after the first APPLY was captured, expected 2", status));
      end

      // the next TUSER pixel takes the new set
      fill_all();
      short_frame_check();
      frame = frame_count;
      if (frame_alive[frame].size() != 1 || frame_alive[frame][0] != set_id) begin
        fail($sformatf("frame %0d after the first APPLY: %0d sets still fit, expected only set %0d", frame,
                       frame_alive[frame].size(), set_id));
      end
      finish_run(16);
    endtask
  endclass

  bench_env env = new();

  // Core clock domain

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      core_assert_edge++;
      core_release_edge = 0;
    end else begin
      core_assert_edge = 0;
      if (core_release_edge < 100000) begin
        core_release_edge++;
      end
    end
    input_blocked = (!rst_n && core_assert_edge >= 4) || (rst_n && core_release_edge <= 3);
    output_blocked = (!rst_n && core_assert_edge >= 5) || (rst_n && core_release_edge <= 3);

    // ISP pipe: exactly two stages, also through reset
    if (checks_on && isp_edges >= 3 && {isp_out_side, isp_out_data} !== isp_history[2]) begin
      env.fail($sformatf("ISP bus out %h, expected %h", {isp_out_side, isp_out_data}, isp_history[2]));
    end

    // transfers at this edge
    if (pix_out_tvalid === 1'b1 && pix_out_tready) begin
      if (checks_on && output_blocked) begin
        env.fail("pixel output transfer while the core is in reset");
      end
      if (checks_on) begin
        env.check_output(pix_out_tdata, pix_out_tuser, pix_out_tlast);
        if (measure_armed && !measuring && !window_done && pixels_out > measure_warmup) begin
          measuring = 1'b1;
          window_start = cycle;
          window_count = 0;
        end
        if (measuring && cycle < window_start + WINDOW_CYCLES) begin
          window_count++;
        end
      end
    end
    if (pix_in_tvalid && pix_in_tready === 1'b1) begin
      if (input_blocked) begin
        env.fail("pixel accepted while the core is in reset");
      end
      if (!presetn) begin
        pixels_in_apb_reset++;
      end
      env.accept_pixel(pixel_queue.pop_front());
    end
    if (fill_tvalid && fill_tready === 1'b1) begin
      if (input_blocked) begin
        env.fail("fill beat accepted while the core is in reset");
      end
      mirror.write_beat(fill_tuser, fill_tdata, cycle);
      void'(fill_queue.pop_front());
      fills_in++;
    end
    if (measuring && cycle >= window_start + WINDOW_CYCLES - 1) begin
      measuring = 1'b0;
      window_done = 1'b1;
    end

    if (!rst_n && core_assert_edge == 4) begin
      env.core_reset_acts();
    end
    if (rst_n && core_release_edge == 3) begin
      tracker.core_in_reset = 1'b0;
    end

    // output handshake rules
    if (checks_on && rst_n && core_release_edge > 4) begin
      if ($isunknown({pix_in_tready, fill_tready, pix_out_tvalid})) begin
        env.fail("ready or valid unknown after reset");
      end
      if (pix_out_tvalid === 1'b1 && $isunknown({pix_out_tdata, pix_out_tuser, pix_out_tlast})) begin
        env.fail("pixel output unknown while valid");
      end
      if (out_stalled && (pix_out_tvalid !== 1'b1 || {pix_out_tuser, pix_out_tlast, pix_out_tdata} != out_stalled_beat)) begin
        env.fail("pixel output changed while stalled");
      end
    end
    out_stalled = rst_n && pix_out_tvalid === 1'b1 && !pix_out_tready;
    out_stalled_beat = {pix_out_tuser, pix_out_tlast, pix_out_tdata};

    // stimulus audit for the reset runs
    if (audit_core && (!rst_n || core_release_edge == 1) && !(pix_in_tvalid && fill_tvalid)) begin
      audit_gaps++;
    end

    // next pixel offer
    if (!(pix_in_tvalid && pix_in_tready !== 1'b1)) begin
      if (pixel_queue.size() > 0 && !(hold_tuser && pixel_queue[0].user) &&
          int'($urandom_range(0, 99)) >= input_gap_pct) begin
        pix_in_tvalid <= 1'b1;
        pix_in_tdata <= {pixel_queue[0].spare[63:48], 16'(pixel_queue[0].depth), pixel_queue[0].spare[31:30],
                         pixel_queue[0].rgb};
        pix_in_tuser <= pixel_queue[0].user;
        pix_in_tlast <= pixel_queue[0].last;
      end else begin
        pix_in_tvalid <= 1'b0;
        pix_in_tdata <= {$urandom, $urandom};
        pix_in_tuser <= 1'($urandom);
        pix_in_tlast <= 1'($urandom);
      end
    end

    // next fill offer
    if (fill_period > 0 && cycle % fill_period == 0) begin
      fill_queue.push_back(env.make_fill());
    end
    if (fill_continuous && fill_queue.size() < 2) begin
      fill_queue.push_back(env.make_fill());
    end
    if (fill_queue.size() > 0) begin
      fill_tvalid <= 1'b1;
      fill_tuser <= fill_queue[0].user;
      fill_tdata <= fill_queue[0].data;
    end else begin
      fill_tvalid <= 1'b0;
    end

    // output ready
    case (out_mode)
      0: pix_out_tready <= 1'b1;
      1: pix_out_tready <= int'($urandom_range(0, 99)) < out_ready_pct;
      default: pix_out_tready <= 1'b0;
    endcase

    // ISP bus
    isp_history[2] = isp_history[1];
    isp_history[1] = isp_history[0];
    isp_history[0] = 272'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    {isp_in_side, isp_in_data} <= isp_history[0];
    if (isp_edges < 3) begin
      isp_edges++;
    end

    // watchdog
    if (cycle > cycle_limit) begin
      env.fatal($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    end
    if (checks_on && expected.size() > 0 && out_mode != 2 && rst_n && cycle - last_output_cycle > 3000) begin
      env.fatal($sformatf("watchdog: no output for 3000 cycles with %0d pixels in flight", expected.size()));
    end
    if (pix_out_tvalid === 1'b1 && pix_out_tready) begin
      last_output_cycle = cycle;
    end
    if (expected.size() == 0) begin
      last_output_cycle = cycle;
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      apb_assert_edge++;
      apb_release_edge = 0;
    end else begin
      apb_assert_edge = 0;
      if (apb_release_edge < 100000) begin
        apb_release_edge++;
      end
    end
    apb_blocked = (!presetn && apb_assert_edge >= 4) || (presetn && apb_release_edge <= 3);

    if (presetn && apb_release_edge == 1) begin
      foreach (held[slot]) begin
        held[slot] = 32'h0;
      end
      tracker.apb_reset();
      busy_known = 2;
    end

    if (checks_on && presetn && apb_release_edge > 4 && $isunknown(apb_pready)) begin
      env.fail("PREADY unknown after reset");
    end
    if (audit_apb && (!presetn || apb_release_edge == 1) && !apb_psel) begin
      audit_gaps++;
    end

    if (apb_state == 2 && apb_pready === 1'b1) begin
      if (apb_blocked) begin
        env.fail($sformatf("APB transfer to %h completed during APB reset", apb_current.address));
      end
      if ($isunknown({apb_pslverr, apb_current.write ? 32'h0 : apb_prdata})) begin
        env.fail("APB response unknown");
      end
      if (!rst_n) begin
        apb_done_in_core_reset++;
      end
      if (!apb_unchecked) begin
        env.apb_check(apb_current, apb_prdata, apb_pslverr);
      end
      apb_done_edge = pclk_edges;
      if (apb_current.tag >= 0) begin
        apb_result_data[apb_current.tag] = apb_prdata;
        apb_result_error[apb_current.tag] = apb_pslverr;
      end
      apb_transfers++;
      apb_state = 0;
    end else if (apb_state == 1) begin
      apb_penable <= 1'b1;
      apb_state = 2;
      apb_wait = 0;
    end else if (apb_state == 2) begin
      apb_wait++;
      if (presetn && apb_release_edge > 8 && apb_wait > 50) begin
        env.fatal("watchdog: APB access not answered in 50 pclk cycles");
      end
    end

    if (apb_state == 0) begin
      if (apb_queue.size() > 0 || apb_background) begin
        apb_current = apb_queue.size() > 0 ? apb_queue.pop_front() : env.background_request();
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_paddr <= apb_current.address;
        apb_pwrite <= apb_current.write;
        apb_pwdata <= apb_current.data;
        apb_start_edge = pclk_edges;
        apb_state = 1;
      end else begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_paddr <= 8'($urandom);
        apb_pwdata <= $urandom;
      end
    end
  end

  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", power_up_case));
    void'($urandom(seed));
    foreach (held[slot]) begin
      held[slot] = 32'h0;
    end
    if (test_name == "power_up") begin
      env.plan_power_up();
    end
    clocks_planned = 1'b1;
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": begin
        cycle_limit = 20000;
        env.run_throughput(1'b1);
      end
      "sustained": begin
        cycle_limit = 20000;
        env.run_throughput(1'b0);
      end
      "reset_core": begin
        cycle_limit = 20000;
        env.run_reset_core();
      end
      "reset_apb": begin
        cycle_limit = 20000;
        env.run_reset_apb();
      end
      "reset_both": begin
        cycle_limit = 20000;
        env.run_reset_both();
      end
      "apply_handshake": begin
        cycle_limit = 80000;
        env.run_apply_handshake();
      end
      "apply_frame": begin
        cycle_limit = 40000;
        env.run_apply_frame();
      end
      "adjacent_factors": begin
        cycle_limit = 30000;
        env.run_adjacent_factors();
      end
      "fill_double_banks": begin
        cycle_limit = 30000;
        env.run_fill_double_banks();
      end
      "window_edges": begin
        cycle_limit = 40000;
        env.run_window_edges();
      end
      "apb_regs": begin
        cycle_limit = 20000;
        env.run_apb_regs();
      end
      "random": begin
        cycle_limit = 60000;
        env.run_random();
      end
      "power_up": begin
        cycle_limit = 20000;
        env.run_power_up();
      end
      default: env.fatal($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
