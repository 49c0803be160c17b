module kudu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // and-or because the library has no mux cell. The inverter is on the static select only.
  INVx2_ASAP7_75t_R u_select_inv (
    .Y(select_n),
    .A(select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk),
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select)
  );

endmodule
