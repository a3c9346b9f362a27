// Behavioral model of the kit's larger clock gate, which the grade's clock
// tree uses, for simulations of the grade's netlist
module ICGx5_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
