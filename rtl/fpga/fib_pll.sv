module fib_pll #(
  parameter int SDRAM_PHASE = 0
) (
  input  logic clk_osc,
  output logic clk_core,
  output logic clk_core2x,
  output logic clk_tx,
  output logic clk_sdram,
  output logic locked
);

  timeunit 1ns;
  timeprecision 1ps;

  // clk_sdram moves in steps of one eighth of a vco cycle, 9 degrees of 100 MHz
  localparam int SDRAM_STEPS = (SDRAM_PHASE * 40 + 180) / 360;

`ifdef SYNTHESIS

  // vco 500 MHz from 25 MHz, feedback from clkop. Phase counts are in vco
  // cycles from the clkop phase, so outputs with equal cphase rise together.
  localparam int PRIMARY_PHASE = 5;

  logic feedback;

  assign clk_core = feedback;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(2),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(PRIMARY_PHASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(4),
    .CLKOS_CPHASE(PRIMARY_PHASE),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(5),
    .CLKOS2_CPHASE(PRIMARY_PHASE),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(5),
    .CLKOS3_CPHASE(PRIMARY_PHASE + SDRAM_STEPS / 8),
    .CLKOS3_FPHASE(SDRAM_STEPS % 8)
  ) pll (
    .CLKI(clk_osc),
    .CLKFB(feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(feedback),
    .CLKOS(clk_tx),
    .CLKOS2(clk_core2x),
    .CLKOS3(clk_sdram),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

`else

  // the model measures the oscillator once and then runs free, so it does
  // not follow later drift of clk_osc
  localparam int LOCK_EDGES = 16;

  realtime first_edge;
  realtime period;

  initial begin
    clk_core = 1'b0;
    clk_core2x = 1'b0;
    clk_tx = 1'b0;
    clk_sdram = 1'b0;
    locked = 1'b0;

    @(posedge clk_osc);
    first_edge = $realtime;
    @(posedge clk_osc);
    period = $realtime - first_edge;
    repeat (LOCK_EDGES - 2) @(posedge clk_osc);
    locked = 1'b1;

    fork
      forever begin
        clk_core = 1'b1;
        #(period / 4);
        clk_core = 1'b0;
        #(period / 4);
      end
      forever begin
        clk_core2x = 1'b1;
        #(period / 8);
        clk_core2x = 1'b0;
        #(period / 8);
      end
      forever begin
        clk_tx = 1'b1;
        #(period / 10);
        clk_tx = 1'b0;
        #(period / 10);
      end
      begin
        #(period / 4 * SDRAM_STEPS / 40);
        forever begin
          clk_sdram = 1'b1;
          #(period / 8);
          clk_sdram = 1'b0;
          #(period / 8);
        end
      end
    join_none
  end

`endif

endmodule
