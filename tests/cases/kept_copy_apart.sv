// A flag and its kept copy on the same input, both kept
module kept_copy_case (
  input  logic clk,
  input  logic rst_n,
  input  logic a,
  input  logic b,
  output logic near,
  output logic far
);

  logic next;
  assign next = a && !b;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      near <= 1'b1;
    else
      near <= next;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      far <= 1'b1;
    else
      far <= next;

endmodule
