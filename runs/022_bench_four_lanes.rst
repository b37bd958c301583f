Bench time at four lanes
========================

The four-lane levels ``jd_solver_lanes4`` and ``jd_solver_lanes4_revb`` set
``JD_LANES`` to 4 in their design files, and sign-off passes it to the RTL and
to the bench. Until now the bench read the two-lane cases at any lane count.
On the four-lane RTL five of its twelve runs failed, most on the ID register
(``reads 0x4a440004, expected 0x4a440002``), and the workload served four
carrier-sectors where the level asks for eight.

``model/gen_cases.py`` now also writes ``tests/cases/four_lanes``: a workload
of one subframe of carrier-sectors 0 to 7 at three timeslots (a new channel
for every carrier-sector and timeslot, the four loading entries, all codes
active) and four-lane versions of ``short`` (carrier-sectors 2 and 3),
``zero_code``, ``mask`` (carrier-sector 7) and ``malformed`` (carrier-sectors
0, 1, 4 and 5, so that the lost field still falls in lane 0). The bench reads
that folder when ``JD_LANES`` is 4 and ``tests/cases`` otherwise, and fails if
the workload's LANES differs from the define. The two-lane cases did not
change (``gen_cases.py --check``: 13 passed), and neither did the two-lane
runs' cycles and figures.

The workload run now counts the carrier-sectors that it served within every
rate: those whose every field came out whole within one subframe (625,000
cycles) of the first link beat, in a run whose timeslots and fields all kept
their budgets. It prints the count as ``FIGURE carrier_sectors`` at four
lanes only, since the two-lane levels' record has no such figure, and fails
when it is below two per lane. On a workload that leaves carrier-sector 7
out, the run printed ``FIGURE carrier_sectors 7`` and failed with ``7
carrier-sectors served within every rate, fewer than the 8 of LANES = 4``;
with the two-lane workload in the four-lane folder it failed with ``the
workload case is for LANES = 2, the bench for 4``.

Measured time
-------------

All runs below were made on a machine shared with a place-and-route run (load
average 1.6 to 2.3 for the RTL runs, 4.6 rising to 17 for the gate runs, which
overlapped a mutant run):

.. code-block:: text

   signoff run signoff/jd_solver_lanes4.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 41 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_subframe_cycles=4.6537e+05 bench_timeslot_cycles=16632 bench_field_cycles=33125
            bench_carrier_sectors=8 bench_cycles=4.6852e+05

   signoff run signoff/jd_solver_lanes4.toml --only gatesim -j 4
   ERROR gatesim      12 of 13 items passed, 434 s
           error final/build: files.def: there is no file build/jd_solver_lanes4/6_final.def

   signoff run signoff/jd_solver.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 35 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

The four-lane bench, run again a few minutes later, took 56 s in all, and the
two-lane bench 26 s; the machine's load, not the bench, makes that spread. On
the synthesized netlist every run passed from the three random starts and
from all ones. The final netlist was not simulated: the four-lane layout had
no final DEF yet, and that item fails for it. Each run's time in the first
runs, as the simulator reports it:

============================  ==========  ========  ==========  ========  ================
run                           two lanes   (s)       four lanes  (s)       gates, 4 starts
                              cycles                cycles                (s each)
============================  ==========  ========  ==========  ========  ================
workload                      434,410     12.3      468,525     18.1      81.3 to 85.6
backpressure, seed 2          113,713     2.3       113,713     5.6       18.8 to 20.2
reset_core, seed 3            226,033     4.3       226,033     7.4       35.4 to 40.6
reset_reg, seed 4             103,133     2.5       103,133     4.4       14.6 to 18.6
reset_min, seed 5             184,938     4.4       184,938     8.9       27.1 to 30.0
reset_both, seed 6            208,103     4.5       208,103     7.4       29.6 to 34.6
zero_code, seed 7             103,098     2.9       103,098     3.9       14.8 to 16.4
mask, seed 8                  86,491      1.8       86,491      3.2       9.6 to 12.3
malformed, seed 9             126,441     3.3       126,441     5.5       17.4 to 20.6
regport, seed 10              87,856      2.4       87,856      4.1       11.0 to 11.6
passthrough, seed 11          4,425       0.1       4,425       0.2       0.4 to 0.8
arithmetic                    0           0.2       0           0.2       0.2
total                         1,678,641   41.1      1,712,756   68.8      1,103.7 (276 a start)
============================  ==========  ========  ==========  ========  ================

Only the workload has more cycles at four lanes. The other runs keep their
traffic and took 1.3 to 2.5 times as long in these runs, a figure in which
the larger block and the machine's load are mixed.

Time-outs
---------

Sign-off gives each bench run 10 minutes and each gate run 20, times
``patience``, and limits a mutant run's processor time by the run's own time.
The longest four-lane runs, the workload's 12 to 18 s on the RTL and 81 to
86 s on the netlist, are far inside those limits, so the bench needs no longer time-outs. Both four-lane
configurations keep ``patience = 2`` as at two lanes, for the other tools,
whose times at four lanes were not measured here. The design files' bench
``seconds`` now says 90 instead of 40, so that it covers the 42 to 69 s
measured;
sign-off does not read it, and it changes no time-out.

Coverage and mutants
--------------------

.. code-block:: text

   signoff run signoff/jd_solver.toml --only coverage,mutants -j 4
   lines    98.923 % (at least 90), 1562 of 1579 covered
   branches 97.582 % (at least 90), 565 of 579 covered
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

   signoff run signoff/jd_solver_lanes4.toml --only coverage,mutants -j 4
   lines    98.923 % (at least 90), 1562 of 1579 covered
   branches 97.586 % (at least 90), 566 of 580 covered
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The two-lane survivors are the five listed before (the cache's
``target_sweep`` without reset, one window entry's clock gate with an
inverted clock, the correlator's ``chip_time[3]`` on an idle commit and
``product_last`` without reset in the MACs of both lanes). A run of the same
draw on the committed bench also left the reciprocal's ``quotient`` starting
from 1 as a survivor, which the run above set aside. At four lanes the
survivors are that reciprocal mutant, the window entry's clock gate and
``chip_time[3]``. Reading the RTL shows that none of them can change an output
from any start state, so no test at the ports, in the main bench or in an
extra bench of the same top, can catch them: ``tb/pending`` lists each with
its reason. No bench test was added for them.

=================================  ====================  ====================
figure                             four-lane level       four-lane level
                                   before                after
=================================  ====================  ====================
cases read                         two-lane              ``four_lanes``
bench runs passing on the RTL      7 of 12               12 of 12
runs' time together (RTL)          42 s (at -j 2)        56 and 69 s
subframe (cycles)                  298,990 (4 served)    465,374
correlator timeslot (cycles)       16,632                16,632
lane field (cycles)                33,125                33,125
carrier-sectors served             not printed           8
gate runs on the synthesized       not run               48 of 48, 276 s
netlist                                                  a start
lines / branches covered           not run               98.9% / 97.6%
mutants caught, all / control      not run               93% / 95%
=================================  ====================  ====================

The "before" column is the bench of the commit before the four-lane cases,
run with the four-lane design file; its five failed runs stopped early, which
shortens its time. The two-lane level's figures stay at subframe 431,258,
timeslot 16,632 and field 33,125 cycles.

Rev B
-----

After ``make revb-rtl``, whose tb patch still applies to the changed bench
(its first hunk with a fuzz of one line, as it needed before), both rev B
levels passed their twelve runs on the RTL with the base levels'
figures:

.. code-block:: text

   signoff run signoff/jd_solver_revb.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_subframe_cycles=4.3126e+05 bench_timeslot_cycles=16632 bench_field_cycles=33125
            bench_cycles=4.3441e+05

   signoff run signoff/jd_solver_lanes4_revb.toml --only design,bench -j 4
   PASS  bench        16 of 16 items passed, 35 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_subframe_cycles=4.6537e+05 bench_timeslot_cycles=16632 bench_field_cycles=33125
            bench_carrier_sectors=8 bench_cycles=4.6852e+05

Gate simulation of the rev B levels, and of the two-lane levels on this bench,
was not run for this record, nor were coverage and mutants of the rev B
levels.
