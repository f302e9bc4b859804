module scan_gate (
  input  logic scan_mode,
  input  logic chain_data,
  output logic scan_out
);

  // kept as a kit cell for the scan script, which moves chain_data to the chain tail
  AND2x2_ASAP7_75t_R u_and (
    .A (chain_data),
    .B (scan_mode),
    .Y (scan_out)
  );

endmodule
