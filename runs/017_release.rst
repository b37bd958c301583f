Release 1.0 sign-off
====================

Release 1.0 was signed off at commit 6499d44 from an empty build folder (a new
cache folder behind ``build/``, on a work tree equal to the commit).
``make signoff SIGNOFF_ARGS=--record`` rebuilt synthesis, the layout, the GDS,
the picture, rev B's ECO and the hand-off views of both levels, then ran the
whole sign-off of each level, the strict antenna check beside them, and the
project's own checks. It took 55 minutes (3,312 s) and exited 0.

.. code-block:: text

   SIGNOFF PASS jd_solver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jd_solver_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver/6_final.gds
   PASS antennas: 31 rules of the strict deck, no marker on build/jd_solver_revb/6_final.gds

The equivalence checker proved rev B's netlist equal to its patched RTL and the
base netlist equal to the RTL, each with exit status 0. The base revision's run
took 25 minutes and rev B's 25 minutes at 8 cores. Scan shift (16 chains, and the cut chain caught), reset from X, LANES = 3 and 4,
the floorplan check, utilization, clock skew and the worst paths by group
passed too. Each level's hand-off folder holds its GDS, netlist, LEF, Liberty
and SPEF at the slow, typical and fast corners, SDC for both modes, and that
level's ``report.json`` and verdict line.

``make release`` then ran sign-off with the release bars on both levels, one
after the other, each in its own folder, and exited 0 after 55 minutes. Both
passed, the record check included, which holds the main figures to
runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jd_solver_revb: 31 passed; not applicable: rebuilt, levels, faults

The release leaves out the kit's extra DRC rules at this size, as the signing
runs do. They passed on the same layouts in ``make drc-extra`` (run record
"Strict antennas and the extra DRC rules").

================================  ===============  ===============
figure                            jd_solver        jd_solver_revb
================================  ===============  ===============
setup slack, func, slow (ns)      +0.808           +0.808
hold slack, func, fast (ns)       +0.076           +0.076
setup / hold slack, shift (ns)    +5.739 / +0.077  +5.739 / +0.077
static IR drop                    0.436% (5.2 mV)  0.436% (5.2 mV)
power on the workload (mW)        83.3             83.3
synthesized cells                 86,504           86,483
placed cells (no fill)            104,159          104,231
DRC markers, LVS                  0, clean         0, clean
lines / branches covered          99.1% / 97.9%    99.1% / 97.9%
mutants caught, all / control     93% / 85%        93% / 85%
bench run time (s)                35.8             37.7
================================  ===============  ===============

The layout is the one of the sign-off run of commit a85b011: every stage's
final DEF came out equal byte for byte, and so did the worst-path summary and
the clock-skew table. Only the bench's figures moved, with the bench changes
of the run records "Bench run time" and "Set start after a break and a second
mutant draw": coverage rose by about 0.1 point, mutants caught from 90% to
93%, and the runs took 36 to 38 s on the loaded machine, under the doubled
time-out. The record wrote the same 18 figures to runs/signoff.csv, which did
not change.

``.ci/run`` ran in a fresh clone of the commit at the same time, with an empty
home folder, and ended with ``15 passed, 0 failed`` after 46 minutes on the
shared machine.
