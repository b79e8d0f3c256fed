// Simulation model of the kit's integrated clock gate cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  import bench_state::*;

  logic enable_latched;
  int   gate = -1;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

  // ENABLE SEEN BY THE BENCH
  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0)
      gate_models++;
  end

  always @(ENA)
    if (gate >= 0)
      gate_changed(gate, ENA);

endmodule
