// Fill beat register and its two bank write requests

module sr_fill_in (
  input  logic                  clk,
  input  logic                  rst_port,
  input  logic                  rst_core,
  input  logic                  scan_en,

  // tile fill port
  input  logic [127:0]          fill_tdata,
  input  logic [9:0]            fill_tuser,
  input  logic                  fill_tvalid,
  output logic                  fill_tready,

  // write requests toward the bank arbiters
  output logic [7:0]            write_request,
  output logic                  write_urgent,
  output logic [7:0]            write_address,
  output logic [63:0]           write_even_data,
  output logic [63:0]           write_odd_data,
  input  logic [7:0]            write_grant
);

  logic         accept;
  logic [7:0]   beat_request;
  logic [7:0]   request_next;
  logic [3:0]   waited;
  logic         beat_clk;
  logic [127:0] beat_data;

  assign accept = fill_tvalid & fill_tready;

  // target banks of the beat
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      beat_request[bank] = (fill_tuser[5] == bank[2]) && (fill_tuser[0] == bank[1]);
    end
  end

  // write requests
  assign request_next = accept ? beat_request : write_request & ~write_grant;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_request <= '0;
    end else begin
      write_request <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst_core) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= ~|request_next;
    end
  end

  // Cycles waited, as a thermometer code so that the urgent flag is a plain flop output.
  always_ff @(posedge clk) begin
    if (rst_core || accept) begin
      waited <= '0;
    end else if (|write_request) begin
      waited <= {waited[2:0], 1'b1};
    end
  end

  assign write_urgent = waited[3];

  // beat register
  sr_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data     <= fill_tdata;
    write_address <= {fill_tuser[9:6], fill_tuser[4:1]};
  end

  assign write_even_data = beat_data[63:0];
  assign write_odd_data  = beat_data[127:64];

endmodule
