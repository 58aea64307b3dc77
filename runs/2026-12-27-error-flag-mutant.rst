..
   ---------------------------------------------------------------------------
   2026-12-27-error-flag-mutant.rst  Equivalence proof of the error-flag mutant
   ---------------------------------------------------------------------------

Equivalence proof of the error-flag mutant
==========================================

1 Mutant
--------

The mutant check of the sign-off command leaves one survivor in the
partition, which every testbench run passes. It reports it as follows.

.. code-block:: text

   rtl/gcv_tags.sv:547: u_tags.error[6] inverted in 'state[slot] <= INVALID;',
   in the logic of u_tags.error

The mutant inverts the error flag of slot 6 in the cycle that the slot is
released from DRAINING to INVALID. ``tests/cases/mutant_tags_error_release.sed``
applies it to a copy of the tag unit. The flag is read only where a fill
beat lands on its slot, in the state taken at RLAST and in the error copied
to the slot's waiters, and the next allocation or refetch of the slot
clears it. The specification (section 14) therefore holds that no output
changes, because no beat reaches a released slot before that.

2 Job
-----

The claim rests on the map port's rules, so it cannot be made at the bare
pins. Between release and the next allocation no request for the slot is
queued or owed, and only the head's rule that R beats answer a taken
request (Leyburn-GCV interface, sections 6 and 9.2) keeps beats away from
it. The tag unit alone would not do, because its completion error output is
loaded from ``error[fill_slot]`` in every cycle and its fill and release
inputs would be free.

The whole partition is therefore proved inside
``tests/cases/gcv_bank_map_rules.sv``. It passes on what the head may send
and leaves every other input free:

- ``fch_ready`` is held low for two cycles after each cycle at 1
- neither a ready nor a beat while ``rst_n`` is low or in the first cycle
  after, and every request and beat owed is dropped at reset
- a beat only for a slot whose request was taken and whose RLAST has not
  come

Both sides are the RTL as read for the equivalence check by synthesis,
lowered to one-bit gates by Yosys because the checker takes no word cells
in the design it checks. Unknown values of the original stay free and the
mutant reads them as 0. The SRAM macros are black boxes compared at their
pins. Both designs leave the same eight-cycle reset, and registers without
a reset power up paired in both, as on one device. Each run was given two
threads. ``make equiv-mutant-error`` must exit 0 and
``make equiv-mutant-error-case``, on the same flag inverted as a fill beat
lands (``tests/cases/mutant_tags_error_fill.sed``), must exit 1. Both build
under ``build/equiv_mutant``, and ``tools/`` holds the job.

3 Attempts
----------

The attempts are listed in the following table. A and B are the first
attempt, which checked the mutant's synthesized netlist against the RTL
with a similar set of rules that also held requests to one in four cycles.
Exit 0 is a proof, 1 a difference and 2 no answer.

==  ======================================  ==========  ==============  ======  ====  ======
#   Designs                                 Pins        Power-up        Budget  Exit  Time
                                                        without reset   (s)           (s)
==  ======================================  ==========  ==============  ======  ====  ======
A   RTL against mutant netlist              rules       default         900     2     868
B   RTL against mutant netlist              rules       after reset     2,400   none  1,538
1   RTL (original read as words) and        bare        paired          600     2     600
    mutant
2   original against itself                 rules       paired          600     0     5
3   mutant inverted as a beat lands         rules       paired          900     1     34
4   mutant inverted at release              rules       paired          1,800   2     1,482
5   mutant inverted at release              bare        paired          600     1     51
6   mutant inverted at release              rules       after reset     2,400   2     1,934
7   mutant inverted at release              rules       paired          6,000   2     4,042
==  ======================================  ==========  ==============  ======  ====  ======

Run B was terminated without a verdict. Run 1 compared the original's
reference as word cells and found nothing either way. Run 2 shows that the
lowering and the unknowns read as 0 hide no difference. Run 3 is the case
that must fail: it found a difference at the chip enable of ``u_sram_3``,
which the flag reaches through the slot's state at RLAST, and did so again
in 54 s on the final files. Its trace is marked incomplete, so no input
sequence is quoted from it.

Run 4 gave no answer when its search for a relation between the registers
had used its share of the budget. The checker's simulation runs made the
two error flags differ, but no port showed it. Run 6 allowed the search
2,300 s of a 2,400 s budget and took registers without a reset as chosen
after the reset, as the checker had suggested for run A. It stopped the
same way after 1,932 s. Run 7, made after the release run with
``make equiv-mutant-error EQUIV_MUTANT_THREADS=6 EQUIV_MUTANT_BUDGET=6000
EQUIV_MUTANT_SEARCH=5400 EQUIV_MUTANT_MEMORY=16``, gave the search three
times the time and six threads. It stopped the same way after 4,040 s,
before its share was spent, naming the same flag, with no trace. The
checker's closing lines of runs 2 to 7 are kept in
``tools/equiv_mutant_log.txt``.

Run 5, at the bare pins, found the mutant unequal. Its trace sends a beat
for slot 6 with ``fil_last`` and ``fil_err`` at 1 while no request for the
slot was made, and later a second such beat with ``fil_err`` at 0. By the
RTL the first beat makes the slot DRAINING with its error flag set, and the
slot is released since it has no waiters. The second makes it DRAINING
again in the original and VALID in the mutant, and ``fch_slot`` differs
later. The trace is marked incomplete, so the internal states were not
seen in it. No head sends such a beat, so this is no testbench case to
add.

4 Open
------

The mutant stays undecided. It was neither proved equal nor shown
different under the map port's rules, and at the bare pins it was shown
different only by a beat that no head sends. The step that the checker
could not find is the invariant that slot 6's two error flags differ only
while the slot is INVALID with no request or beat for it queued, owed or
in the pin and beat registers. Its hint files can state such an invariant,
but the pages that describe them are not installed on this machine and
their form could not be found. A proof by its Lean route was not tried.
Until one of these succeeds, the mutant stays a survivor whose equality
rests on the argument of section 1 and holds only under the map port's
rules.
