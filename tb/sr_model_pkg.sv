// Reference model of Spicebush-SRC for the testbench

package sr_model_pkg;

  localparam int FILL_ORDER_CYCLES = 16;
  localparam int COORD_LIMIT = (1 << 19) - 1;
  localparam int QUADS = 2048;
  localparam int MAX_COMBINATIONS = 4096;

  localparam int AXIS_U = 0;
  localparam int AXIS_V = 1;
  localparam int AXIS_Z = 2;

  // staged state of the core
  localparam int STAGE_EMPTY = 0;
  localparam int STAGE_STAGED = 1;
  localparam int STAGE_TAKEN = 2;

  typedef struct {
    int win_x;
    int win_y;
    int bias;
    int ambient [3];
    int start [3];
    int dx [3];
    int dy [3];
    int offset [3];
  } model_cfg_t;

  typedef struct {
    bit       in_range;
    int       z;
    int       qx0;
    int       qy0;
    int       ox;
    int       oy;
    int       fx;
    int       fy;
    bit [8:0] read_mask;
    int       bank [9];
    int       address [9];
  } footprint_t;

  typedef bit [29:0] rgb_queue_t [$];
  typedef bit [63:0] quad_queue_t [$];
  typedef int int_queue_t [$];

  function automatic bit contains(int_queue_t list, int value);
    foreach (list[index]) begin
      if (list[index] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint field;
    field = value & ((longint'(1) << width) - 1);
    if (field >= (longint'(1) << (width - 1))) begin
      field = field - (longint'(1) << width);
    end
    return field;
  endfunction

  function automatic model_cfg_t zero_cfg();
    model_cfg_t cfg;
    cfg.win_x = 0;
    cfg.win_y = 0;
    cfg.bias = 0;
    for (int axis = 0; axis < 3; axis++) begin
      cfg.ambient[axis] = 0;
      cfg.start[axis] = 0;
      cfg.dx[axis] = 0;
      cfg.dy[axis] = 0;
      cfg.offset[axis] = 0;
    end
    return cfg;
  endfunction

  // Coordinate stepping

  // A pixel's term is START plus DY once per line start and DX once per pixel since, all
  // modulo 2^24, so the bench only has to count lines and columns from the frame start.
  function automatic longint coord_term(model_cfg_t cfg, int axis, longint rows, longint columns);
    longint sum;
    sum = longint'(cfg.start[axis]) + rows * longint'(cfg.dy[axis]) + columns * longint'(cfg.dx[axis]);
    return sign_extend(sum, 24);
  endfunction

  function automatic longint coord_sum(longint term, int depth, int offset);
    longint product;
    longint truncated;
    product = term * longint'(depth & 16'hffff);
    truncated = product >>> 16;
    return truncated + longint'(offset);
  endfunction

  function automatic bit coord_in_range(longint sum);
    return sum >= 0 && sum <= COORD_LIMIT;
  endfunction

  function automatic int coord_depth(longint sum);
    if (sum < 0) begin
      return 0;
    end
    if (sum > 65535) begin
      return 65535;
    end
    return int'(sum);
  endfunction

  // Window and banks

  function automatic bit quad_inside(int qx, int qy, int win_x, int win_y);
    return qx >= 0 && qy >= 0 && qx - win_x >= 0 && qx - win_x <= 63 && qy - win_y >= 0 && qy - win_y <= 31;
  endfunction

  function automatic int quad_bank(int qx, int qy);
    return (qx & 3) + 4 * (qy & 1);
  endfunction

  function automatic int quad_address(int qx, int qy);
    return (((qy >> 1) & 15) << 4) | ((qx >> 2) & 15);
  endfunction

  function automatic bit [9:0] fill_user(int qx, int qy);
    return {5'(qy & 31), 5'((qx >> 1) & 31)};
  endfunction

  // Footprint

  function automatic footprint_t pixel_footprint(model_cfg_t cfg, longint rows, longint columns, int depth);
    footprint_t fp;
    longint sum_u;
    longint sum_v;
    longint sum_z;
    int tx0;
    int ty0;

    sum_u = coord_sum(coord_term(cfg, AXIS_U, rows, columns), depth, cfg.offset[AXIS_U]);
    sum_v = coord_sum(coord_term(cfg, AXIS_V, rows, columns), depth, cfg.offset[AXIS_V]);
    sum_z = coord_sum(coord_term(cfg, AXIS_Z, rows, columns), depth, cfg.offset[AXIS_Z]);

    fp.in_range = coord_in_range(sum_u) && coord_in_range(sum_v);
    fp.z = coord_depth(sum_z);
    fp.fx = int'(sum_u & 255);
    fp.fy = int'(sum_v & 255);
    tx0 = int'((sum_u >> 8) & 2047) - 2;
    ty0 = int'((sum_v >> 8) & 2047) - 2;
    fp.qx0 = tx0 >>> 1;
    fp.qy0 = ty0 >>> 1;
    fp.ox = tx0 & 1;
    fp.oy = ty0 & 1;

    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        fp.read_mask[3 * j + i] = fp.in_range && quad_inside(fp.qx0 + i, fp.qy0 + j, cfg.win_x, cfg.win_y);
        fp.bank[3 * j + i] = quad_bank(fp.qx0 + i, fp.qy0 + j);
        fp.address[3 * j + i] = quad_address(fp.qx0 + i, fp.qy0 + j);
      end
    end
    return fp;
  endfunction

  // Filter

  function automatic int edge_weight(int index, int fraction);
    if (index == 0) begin
      return 256 - fraction;
    end
    if (index == 4) begin
      return fraction;
    end
    return 256;
  endfunction

  function automatic int pcf_factor(footprint_t fp, int bias, bit [63:0] quads [9]);
    int compare;
    int block_x;
    int block_y;
    int quad;
    int texel;
    int lit_sum;
    int factor;

    compare = fp.z + bias;
    lit_sum = 0;
    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 5; a++) begin
        block_x = fp.ox + a;
        block_y = fp.oy + b;
        quad = 3 * (block_y >> 1) + (block_x >> 1);
        texel = int'(quads[quad][16 * ((block_x & 1) + 2 * (block_y & 1)) +: 16]);
        if (!fp.read_mask[quad] || compare <= texel) begin
          lit_sum += edge_weight(a, fp.fx) * edge_weight(b, fp.fy);
        end
      end
    end
    factor = (lit_sum * 255 + (1 << 19)) >> 20;
    return factor > 255 ? 255 : factor;
  endfunction

  // Compositor

  function automatic int composite_channel(int colour, int ambient, int factor);
    int gain;
    int scaled;
    gain = ambient + ((1023 - ambient) * factor) / 255;
    scaled = (colour * gain + 511) / 1023;
    return scaled > 1023 ? 1023 : scaled;
  endfunction

  function automatic bit [29:0] composite_rgb(bit [29:0] rgb, model_cfg_t cfg, int factor);
    bit [29:0] result;
    for (int channel = 0; channel < 3; channel++) begin
      result[10 * channel +: 10] = 10'(composite_channel(int'(rgb[10 * channel +: 10]), cfg.ambient[channel], factor));
    end
    return result;
  endfunction

  // Register images

  function automatic model_cfg_t cfg_from_registers(bit [31:0] window, bit [31:0] bias, bit [31:0] ambient,
                                                    bit [31:0] terms [12]);
    model_cfg_t cfg;
    cfg.win_x = int'(window[9:0]);
    cfg.win_y = int'(window[25:16]);
    cfg.bias = int'(sign_extend(longint'(bias), 16));
    for (int channel = 0; channel < 3; channel++) begin
      cfg.ambient[channel] = int'(ambient[10 * channel +: 10]);
    end
    for (int axis = 0; axis < 3; axis++) begin
      cfg.start[axis] = int'(sign_extend(longint'(terms[4 * axis]), 24));
      cfg.dx[axis] = int'(sign_extend(longint'(terms[4 * axis + 1]), 24));
      cfg.dy[axis] = int'(sign_extend(longint'(terms[4 * axis + 2]), 24));
      cfg.offset[axis] = int'(sign_extend(longint'(terms[4 * axis + 3]), 24));
    end
    return cfg;
  endfunction

  function automatic bit cfg_equal(model_cfg_t left, model_cfg_t right);
    if (left.win_x != right.win_x || left.win_y != right.win_y || left.bias != right.bias) begin
      return 0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (left.ambient[axis] != right.ambient[axis] || left.start[axis] != right.start[axis] ||
          left.dx[axis] != right.dx[axis] || left.dy[axis] != right.dy[axis] ||
          left.offset[axis] != right.offset[axis]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Shadow-map mirror, by absolute bank and address
  class shadow_mirror;
    typedef struct {
      longint    cycle;
      bit [63:0] data;
      bit        maybe;
    } entry_t;

    entry_t history [QUADS][$];

    function void write(int bank, int address, bit [63:0] data, longint cycle);
      entry_t entry;
      int word;
      word = bank * 256 + address;
      entry.cycle = cycle;
      entry.data = data;
      entry.maybe = 0;
      history[word].push_back(entry);
      while (history[word].size() > 16) begin
        void'(history[word].pop_front());
      end
    endfunction

    function void write_beat(bit [9:0] user, bit [127:0] data, longint cycle);
      int parity;
      int address;
      int even_bank;
      parity = int'(user[5]);
      address = int'({user[9:6], user[4:1]});
      even_bank = int'({user[0], 1'b0}) + 4 * parity;
      write(even_bank, address, data[63:0], cycle);
      write(even_bank + 1, address, data[127:64], cycle);
    endfunction

    // A core reset drops fill beats that were accepted but not yet written, so recent
    // writes may or may not have landed.
    function void mark_uncertain(longint from_cycle);
      for (int word = 0; word < QUADS; word++) begin
        foreach (history[word][index]) begin
          if (history[word][index].cycle >= from_cycle) begin
            history[word][index].maybe = 1;
          end
        end
      end
    endfunction

    // Returns every quad that a pixel accepted in pixel_cycle may read, or nothing when the
    // word may still hold its power-up contents.
    function quad_queue_t collect(int bank, int address, longint pixel_cycle, longint until_cycle);
      quad_queue_t found;
      int word;
      int base;
      word = bank * 256 + address;
      base = -1;
      foreach (history[word][index]) begin
        if (history[word][index].cycle <= pixel_cycle - FILL_ORDER_CYCLES) begin
          base = index;
        end
      end
      if (base < 0) begin
        return found;
      end
      for (int index = base; index >= 0; index--) begin
        found.push_back(history[word][index].data);
        if (!history[word][index].maybe) begin
          break;
        end
        if (index == 0) begin
          found.delete();
          return found;
        end
      end
      foreach (history[word][index]) begin
        if (index > base && history[word][index].cycle <= until_cycle) begin
          found.push_back(history[word][index].data);
        end
      end
      return found;
    endfunction
  endclass

  // Output prediction for one pixel against one configuration set
  class pixel_predictor;
    rgb_queue_t outputs;
    int factors [$];
    string problem;

    function bit predict(shadow_mirror mirror, model_cfg_t cfg, bit [29:0] rgb, int depth, longint rows,
                         longint columns, longint pixel_cycle, longint until_cycle);
      footprint_t fp;
      quad_queue_t options [9];
      quad_queue_t unread;
      bit [63:0] quads [9];
      int combinations;
      int factor;
      bit seen;

      outputs.delete();
      factors.delete();
      problem = "";
      fp = pixel_footprint(cfg, rows, columns, depth);
      unread.push_back(64'h0);

      combinations = 1;
      // Methods are never called on elements of options: Verilator 5.046 miscompiles
      // delete and push_back there, so each element is only assigned whole.
      for (int quad = 0; quad < 9; quad++) begin
        if (fp.read_mask[quad]) begin
          options[quad] = mirror.collect(fp.bank[quad], fp.address[quad], pixel_cycle, until_cycle);
          if (options[quad].size() == 0) begin
            $sformat(problem, "quad %0d (%0d,%0d) bank %0d address %0d may be unfilled", quad,
                     fp.qx0 + quad % 3, fp.qy0 + quad / 3, fp.bank[quad], fp.address[quad]);
            return 0;
          end
        end else begin
          options[quad] = unread;
        end
        combinations *= options[quad].size();
        if (combinations > MAX_COMBINATIONS) begin
          problem = "too many fill orders to enumerate";
          return 0;
        end
      end

      for (int count = 0; count < combinations; count++) begin
        int rest;
        rest = count;
        for (int quad = 0; quad < 9; quad++) begin
          quads[quad] = options[quad][rest % options[quad].size()];
          rest = rest / options[quad].size();
        end
        factor = pcf_factor(fp, cfg.bias, quads);
        seen = 0;
        foreach (factors[index]) begin
          if (factors[index] == factor) begin
            seen = 1;
          end
        end
        if (!seen) begin
          factors.push_back(factor);
          outputs.push_back(composite_rgb(rgb, cfg, factor));
        end
      end
      return 1;
    endfunction
  endclass

  // Configuration handshake tracker. The port view cannot tell exactly when the core captures
  // a request or when the compositor retires the switch pixel, so we keep every core state
  // that the observed traffic still allows and narrow it on each observation.
  class cfg_tracker;
    typedef struct {
      int     active;
      int     staged;
      int     state;
      int     pending;
      longint taken_seq;
    } world_t;

    model_cfg_t sets [$];
    world_t worlds [$];
    int open_apply;
    bit core_in_reset;
    longint last_out_seq;
    int out_slack;

    function new();
      world_t world;
      sets.push_back(zero_cfg());
      world.active = 0;
      world.staged = 0;
      world.state = STAGE_EMPTY;
      world.pending = 0;
      world.taken_seq = 0;
      worlds.push_back(world);
      open_apply = 0;
      core_in_reset = 0;
      last_out_seq = -1;
      out_slack = 2;
    endfunction

    function int add_set(model_cfg_t cfg);
      sets.push_back(cfg);
      return sets.size() - 1;
    endfunction

    function bit same_world(world_t left, world_t right);
      return left.active == right.active && left.staged == right.staged && left.state == right.state &&
             left.pending == right.pending && (left.state != STAGE_TAKEN || left.taken_seq == right.taken_seq);
    endfunction

    function bit add_world(world_t world);
      foreach (worlds[index]) begin
        if (same_world(worlds[index], world)) begin
          return 0;
        end
      end
      worlds.push_back(world);
      return 1;
    endfunction

    function void dedupe();
      world_t kept [$];
      kept = worlds;
      worlds.delete();
      foreach (kept[index]) begin
        void'(add_world(kept[index]));
      end
    endfunction

    // every transition that may have happened by now
    function void close();
      bit changed;
      world_t next;
      foreach (worlds[index]) begin
        if (worlds[index].state == STAGE_TAKEN && last_out_seq >= worlds[index].taken_seq) begin
          worlds[index].state = STAGE_EMPTY;
        end
      end
      dedupe();
      changed = 1;
      while (changed) begin
        changed = 0;
        for (int index = 0; index < worlds.size(); index++) begin
          if (!core_in_reset && worlds[index].state == STAGE_EMPTY && worlds[index].pending != 0) begin
            next = worlds[index];
            next.staged = next.pending;
            next.state = STAGE_STAGED;
            next.pending = 0;
            changed |= add_world(next);
          end
          if (worlds[index].state == STAGE_TAKEN && last_out_seq >= worlds[index].taken_seq - out_slack) begin
            next = worlds[index];
            next.state = STAGE_EMPTY;
            changed |= add_world(next);
          end
        end
      end
    endfunction

    function void apply_written(int id);
      close();
      foreach (worlds[index]) begin
        worlds[index].pending = id;
      end
      open_apply = id;
      dedupe();
    endfunction

    // Returns the sets that the frame starting with this TUSER pixel may use.
    function int_queue_t tuser_accepted(longint seq);
      int_queue_t candidates;
      int frame_set;
      close();
      foreach (worlds[index]) begin
        if (worlds[index].state == STAGE_STAGED) begin
          worlds[index].active = worlds[index].staged;
          worlds[index].state = STAGE_TAKEN;
          worlds[index].taken_seq = seq;
        end
        frame_set = worlds[index].active;
        if (!contains(candidates, frame_set)) begin
          candidates.push_back(frame_set);
        end
      end
      dedupe();
      return candidates;
    endfunction

    function int_queue_t active_sets();
      int_queue_t candidates;
      close();
      foreach (worlds[index]) begin
        if (!contains(candidates, worlds[index].active)) begin
          candidates.push_back(worlds[index].active);
        end
      end
      return candidates;
    endfunction

    function bit may_hold_staged();
      close();
      foreach (worlds[index]) begin
        if (worlds[index].state == STAGE_STAGED) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void output_seen(longint seq);
      last_out_seq = seq;
    endfunction

    // APPLY_BUSY read as 0: whatever was requested has been captured
    function void busy_clear_seen();
      world_t kept [$];
      close();
      kept = worlds;
      worlds.delete();
      foreach (kept[index]) begin
        if (kept[index].pending == 0) begin
          void'(add_world(kept[index]));
        end
      end
      open_apply = 0;
    endfunction

    // A core reset clears both sets and the staged state. A request whose acknowledge the
    // APB side had not yet seen is still up and will be captured again.
    function void core_reset(longint discarded_seq);
      world_t kept [$];
      world_t next;
      close();
      kept = worlds;
      worlds.delete();
      foreach (kept[index]) begin
        next.active = 0;
        next.staged = 0;
        next.state = STAGE_EMPTY;
        next.taken_seq = 0;
        if (kept[index].pending != 0) begin
          next.pending = kept[index].pending;
          void'(add_world(next));
        end else if (open_apply != 0) begin
          next.pending = open_apply;
          void'(add_world(next));
          next.pending = 0;
          void'(add_world(next));
        end else begin
          next.pending = 0;
          void'(add_world(next));
        end
      end
      last_out_seq = discarded_seq;
      core_in_reset = 1;
    endfunction

    // An APB reset drops a request that has not been captured yet.
    function void apb_reset();
      close();
      foreach (worlds[index]) begin
        worlds[index].pending = 0;
      end
      open_apply = 0;
      dedupe();
    endfunction
  endclass

endpackage
