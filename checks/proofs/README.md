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
The assumption is not proved on psi_hit_collect. The bench's release probe
(`make bench-probes`) checks the same condition at every release of its
runs, 1,272 releases in eleven runs, and fails on a copy of the probe with
the condition inverted.

Top mutant 4 holds `a[31]` at 0 in the adder's `special_nan`, so -inf + inf
gives -inf and -inf + -inf gives NaN. Its proof compares two equal copies
of the lane in which both units are cut out, with each unit's operands kept
as last issued beside the cut, and a unit model relates each copy's results
to them. The model's facts are proved by SAT on the adder, the mutant's
adder and the multiplier with the stage register made transparent: the two
adders agree unless a is -inf and b an infinity, where they give the values
above; a non-finite operand gives a non-finite result; and a sum of two
non-negative operands and the square of any word are non-negative. A second
set of runs shows on each registered unit, with its stage register cut, that
the register holds while `valid` is low, that the result reads only the
register, and that a load gives the transparent copy's result, so the
result is the transparent copy's on the operands last issued and equal
operands give equal results. The compare unit stays in both copies. Its
lemmas (a non-finite den gives a NaN seed, and neither +inf nor NaN is
<= 1) are proved too, for reading the argument, but the lane proof does
not use them.

The invariant is written from the schedule table. It keeps the ray words,
the queue and all control equal, pins the registered selects to the table
for each wheel position, and lets the temporaries, the shadowed operands and
the flags and texture values of a running test differ only when the test is
doomed in both copies. A test is doomed in a copy when a live value of the
cone of q that still has a reader in that cone is non-finite, or, at the
final comparison, when its radius flag is clear. A non-finite value stays in
the cone until q, q is a sum of two squares and so +inf or NaN, and the
radius comparison then fails in both copies. Every sum the mutant changes
lies in that cone, because the texture sums and the Newton steps have the
constant 1.0 or 2.0 as a and q's a is a square. SymbiYosys proves the
invariant after a reset cycle and in one step with `scan_en` low, and the
same step fails with the caught lane mutant 1, without the sign of a square
and with an invariant that keeps every value of a test equal.

`make mutant-proofs` runs the proofs, their runs on bad inputs (vacuity,
the caught top mutant 102 and lane mutant 1, mutant 14's reset state
without its assumption, mutant 19's tag seen to differ from the design's,
mutant 19 with any context released, and its register loading every
cycle, and for mutant 4 the runs above, the two adders taken as equal
everywhere, a finite sum that overflows, a product taken as non-negative,
-inf <= 1 and a stage register loading with `valid` free) and a cover that
reaches top mutant 4's adder input of two infinities with a negative a, and
fails unless every run ends as expected.
