// Deliberate bad input for the metal ECO stage's router-violation stop: a new net on a supply pin.
// The patch format lets any pin of a placed cell move, so this one moves the VDD pin of _089971_
// onto a spare buffer's output. That pin lies on the row's VDD rail, where no signal wire can reach
// it without a short. The A pin moves too, so that the base timing through the moved pins has a path.
module bad_route_supply;
  wire rail_tap;

  BUF feed (.A(\_001668_ ), .Y(rail_tap));

  INVx1_ASAP7_75t_R \_089971_  (.A(rail_tap), .VDD(rail_tap));
endmodule
