Release 1.1 sign-off
====================

Release 1.1 was signed off at commit cef4823 from an empty build folder, in a
fresh clone with a copy of the specification's locked limits beside it.
``make signoff`` rebuilt synthesis, the layout, the GDS, the picture, rev B's
ECO and the hand-off views of both levels, then ran the whole sign-off of each
level, the strict antenna check beside them, and the project's own checks. It
took 55 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver/6_final.gds
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_revb/6_final.gds

The record check held the main figures to ``runs/signoff.csv``, written by the
first sign-off of the recovered block (run record *Lane area recovery*), and
passed on both levels. Both equivalence proofs exited 0. Scan shift (16 chains,
and the cut chain caught), reset from X, LANES = 3 and 4, the floorplan check,
utilization, clock skew, the worst paths by group and the current density of
the grid passed too. The final DEFs of both levels came out equal byte for
byte to those of the same commit built in the working tree.

``make release`` then ran sign-off with the release bars on both levels in the
same clone, on the same commit, one after the other:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults

It took 49 minutes and exited 0.

================================  ===============  ===============
figure                            jd_solver        jd_solver_revb
================================  ===============  ===============
setup slack, func, slow (ns)      +0.415           +0.415
hold slack, func, fast (ns)       +0.075           +0.077
setup / hold slack, shift (ns)    +5.664 / +0.075  +5.664 / +0.077
static IR drop, VDD               0.401% (4.8 mV)  0.401% (4.8 mV)
power on the workload (mW)        81.1             81.1
synthesized cells                 82,255           82,426
placed cells (no fill)            97,801           97,875
standard-cell area (um2)          1,863,723        1,864,394
DRC markers, LVS                  0, clean         0, clean
lines / branches covered          98.9% / 97.6%    98.9% / 97.6%
mutants caught, all / control     93% / 85%        93% / 85%
================================  ===============  ===============

CI (``.ci/run`` in another fresh clone of cef4823, empty HOME, alone on the
machine) passed its 17 steps in 11 min 34 s before these runs.

The release leaves out the kit's extra DRC rules, as the signing runs do.
``make drc-extra`` ran them on the same layouts (the working tree's build of
the same inputs, whose final DEFs equal the clone's byte for byte) and passed
on both levels with no marker, in 71 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4279 s    (jd_solver)
   PASS  drc          3 of 3 items passed, 4261 s    (jd_solver_revb)

That run shared the machine with the first ``make release`` of the clone. The
base revision's release run passed, and rev B's was stopped by the machine's
memory limit (the kernel killed its drop analysis, a Python process of 9.9 GB),
so the whole ``make release`` failed with exit 2. It was run again alone on the
same clone and commit, and the lines above are from that second run.
