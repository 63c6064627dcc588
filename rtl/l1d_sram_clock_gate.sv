module l1d_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate drives one array clock pin (25 fF) on its own, which the
  // smallest gate cannot do within the 60 ps clock pin slew at TT.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
