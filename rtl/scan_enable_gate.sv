module scan_enable_gate (
  input  logic scan_en,
  input  logic scan_mode,
  output logic shift_enable
);

  // kept as a kit cell so that the scan script finds the one driver of every SE pin
  AND2x2_ASAP7_75t_R u_and (
    .A (scan_en),
    .B (scan_mode),
    .Y (shift_enable)
  );

endmodule
