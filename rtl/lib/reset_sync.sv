module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [2:0] stages;

  // kept apart, so that yosys does not merge the synchronizers of every instance into one flop
  // that every unit then reaches across the die
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= '1;
    else stages <= {stages[1:0], 1'b0};

  assign rst_out = stages[2];

endmodule
