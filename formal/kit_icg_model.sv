// =============================================================================
// kit_icg_model.sv : behaviour of the kit's clock gate, for formal runs only
// =============================================================================
// The latch is open while CLK is low and holds ENA | SE, and GCLK is CLK
// AND the latch, as in the kit's cell and the sign-off simulation model.

module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule
