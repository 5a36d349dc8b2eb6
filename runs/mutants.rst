Surviving mutants
=================

Sign-off's mutants check passed on route_05 and route_06 with 29 of 30
mutants caught in the main draw and 18 of 20 in the control draw. It draws
the same mutants at every run, and three survived each time::

    survivor 11 (all): rtl/vrast_prim_in.sv:72: the value after 'closed_last <= 1'b0;' inverted
    survivor 90 (control): rtl/vrast_ctx.sv:189: the value after 'end else if (capture_begin) begin' stuck at 1
    survivor 96 (control): rtl/vrast_hiz.sv:169: u_hiz.group_macro inverted

Each was applied by hand to a copy of the RTL and studied for a better
test. None of the three changes any port in any input sequence that the
specification allows, so no test can catch them, and the bench is unchanged.
The arguments follow, with what was run for each.

Survivor 11
-----------

The mutant inverts the whole next value of ``closed_last``, not only its
reset value. Its one reader is the reload of the engine's own credit count
at the first closed cycle of a capture or restore. In the mutant the reload
happens in every closed cycle after the first. The two counts agree whenever
``prim_credit`` is zero in every closed cycle and no closed window lasts a
single cycle. A capture holds the credits at zero for the whole window and
keeps the input closed for at least 7 cycles, and a restore for at least 3.

A bounded proof by k-induction on a copy of ``vrast_prim_in`` with a shadow
of the mutant showed ``accept`` equal under those two conditions, and found a
counterexample in 4 steps with either condition dropped. A monitor over the
12 runs of the bench saw 277 closed windows and no break of either
condition. The conditions themselves were argued from the sequencer and the
store, and were not proved at the top.

Survivor 90
-----------

The mutant holds ``clear_armed`` at 1 outside reset. It is read only to set
``clear_done``, which is read only in the capture phase. A capture always
begins at ``capture_begin``, which arms the clear and zeroes ``clear_done``
in both versions, and within the capture ``clear_done`` low implies
``clear_armed`` high. A k-induction proof on a copy of ``vrast_ctx``, with the
save-area macros cut out and their read data left free, showed the two equal
for any input.

Survivor 96
-----------

The mutant swaps the two macros of every Z bank at every access. The
conflict stall and the forwarding compare two inverted values and do not
change. The clear writes the same word to both macros, so after the first
whole clear the mutant's store holds the original's contents with the macros
swapped, and every later access keeps that relation. No read comes before
the first clear after reset, because credits are granted only after it. A
monitor over the 12 runs saw no Z read before that clear. No formal proof was
made, since it would relate two copies of the Z store.

All three
---------

The bench was built in Verilator with a hash of every output in every cycle
from reset on. All 12 runs gave the same hashes on the RTL and on each of
the three mutants. A copy with step 7 of the capture one cycle late changed
the hash in every preemption run, and in two runs that the bench still
passes, which shows that the hash sees what the bench does not.

The proofs, monitors and hash runs were made in a scratch folder and are not
kept in the repository.

Survivor 9 of release 1.5
-------------------------

On route_14 sign-off's mutant check caught 29 of 30 mutants in the main
draw and 18 of 20 in the control draw. The control draw's two survivors are
survivors 90 and 96 above, now numbered 90 and 95. The main draw drew a new
one in the refund of a refused restore::

    survivor 9 (all): rtl/vrast_prim_in.sv:127: bit 0 of 'credit_grant + dropped_credits' stuck at 0, in the logic of u_prim_in.prim_credit (Yosys's $add, pin Y, bit 0 of 7)

The mutant changes ``prim_credit`` only when a refused restore returns an
odd sum of dropped and freed credits. The top-level bench, which is the only
bench that sign-off's check runs, refuses restores that return 64, 56 and
64 credits, so no run fails. The unit-level top's tests "restore credits"
and "refused restore returns credits" refuse restores with odd counts.
Applied by hand to a copy of the RTL, the mutant failed the unit-level top
in Verilator with 9 errors, the first of them::

    top: [66930] restore credits: ERROR busy: sender dropped 61 credits, counts in 40 cycles: 60 at +4
    UNIT FAIL top: 9 errors

The unit-level top is the better test for this mutant. Sign-off's check
still counts it as a survivor, since it runs the top-level bench alone.
