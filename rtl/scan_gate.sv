module scan_gate (
  input  logic scan_mode,
  input  logic chain_data,
  output logic scan_out
);

  // a kit cell, so the scan script can find it and move chain_data to the chain tail
  AND2x2_ASAP7_75t_R u_and (
    .A (chain_data),
    .B (scan_mode),
    .Y (scan_out)
  );

endmodule
