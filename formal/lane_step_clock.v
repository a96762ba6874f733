// =============================================================================
// lane_step_clock.v : clock of the lane step proof (formal only)
// =============================================================================
// The solver's free clock input is held to toggle at every solver step, so
// that each core_clk cycle is two steps and no step stutters. Read with
// read_verilog -formal, for $global_clock.

module lane_step_clock (
  input        clk,
  input        go,
  input        restart,
  input  [2:0] q_new,
  input  [9:0] pixel_new,
  input [41:0] other_new
);

  reg started = 1'b0;
  reg clk_last;

  always @($global_clock) begin
    started  <= 1'b1;
    clk_last <= clk;
    if (started) begin
      assume (clk != clk_last);
    end
  end

  lane_step_top u_top (
    .clk       (clk),
    .go        (go),
    .restart   (restart),
    .q_new     (q_new),
    .pixel_new (pixel_new),
    .other_new (other_new)
  );

endmodule
