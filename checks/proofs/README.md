# Mutant proofs

Lane mutant 14 (`u_sequencer.compare_context` stuck at 0) and top mutant 91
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
ones (the start pointer for 91, and for 14 the compare context with the
flags and texture values it selects), which the invariant relates to each
other along with the wheel and compare stage facts the induction needs.
For mutant 14 the reset state must have the compare stage idle, because
from any reset state the first cycle can leave the t_max entries (words 7
and 15) and the hit queue's stored entries different (run `m14_init_any`),
and we argue without a proof that these are written again before they
are read, since reset clears the loaded bits and the queue counts,
a test starts only on a loaded slot whose ray load rewrites its t_max,
and the queue reads only entries below its count.

Top mutant 19 inverts the clock of context 6's tag gate in the ray intake.
Its proof keeps the kit's clock gate model, a latch that is open while the
clock is low, and runs SymbiYosys with the clock as an input that toggles
at every solver step and the other inputs changing only as it rises. The
mutant differs from the design only in that one tag register, which is read
by the reuse check and by the particle lookup through `context_open`. So the
check holds one copy of the design beside the mutant's tag register on its
inverted gate, and PDR proves from a start of zeros that the reuse check
with the mutant's tag equals the design's and that the mutant's tag equals
the design's whenever context 6 is open, at every step, with `scan_en` low.
It assumes, as the specification's Contexts section requires, that a context
is released only when closed (not free, not open and not in its tag check).

`make mutant-proofs` runs the proofs, their runs on bad inputs (vacuity,
the caught top mutant 102 and lane mutant 1, mutant 14's reset state
without its assumption, mutant 19's tag seen to differ from the design's,
mutant 19 with any context released, and its register loading every
cycle) and a cover that reaches top mutant 4's adder input of two
infinities with a negative a, and fails unless every run ends as expected.
