// wheel and lookahead
S(u_intake.wheel) < 5'd24 &&
S(u_sequencer.ahead) == ((S(u_intake.wheel) == 5'd23) ? 5'd0 : S(u_intake.wheel) + 5'd1) &&

// compare context follows the phase
(S(u_intake.wheel) == 5'd0 || G(u_sequencer.compare_context) == (S(u_sequencer.phase) ^ (S(u_intake.wheel) == 5'd3 || S(u_intake.wheel) == 5'd18 || S(u_intake.wheel) == 5'd19 || S(u_intake.wheel) == 5'd21 || S(u_intake.wheel) == 5'd22))) &&

// compare rows by wheel position
S(u_sequencer.compare_minimum) == (S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd3) &&
S(u_sequencer.compare_tex_u) == (S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd18) &&
S(u_sequencer.compare_tex_v) == (S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd19) &&
S(u_sequencer.compare_radius) == (S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd21) &&
S(check) == (S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd22) &&

// values written this period match the mutant's only copy
(!(S(u_sequencer.old_valid) && S(u_intake.wheel) >= 5'd4 && S(u_intake.wheel) <= 5'd22) || (S(u_sequencer.phase) ? G(u_sequencer.minimum_flag[0]) : G(u_sequencer.minimum_flag[1])) == M(u_sequencer.minimum_flag[0])) &&
(!(S(u_sequencer.old_valid) && S(u_intake.wheel) >= 5'd19 && S(u_intake.wheel) <= 5'd22) || (S(u_sequencer.phase) ? G(u_sequencer.tex_u_held[0]) : G(u_sequencer.tex_u_held[1])) == M(u_sequencer.tex_u_held[0])) &&
(!(S(u_sequencer.old_valid) && S(u_intake.wheel) >= 5'd20 && S(u_intake.wheel) <= 5'd22) || (S(u_sequencer.phase) ? G(u_sequencer.tex_v_held[0]) : G(u_sequencer.tex_v_held[1])) == M(u_sequencer.tex_v_held[0])) &&
(!(S(u_sequencer.old_valid) && S(u_intake.wheel) == 5'd22) || (S(u_sequencer.phase) ? G(u_sequencer.radius_flag[0]) : G(u_sequencer.radius_flag[1])) == M(u_sequencer.radius_flag[0]))
