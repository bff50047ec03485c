// Kept out of flattening, so that d is the only data input in front of the register and its two holds, and
// synthesis cannot fold a hold back onto the sources of d. The inner register keeps select last.
(* keep_hierarchy *)
module qs_select_load_register #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              select,
  input  logic              load_one,
  input  logic              load_zero,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  logic [WIDTH-1:0]  d_one;
  logic [WIDTH-1:0]  d_zero;

  assign d_one = load_one ? d : q;
  assign d_zero = load_zero ? d : q;

  qs_select_register #(
    .WIDTH (WIDTH)
  ) u_register (
    .clk    (clk),
    .select (select),
    .d_one  (d_one),
    .d_zero (d_zero),
    .q      (q)
  );

endmodule
