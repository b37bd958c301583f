CI run time
===========

``make ci`` runs its steps one after the other and prints each step's time.
CI aims at 30 minutes, and the last landing's run took 39 minutes 12 s. That
run was ``.ci/run`` at commit a589b1a in a fresh clone, beside the sign-off
and release runs of the run record "Current density of the supply grid", so
the machine was shared. Its step times in seconds:

===================  ====  ===================  ====
step                 s     step                 s
===================  ====  ===================  ====
lint                 1     check-floorplan      5
model-check          6     check-floorplan-bad  0
signoff-ci           377   scan-sim             7
lanes-test           16    reset-x              2
ci-flow              108   antenna-strict-bad   1599
check-flow-bad       12    current-density-bad  1
ci-equiv             14    revb-equiv           46
ci-early             70    ci-early-revb        88
===================  ====  ===================  ====

``antenna-strict-bad`` alone was two thirds of the run.

The strict antenna step
-----------------------

The step removed the router's diode from a copy of the final GDS and ran the
strict antenna deck on the whole copy, which had to fail. We ran the step again
on a clean clone of commit 13fba59 with the GDS already built, while other
work shared the machine. It took 32 minutes 14 s, with 32 minutes 20 s of
processor time, so the deck's four threads gave nothing. Its log shows where
the time goes:

=================================================  ===========
phase of the deck                                  time
=================================================  ===========
reading the GDS (38.4 million polygons)            33 s
derived layers                                     1 min 3 s
Ant.a and Ant.c                                    9 s
net ratios, Metal1 to TopMetal2, one per layer     20 min 3 s
diode flag and the merged ratio layer              4 min 5 s
Ant.b, Ant.d, Ant.e, Ant.f, Ant.g to Ant.i         5 min 42 s
the copy without the diode, and the report         39 s
=================================================  ===========

Every ratio is a new net extraction of the whole block with one more layer
joined, and KLayout extracts nets on one core. A faster deck is not an option,
since the point of the step is to try the same deck and the same script that
judge the layout in ``make antenna-strict``.

The deck only needs the nets that the diode protected, so the step now reads
those nets alone. ``tests/clip_diode_nets.py`` starts at the Metal1 under the
diode's signal pin label and follows touching shapes through Metal1 to
TopMetal2 and their vias in the final GDS until nothing new is reached. The
wires and vias that it finds are written into a new top cell of the design's
name, and every cell with a device that a net shape belongs to is placed there
whole. The diode is one of those cells. ``tests/remove_diodes.py`` then removes
the diode from that clip. The check must now pass on the clip, fail on it
without the diode (with markers of Ant.b) and fail on a missing GDS.

This differs from the window that the run record "Strict antennas and the
extra DRC rules" dropped. A window cuts other nets and leaves wires without
the cells that drive them, so it failed with the diode too. The traced nets
are never cut, and every gate and driver on them comes with its cell. A wire
that the trace missed would leave the clip with less metal, so the check
would pass without the diode and the step would fail. The trace fails when it
finds no diode, and when the nets reach more than 200,000 shapes, which would
mean that a supply had been joined. Both were seen, on the clip without its
diode and on a first trace that started from the diode's whole Metal1, rails
included.

On the layout of commit 13fba59 the clip holds the diode and the six
``scan_en`` tree roots (284 shapes), and the check without the diode gave
the same 48 markers as the whole GDS without it. Every marker's gate polygon
and every ratio value in the two reports are equal:

.. code-block:: text

   FAIL Ant.b_Metal4: 3 markers
   FAIL Ant.b_Metal5: 15 markers
   FAIL Ant.b_TopMetal1: 15 markers
   FAIL Ant.b_TopMetal2: 15 markers

The new step ran at commit 5e5017b, whose changed lanes give a new layout,
in the same clone with the GDS removed first, so that the step merged it again
as it does in CI:

.. code-block:: text

   build/antenna_bad/diode_nets.gds: nets of 1 sg13g2_antennanp, 303 shapes, 6 cells (sg13g2_antennanp, sg13g2_buf_4)
   build/antenna_bad/no_diodes.gds: 1 sg13g2_antennanp removed
   PASS antennas: 31 rules of the strict deck, no marker on build/antenna_bad/diode_nets.gds
   FAIL Ant.b_Metal5: 9 markers
   FAIL Ant.b_TopMetal1: 9 markers
   FAIL Ant.b_TopMetal2: 9 markers
   FAIL input: build/antenna_bad/absent.gds is missing
   diodes' nets passed; missing diodes and missing GDS caught
   == antenna-strict-bad passed after 32 s

Of the 32 s, the trace took 6.5 s, the two deck runs 3.5 s and 2.6 s, and
most of the rest is the GDS merge, which the step did before too. The deck on
this layout's whole GDS without the diode took 25 minutes 37 s (4.8 GB) and
gave the same 27 markers as the clip, equal in every gate polygon and ratio.
``make antenna-strict`` in sign-off still reads the whole GDS of both levels.

Sign-off's bench checks
-----------------------

``signoff-ci`` is sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks, and the mutant check alone reports 377 s, as long as the
whole step. By default sign-off uses every core that the process may run on,
and ``-j`` can only give it fewer. ``make ci`` passes no ``-j``, so on the
15-core machine the mutant runs already go 15 at a time. Its settings have no other key for this, and ``patience`` only
stretches the time-outs. The step was left as it is. In the last CI run it
shared the cores with a sign-off run on 8, so it should be faster on an idle
machine.

Running independent steps side by side was not done. The steps that remain
add up to about 13 minutes by the figures above, sign-off and the layout
sessions already use several cores each, and a log of one step after the
other is easier to read. ``make ci`` now ends with a line of every step's time
and the total.

Before and after
----------------

======================  ===========================  ==========================
figure                  before                       after
======================  ===========================  ==========================
antenna-strict-bad      1599 s (last CI run, with    32 s (clone at 5e5017b,
                        the GDS merge)               with the GDS merge)
same, no GDS merge      1934 s (clone at 13fba59)    about 13 s (5e5017b)
deck on the copy        1537 s (5e5017b, whole GDS   6.1 s (5e5017b, both
without the diode       without the diode)           clip runs)
whole CI                39 min 12 s (last CI run)    11 min 34 s (.ci/run in a
                                                     fresh clone of cef4823,
                                                     empty HOME, idle machine)
======================  ===========================  ==========================

The clone runs shared the machine with other engineers' runs (load 5 to 14
on 15 cores) and used at most four threads.

The whole CI
------------

``.ci/run`` then ran in a fresh clone of commit cef4823 with an empty HOME,
alone on the machine, and passed all 17 steps in 693 s of steps (11 min 34 s
in all). The longest steps were ``signoff-ci`` (271 s), ``ci-flow`` (110 s),
``ci-early-revb`` (86 s), ``ci-early`` (74 s), ``revb-equiv`` (48 s) and
``antenna-strict-bad`` (36 s).

What was not measured
---------------------

The clip was compared with the whole GDS on the base revision's layouts of
commits 13fba59 and 5e5017b, not on rev B's, which the step does not read.

Both lane counts
----------------

``make ci`` now runs the two-lane steps and the four-lane steps side by side,
each in a make of its own on eight threads. ``.ci/run`` in a fresh clone of
commit 72d75b0 with an empty HOME passed both in 14 min 43 s (883 s of
steps), on a machine shared with two rev B sign-off runs, so no idle time was
measured. Step times in seconds:

=====================  ====  =====================  ====
two lanes              s     four lanes             s
=====================  ====  =====================  ====
signoff-ci             391   signoff-ci (bench)     52
ci-flow                192   ci-flow                327
ci-early               75    ci-early               125
ci-early-revb          87    ci-equiv               88
revb-equiv             53    revb                   68
lanes-test             23    antenna-strict-bad     40
check-flow-bad         15    scan-sim               21
the other ten          47    the other three        49
=====================  ====  =====================  ====

The four-lane steps took 750 s and the two-lane ones set the total. The two
earlier runs of the new CI failed and are described in the run record
*Four-lane sign-off*. Not measured: the whole CI alone on the machine.

One list of open items
----------------------

Sign-off now refuses a project with both ``tb/pending`` and
``signoff/pending``, and CI's run of commit ea8989d stopped after 364 s:
``signoff-ci`` and ``ci-early`` gave SIGNOFF ERROR ("there are two lists of
open items") at both lane counts. The mutant survivors moved into
``signoff/pending`` as the project's own rows (commit e37fbd9).

``.ci/run`` in a fresh clone of e37fbd9 with an empty HOME then passed both
lane counts in 929 s (15 min 29 s), at a niceness of 15 beside a ``make
signoff`` of all four levels, so this is again not an idle time. Step times
in seconds:

=====================  ====  =====================  ====
two lanes              s     four lanes             s
=====================  ====  =====================  ====
signoff-ci             350   signoff-ci (bench)     45
ci-flow                237   ci-flow                309
ci-early               75    ci-early               137
ci-early-revb          77    ci-equiv               145
revb-equiv             50    revb                   64
lanes-test             50    scan-sim               60
scan-sim               21    antenna-strict-bad     38
the other ten          68    the other two          41
=====================  ====  =====================  ====

Commit 433e5ae, with rev B's changed ECO, passed the same way in 866 s, also
at a niceness of 15 beside ``make signoff``.

Not measured: the whole CI alone on the machine.

Commit 9f55d15: the four-lane antenna case
------------------------------------------

CI's run of commit 32e26a9, which changed only docs and run records from
433e5ae, passed in 546 s as CI reported it; on what machine and beside what
load is not recorded here.

``.ci/run`` in a fresh clone of commit 9f55d15 (the lanes' products built
apart, run record *Products built apart*), with an empty HOME and at a
niceness of 15 beside the first minutes of a ``make signoff``, ran 764 s.
Every two-lane step passed; at four lanes ``antenna-strict-bad`` failed: the
new layout's four router diodes guard nets that pass the strict deck without
them, so the copy without its diodes passed. Step times in seconds:

=====================  ====  =====================  ====
two lanes              s     four lanes             s
=====================  ====  =====================  ====
signoff-ci             353   ci-flow                345
ci-flow                146   ci-early               108
ci-early-revb          86    ci-equiv               75
ci-early               63    revb                   54
revb-equiv             43    scan-sim-revb          39
lanes-test             17    antenna-strict-bad     36 (failed)
the other eleven       56    the other three        68
=====================  ====  =====================  ====

The check's bad input is now a drawn gate on a long net, with and without a
diode (commit b8c2e18), which needs no layout.

``.ci/run`` in a fresh clone of commit 7b9c8fd, with an empty HOME and at a
niceness of 15 beside the ``make signoff`` of the same commit, passed both
lane counts in 953 s (two lanes 953 s, four lanes 864 s). The four-lane
``antenna-strict-bad`` on the drawn case took 6 s. The longest steps were the
two-lane ``signoff-ci`` (412 s), the four-lane ``ci-flow`` (421 s) and the
two-lane ``ci-flow`` (203 s).

Commit fd65bcb, alone
---------------------

``.ci/run`` in a fresh clone of commit fd65bcb (docs and run records only,
from 7b9c8fd), with an empty HOME, started once ``make release`` had ended
and with nothing else running, passed both lane counts in 621 s (two lanes
621 s, four lanes 500 s, side by side). The longest steps were the two-lane
``signoff-ci`` (290 s), the four-lane ``ci-flow`` (222 s) and ``ci-early``
(107 s), and the two-lane ``ci-flow`` (87 s). That is inside the aim of 30
minutes on an idle machine.

Release 2.1, commits c146dd3 and f10b473
----------------------------------------

CI now also runs the spare check and its bad cases, the ECO's idle-cell rule
on its bad cases, the spare check on rev B, and the mask XOR on both
revisions' GDS and on drawn cases. ``.ci/run`` in a fresh clone of commit
c146dd3, with an empty HOME and alone on the machine, failed one step at
each lane count after 617 s: the mask
XOR found no base GDS, which CI had not built (``FAIL input: Unable to open
file ... build/jd_solver//6_final.gds``). Every other step passed. The target
now builds the base GDS first (commit f10b473), and ``.ci/run`` in a fresh
clone of that commit, alone, passed both lane counts in 791 s (two lanes
791 s, four lanes 782 s, side by side). The mask XOR is now the longest step
after the two-lane ``signoff-ci`` (248 s): 187 s at two lanes and 308 s at
four, on four threads each. The other long steps were the four-lane
``ci-flow`` (212 s) and ``ci-early`` (102 s). That is inside the aim of 30
minutes.
