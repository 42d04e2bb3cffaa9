# Mutant proofs

Lane mutant 14 (`u_sequencer.compare_context` stuck at 0) and top mutant 92
(bit 0 of a lane's `u_intake.start_pointer` inverted) are proved to leave
the lane's outputs unchanged from reset, under the assumption that `scan_en`
is held low. Each proof compares two copies of the lane, the design and
the mutant, in which the clock gates are modelled as clock enables and the
multiplier and adder are cut out, so their operands are compared and their
results are inputs that both copies share. Every register is cut into its
current and next value, and SymbiYosys shows in one step that a reset state
leads to a state that meets an invariant, and that any state meeting the
invariant gives equal outputs and operands and a next state that meets
it again. The registers are shared by both copies except the mutated
ones (the start pointer for 92, and for 14 the compare context with the
flags and texture values it selects), which the invariant relates to each
other along with the wheel and compare stage facts the induction needs.
For mutant 14 the reset state must have the compare stage idle, because
from any reset state the first cycle can leave the t_max entries (words 7
and 15) and the hit queue's stored entries different (run `m14_init_any`),
and we argue without a proof that these are written again before they
are read, since reset clears the loaded bits and the queue counts,
a test starts only on a loaded slot whose ray load rewrites its t_max,
and the queue reads only entries below its count. `make mutant-proofs`
runs the proofs, their runs on bad inputs (vacuity, the caught top mutant
103 and lane mutant 1, and mutant 14's reset state without its assumption)
and a cover that reaches top mutant 4's adder input of two infinities with
a negative a, and fails unless every run ends as expected.
