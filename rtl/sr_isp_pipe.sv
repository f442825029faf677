// ISP frame bus, two register stages

module sr_isp_pipe (
  input  logic         clk,
  input  logic [255:0] isp_in_data,
  input  logic [15:0]  isp_in_side,
  output logic [255:0] isp_out_data,
  output logic [15:0]  isp_out_side
);

  logic [255:0] stage1_data;
  logic [15:0]  stage1_side;

  // The bus passes through during reset, so neither stage has a reset or an enable.
  always_ff @(posedge clk) begin
    stage1_data  <= isp_in_data;
    stage1_side  <= isp_in_side;
    isp_out_data <= stage1_data;
    isp_out_side <= stage1_side;
  end

endmodule
