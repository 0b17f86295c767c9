// PLLs and per-domain resets. PLL 0 sits in a right corner because the output
// pairs' edge clock on the right side can only come from a right-corner PLL.
// Each PLL has its own reference pin, because no pin reaches the reference
// inputs of both corners directly. Every domain's reset is held while its PLL is
// unlocked.
module clock_reset (
  input  logic clk_ref,
  input  logic clk_ref_control,
  input  logic reset_n,
  input  logic soft_reset,

  output logic out_edge_clk,
  output logic proc_clk,
  output logic sram_clk,
  output logic control_clk,

  output logic out_reset,
  output logic proc_reset,
  output logic sram_reset,
  output logic sram_down,
  output logic control_reset,
  output logic [2:0] control_copy_reset,
  output logic pll_locked
);

  logic main_lock, control_lock;

  // PLL 0: 600 MHz VCO, 200 / 100 / 150
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(2),
    .CLKOS_DIV(6), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(5),
    .CLKOS2_DIV(4), .CLKOS2_ENABLE("ENABLED"), .CLKOS2_CPHASE(3)
  ) main_pll (
    .CLKI(clk_ref), .CLKFB(out_edge_clk),
    .CLKOP(out_edge_clk), .CLKOS(proc_clk), .CLKOS2(sram_clk), .CLKOS3(),
    .LOCK(main_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL 1: 550 MHz VCO, 55 MHz control
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(10), .CLKFB_DIV(11), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(10), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(9)
  ) control_pll (
    .CLKI(clk_ref_control), .CLKFB(control_clk),
    .CLKOP(control_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(control_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  assign pll_locked = main_lock & control_lock;

  // The soft reset, a voted control register bit, takes every domain but control.
  logic main_down, data_down, control_down;
  assign main_down    = ~reset_n | ~main_lock;
  assign data_down    = main_down | soft_reset;
  assign control_down = ~reset_n | ~control_lock;

  reset_sync out_sync     (.clk(out_edge_clk), .reset_in(data_down), .reset(out_reset), .down());
  reset_sync proc_sync    (.clk(proc_clk),     .reset_in(data_down), .reset(proc_reset), .down());

  // The SRAM reset rises on an SRAM clock edge. The arbiter's issue register takes
  // no reset, so that a write already issued reaches the parts, and it must see the
  // reset in the same cycle in which the reset clears the grants and offers, or it
  // could take a command that is half cleared. PLL 0 stops the SRAM clock while it
  // is unlocked, so the other domains take the domain as down from the moment a
  // cause rises (sram_down) and take nothing into it until the reset has ended.
  reset_sync #(.CLOCKED_STAGES(2)) sram_sync (
    .clk(sram_clk), .reset_in(data_down), .reset(sram_reset), .down(sram_down));
  reset_sync control_sync (.clk(control_clk),  .reset_in(control_down), .reset(control_reset), .down());

  // One synchronizer per control copy, so an upset in one releases or asserts
  // only its own copy and the voters repair it.
  for (genvar copy = 0; copy < 3; copy++) begin : copy_reset
    (* keep_hierarchy *)
    reset_sync sync (.clk(control_clk), .reset_in(control_down), .reset(control_copy_reset[copy]), .down());
  end

endmodule
