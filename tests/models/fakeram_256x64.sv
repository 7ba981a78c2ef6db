// Simulation model of the kit's 256x64 SRAM with a plain write (the kit's model ORs writes)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Inputs are launched by the rising edge of the macro's clock, so in a simulation
  // without delays none of them moves at its falling edge; one that does was
  // launched half a cycle off (the macro's clock inverted, for instance). Time 0 is
  // left out: from a random start state the clock and the pins all take their first
  // values there, which is no edge (a run from such a state, seed 7 of the reset_min
  // test, stopped there).
  realtime fall_time = -1.0;
  realtime change_time = -2.0;

  always @(negedge clk) begin
    fall_time = $realtime;
    if ($realtime > 0 && change_time == $realtime) begin
      $error("fakeram_256x64: a pin moved at the falling clock edge");
    end
  end

  always @(ce_in or we_in or addr_in or wd_in) begin
    change_time = $realtime;
    if ($realtime > 0 && fall_time == $realtime) begin
      $error("fakeram_256x64: a pin moved at the falling clock edge");
    end
  end

endmodule
