// Kept out of flattening, so that select stays the last logic before every flop whatever the cones in front of
// d_one and d_zero.
(* keep_hierarchy *)
module qs_select_register #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              select,
  input  logic [WIDTH-1:0]  d_one,
  input  logic [WIDTH-1:0]  d_zero,
  output logic [WIDTH-1:0]  q
);

  always_ff @(posedge clk) begin
    q <= select ? d_one : d_zero;
  end

endmodule
