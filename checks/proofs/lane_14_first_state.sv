// compare stage idle
S(check) == 1'b0 && S(u_sequencer.compare_minimum) == 1'b0 && S(u_sequencer.compare_radius) == 1'b0 &&
S(u_sequencer.compare_tex_u) == 1'b0 && S(u_sequencer.compare_tex_v) == 1'b0 && S(compare_seed) == 1'b0
