// Kit buffer that drives a macro input pin, so that the pin's net is one that scan observes.
module pin_buffer (
  input  logic pin_in,
  output logic pin_out
);

  BUFx2_ASAP7_75t_R u_buf (
    .Y (pin_out),
    .A (pin_in)
  );

endmodule
