// Deliberate bad input for the metal ECO stage's timing stop: it must end with a new setup miss.
// Two spare buffers go in series ahead of the D pin of the worst setup endpoint at SS, which the
// final stage meets by only 9.21 ps, so the path misses once the buffers and their wires are in.
module bad_timing;
  wire late_0;
  wire late_1;

  BUF delay_0 (.A(\_133953_/Y ), .Y(late_0));
  BUF delay_1 (.A(late_0), .Y(late_1));

  SDFHx1_ASAP7_75t_R \u_edge.g_raw_above[19].store[3][4]$_DFF_P_  (.D(late_1));
endmodule
