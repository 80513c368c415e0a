// Clock gate cell for the four-state simulation

`timescale 1ns/1ps

// Shared with the bench, which arms the enable check once reset has acted
package fourstate_watch;
  bit armed = 1'b0;
  int unknown_enables = 0;

  function automatic void arm(bit value);
    armed = value;
  endfunction

  function automatic int count_unknown();
    unknown_enables++;
    return unknown_enables;
  endfunction
endpackage

// The kit ships a Verilog model of this gate only in its RVT flavour (ICGx2_ASAP7_75t_R in
// asap7sc7p5t_SEQ_RVT_TT_220101.v), so the LVT name that the RTL uses is mapped onto it here.
// Both flavours have the same function and pins.
module ICGx2_ASAP7_75t_L
  import fourstate_watch::*;
(
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  wire kit_gclk;

  ICGx2_ASAP7_75t_R kit_gate (
    .GCLK(kit_gclk),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

  // Hold the gated clock low while the kit model drives it unknown. Its 0-to-X edge counts as a
  // rising edge, so a bank whose reset arrives only through an unknown enable would still load
  // its reset value and hide the missing reset term.
  assign GCLK = kit_gclk === 1'b1;

  // Count unknown enables once the bench has armed the check, so that the filter above cannot
  // hide an unknown update after reset either
  always @(posedge CLK) begin
    if (armed && (ENA | SE) !== 1'b0 && (ENA | SE) !== 1'b1) begin
      if (count_unknown() <= 10) begin
        $display("fourstate: unknown clock-gate enable at %m, time %0t", $time);
      end
    end
  end

endmodule
