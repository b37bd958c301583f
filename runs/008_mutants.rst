Mutants and the bench runs that catch them
==========================================

The first mutant run on the RTL (``--only coverage,mutants``, commit 23241df)
caught 25 of the 30 mutants drawn over all modules, one short of the bar of 26.
Coverage passed (lines and branches over 90%).

.. code-block:: text

   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
           (1 others proved equivalent, 2 set aside)

We strengthened the runs, not the design. ``reset_min`` now resets the core in
each of 18 cycles of a status read, drives the lost-field count to 16 so that
DROPS bit 20 is set, and sends refused field records between two antennas of a
set; ``zero_code`` repeats an antenna 0 while the correlator is on antenna 7.
The rerun (``--only mutants``) caught 27 of 30 over all modules and 17 of 20 in
control logic, and the whole sign-off run after it passed ``mutants``.

=========================================  ==========  ========
survivor                                   before      after
=========================================  ==========  ========
status snapshot bit 20 stuck at 0           survived    caught
status request synchronizer not reset       survived    caught
field header taken as response in           survived    caught
``set_sector_next``
waiting area ``state != EMPTY`` inverted    survived    caught
=========================================  ==========  ========

These survivors remain, and we list them as weaknesses of the bench. For each,
reading the RTL showed why no port-level test reaches it:

* ``jd_lane_cache`` ``target_sweep`` not reset: it is read only at fill step
  40, and every fill reloads it at step 0, so a value held through a reset is
  never used.
* One window entry's clock-gate clock inverted: the entry loads half a cycle
  early, which shows only if it is read in the cycle it is loaded. A probe over
  four runs found no such read.
* ``jd_correlator`` ``set_loading`` condition inverted: when a break comes the
  set is already on antenna 7, and the only effect is that the next set starts
  a few cycles later from idle. The specification fixes no exact cycle count.
* ``jd_correlator`` ``chip_time[3]`` stuck at 0 on an idle commit: the value
  is only compared with 0 and 30 before it is reloaded.
* ``jd_lane_mac`` ``product_last`` not reset (two lanes): its only reader is
  reset, and the reset synchronizer holds the core in reset for two more edges,
  which clears it anyway.

The bench's twelve runs take 29.5 s together at a load average of about 6 and
37.8 s at about 9, against sign-off's 40 s, so a heavily loaded machine leaves
little margin.
