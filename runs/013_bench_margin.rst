Bench run time
==============

The bench's twelve runs took 30 to 38 s together on a loaded machine, close to
the 40 s that sign-off asks for, and gate simulation and the mutant runs repeat
them. We measured where the time goes before changing anything.
``signoff run signoff/jd_solver.toml --only design,bench -j 4`` builds the
bench with Verilator (1.6 to 1.9 s) and compiles it with four jobs (about
25 s, which the 40 s does not count), then runs the twelve runs four at a time.
The figure that counts is ``rtl_simulation_s``, the sum of the runs' wall
times.

Where the time goes
-------------------

The runs spend their time simulating the block, not the bench. We profiled
the ``mask`` run (86,136 cycles) with callgrind on our own build of the same
Verilator command. It executes 8.1 G instructions, about 94,000 a clock cycle.
There are 2.8 time steps a cycle (both edges of ``clk`` and of ``clk_reg``),
and each step makes four passes of the active region and two of the NBA region
over the block's several hundred gated clocks. The active region takes 75% of
the instructions (trigger evaluation alone 36%) and the NBA region 23%. The
bench's own processes, random numbers, queues and scoreboard take under 3%. A
build with the downlink source switched off ran 0.8% fewer instructions.

A minimal bench that only clocks the block with constant inputs ran the
4,425 cycles of the ``passthrough`` run in about a fifth fewer instructions.
Much of the difference is an extra active pass at each falling edge, where our
bench drives the block's inputs. Driving them on the rising edge instead could
race the block's gated clocks, so the inputs stay on the falling edge.

No run prints or formats strings per cycle, reads files after its start or
polls anything costlier than a counter. The bench's own arithmetic for
configuration variants is small: the ``arithmetic`` run, which computes every
case, takes 0.1 to 0.24 s.

The cycle counts come from the block's pace. A set takes the correlator
16,608 cycles and a field takes a lane 32,946, so even one timeslot (two fields
in one lane) needs about 86,000 cycles, and a run that sends the ``short`` case
twice needs over 200,000. We probed every run for cycles with nothing on the
link and no record expected. Apart from register work (8,500 cycles in the
sweep of ``reset_min`` and a few thousand more in the reset runs) and the
3,000-cycle quiet check at the end of each drain (11 drains, 33,000 of the
1,674,016 cycles, 2%), only ``regport`` had such cycles, 3,580 of them after
its drain.

Result
------

In ``regport`` the loop that changes MASK and LOAD3 while fields are in
flight sleeps 1,000 to 6,000 cycles between changes and looked at the end of
the traffic only when it woke, so the run idled after its last record until
the loop's last sleep ran out. The loop now stops as soon as the traffic has
drained. With seed 10 this saves 3,580 of 91,076 cycles. The changes in
flight, the records, the register traffic and the printed lines are the same.

Nothing else can be cut without dropping traffic or checks that a run has now.
The quiet checks would give back at most 2%, and their window must outlast the
dm_ready gaps of up to 600 cycles in ``backpressure`` to see a record after
the expected ones. The reset points of ``reset_both`` and the random start of
``reset_min`` are stimulus. The total therefore stays where the block's pace
puts it, 26 to 29 s on a quiet machine and 31 to 33 s at load averages of 8
to 12, and we could not bring it well under 40 s on a loaded one.

================================  =============  =============  =============  =============
run                               cycles before  cycles after   before (s)     after (s)
================================  =============  =============  =============  =============
workload                          432,260        432,260        7.81           7.44
backpressure, seed 2              111,313        111,313        1.76           1.72
reset_core, seed 3                225,363        225,363        5.08           4.23
reset_reg, seed 4                 102,773        102,773        1.64           1.56
reset_min, seed 5                 184,938        184,938        3.31           2.82
reset_both, seed 6                206,908        206,908        3.27           3.14
zero_code, seed 7                 102,743        102,743        2.87           1.59
mask, seed 8                      86,136         86,136         1.36           1.55
malformed, seed 9                 126,081        126,081        3.10           2.96
regport, seed 10                  91,076         87,496         1.34           1.36
passthrough, seed 11              4,425          4,425          0.07           0.11
arithmetic                        0              0              0.17           0.21
total (``rtl_simulation_s``)      1,674,016      1,670,436      31.4           28.7
load average (1 min)                                            8.1 to 12.0    0.0 to 1.6
================================  =============  =============  =============  =============

"Before" is ``--only design,bench`` on the committed bench, "after" is
``--only design,bench,coverage`` at the end of this work, on the bench with
the regport change, the set-start check and the stray-antenna test of the run
record "Set start after a break and a second mutant draw". The "after" run had
the machine nearly to itself, which explains most of the difference. Run back
to back at a load average of about 2, four at a time like sign-off, the old
bench's binary took 28.5 and 27.0 s and the new one 26.0 and 26.3 s. Only
``regport`` changed length, and the block's figures are unchanged:

.. code-block:: text

   figures: bench_subframe_cycles=4.2911e+05 bench_timeslot_cycles=16632
            bench_field_cycles=32946 bench_cycles=4.3226e+05

Over 40 s, sign-off only notes it. A trial configuration with six workload
runs (44 s) passed the bench check with
``note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow``.
The mutant runs' time-outs are CPU-time limits scaled from each run's own time
(10 s for ``passthrough`` to 57 s for ``workload`` in the second draw), so a
loaded machine slows them but does not fail them. The total therefore stays
near 40 s on a busy machine, and we could not bring it well under without
dropping stimulus, so both sign-off configurations now set ``patience = 2``
with that reason, which doubles every tool's time-out. Gate simulation was not
run for this record; it ran in the whole sign-off runs.
