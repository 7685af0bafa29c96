// Kit buffer on a static test-mode signal, under a fixed name for the constraints.
module mode_buffer (
  input  logic mode_in,
  output logic mode_out
);

  BUFx2_ASAP7_75t_R u_buf (
    .Y (mode_out),
    .A (mode_in)
  );

endmodule
