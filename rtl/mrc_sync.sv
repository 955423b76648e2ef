// Two-flop synchronizer, one chain per bit
module mrc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The first stage is the one the crossing lands on
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
      q     <= '0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
