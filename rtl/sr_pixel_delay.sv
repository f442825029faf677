// Pixel delay FIFO. Colours wait in a 32-entry single-port SRAM that is written on even cycles
// and read on odd cycles, behind a one-word write buffer and ahead of a two-entry read-ahead from
// which the compositor takes them. The read-ahead is refilled in every read phase that finds a
// stored word and a free entry, so two colours can be taken in adjacent cycles.

module sr_pixel_delay (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  // from the pixel input
  input  logic        delay_write,
  input  logic [32:0] delay_word,
  output logic        delay_room,

  // toward the compositor
  output logic        colour_valid,
  output logic [32:0] colour_word,
  input  logic        colour_pop
);

  // Room count
  // The count runs from the write pulse to the pop. One accepted beat can still be on its way when
  // delay_room is sampled, so room means at least two of 32 places free. With 32 or fewer colours
  // held, a waiting write buffer always finds a free RAM entry.
  localparam int HELD_LIMIT = 32;

  logic [5:0] held_count;
  logic [5:0] held_next;

  assign held_next = held_count + 6'(delay_write) - 6'(colour_pop);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      held_count <= '0;
      delay_room <= 1'b0;
    end else begin
      held_count <= held_next;
      delay_room <= held_next <= 6'(HELD_LIMIT - 2);
    end
  end

  // Port phase, 0 writes and 1 reads
  logic read_phase;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  // Write buffer
  logic        buffer_clk;
  logic        buffer_valid;
  logic [32:0] buffer_word;

  sr_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (delay_write),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word <= delay_word;
  end

  // RAM port
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  stored_count;
  logic        ram_write;
  logic        ram_read;
  logic        read_pending;
  logic [1:0]  ahead_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_write = ~read_phase & buffer_valid;
  assign ram_read  = read_phase & (stored_count != '0) & (~ahead_valid[1] | colour_pop);

  sr_delay_ram u_delay_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_write | ram_read),
    .write_enable (ram_write),
    .address      (read_phase ? read_pointer : write_pointer),
    .write_data   ({13'b0, buffer_word}),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_core) begin
      buffer_valid  <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_count  <= '0;
      read_pending  <= 1'b0;
    end else begin
      buffer_valid  <= delay_write | (buffer_valid & ~ram_write);
      write_pointer <= write_pointer + 5'(ram_write);
      read_pointer  <= read_pointer + 5'(ram_read);
      stored_count  <= stored_count + 6'(ram_write) - 6'(ram_read);
      read_pending  <= ram_read;
    end
  end

  // Read-ahead
  // The SRAM drives its output only in the cycle after a read, so a pending word is always
  // captured in that cycle. The first entry is the head.
  logic        first_clk;
  logic        second_clk;
  logic        first_load;
  logic        second_load;
  logic [1:0]  kept_valid;
  logic [32:0] ahead_first;
  logic [32:0] ahead_second;

  assign kept_valid  = colour_pop ? {1'b0, ahead_valid[1]} : ahead_valid;
  assign first_load  = (colour_pop & ahead_valid[1]) | (read_pending & ~kept_valid[0]);
  assign second_load = read_pending & kept_valid[0];

  sr_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  sr_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    ahead_first <= kept_valid[0] ? ahead_second : ram_read_data[32:0];
  end

  always_ff @(posedge second_clk) begin
    ahead_second <= ram_read_data[32:0];
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      ahead_valid <= '0;
    end else if (read_pending) begin
      ahead_valid <= {kept_valid[0], 1'b1};
    end else begin
      ahead_valid <= kept_valid;
    end
  end

  assign colour_valid = ahead_valid[0];
  assign colour_word  = ahead_first;

endmodule
