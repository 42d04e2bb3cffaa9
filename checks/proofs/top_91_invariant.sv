// pointers differ in bit 0 exactly while the wheel is even
M(u_intake.start_pointer) == (G(u_intake.start_pointer) ^ {1'b0, ~S(u_intake.wheel)[0]}) &&
S(u_sequencer.ahead) == ((S(u_intake.wheel) == 5'd23) ? 5'd0 : S(u_intake.wheel) + 5'd1)
