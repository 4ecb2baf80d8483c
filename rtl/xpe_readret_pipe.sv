module xpe_readret_pipe (
  input  logic clk,
  input  logic rst,
  input  logic [255:0] in_data,
  input  logic [15:0] in_side,
  output logic [255:0] out_data,
  output logic [15:0] out_side
);

  logic [255:0] stage1_data;
  logic [15:0] stage1_side;
  logic [255:0] stage2_data;
  logic [15:0] stage2_side;

  // south stage
  always_ff @(posedge clk) begin : stage1
    stage1_data <= in_data;
    if (rst) begin
      stage1_side <= '0;
    end else begin
      stage1_side <= in_side;
    end
  end

  // north stage
  always_ff @(posedge clk) begin : stage2
    stage2_data <= stage1_data;
    if (rst) begin
      stage2_side <= '0;
    end else begin
      stage2_side <= stage1_side;
    end
  end

  assign out_data = stage2_data;
  assign out_side = stage2_side;

endmodule
