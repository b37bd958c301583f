Set start after a break and a second mutant draw
================================================

The first mutant draw (run record "Mutants and the bench runs that catch
them") left the correlator's ``set_loading`` condition inverted as a survivor,
because the specification did not say when the correlator starts a set after a
break. We read the correlator and settled it, added a check to the bench, and
then drew a second set of mutants with another seed so that the bars are seen
on more than one draw.

Set start after a break
-----------------------

``set_loading`` is set when the correlator claims a bank for antenna 0 and
cleared when the first beat of a later antenna 0 enters the response buffer. A
break (``rsp_break``) breaks the correlator's own set only while
``set_loading`` is high. The mutant keeps ``set_loading`` high, so a break of
the set that the input unit has just begun also marks the set that the
correlator is finishing. When that set is on antenna 7, its bank still
completes, but the next set can no longer chain onto antenna 7 and starts from
idle with a priming chip. In ``zero_code`` this delays carrier-sector 1 by
five cycles and changes nothing else that the bench looked at.

The specification (section Correlator under Schedules, and the ``rsp_break``
entry of the units' interfaces) now states the rule as built. An antenna
follows the one before without a gap if it is loaded by the time the last chip
of that antenna begins, across a set boundary as well. A break ends the set
that the input unit is loading, and it ends the correlator's set only while
that is the same set. Then the correlator finishes the antenna it holds,
aborts the bank once its pipeline and bus queue are empty and starts the next
set from idle. Otherwise antenna 0 of the next set still follows antenna 7
directly. The schedule model (``model/schedule.py``) now frees the antennas of
a broken set and aborts the correlator's set under the same rule, and
``python3 model/jd_model.py --check`` runs two cases of it: antenna 0 sent
twice while the set before is on antenna 7, and antenna 0 sent again while the
correlator holds antenna 1 of the same set.

``zero_code`` sends antenna 0 of carrier-sector 1 twice with the link never
idle, so from antenna 3 on the link takes each response header at the
correlator's pace. The run now checks that antennas 3 to 7 of each
carrier-sector are taken 2,076 cycles apart and that each antenna of
carrier-sector 1 is taken exactly 16,608 cycles after the same antenna of
carrier-sector 0. On the RTL the run prints

.. code-block:: text

   antennas 3 to 7 of both carrier-sectors taken 2076 cycles apart, 16608 between the sets

We applied the inversion by hand to a copy of the RTL under build/h_bench and
ran the twelve runs on it. Only ``zero_code`` failed:

.. code-block:: text

   FAIL: antenna 3 of carrier-sector 1 was taken 16613 cycles after that of carrier-sector 0, expected 16608 (set start after the break)

The model check was seen to fail on a copy of the schedule model in which a
break marks whatever set the correlator holds, as the mutant does. The model
then aborts carrier-sector 0 on antenna 7, and ``jd_model.py --check`` reports
``FAIL check_set_after_break`` with ``0 of 4 fields solved after the repeated
antenna 0``.

Second draw
-----------

``signoff run signoff/jd_solver.toml --only mutants --seed 2 -j 3`` took
14 minutes (22 minutes in all) and passed both bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 841 s
   all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Of its seven survivors, one can be reached from the ports. Mutant 95 inverts
``own_lacking`` where a response header clears ``responses_done`` of its own
carrier-sector. Antenna 0 clears that flag anyway, so the mutant shows only
when a stray antenna other than 0 arrives for a carrier-sector whose bank
still lacks a field. The block then counts the missing field as lost and
refuses a later field record for it, and the mutant counts it lost but still
takes the field. ``reset_min`` now sends a stray antenna 5 and then field 1
for carrier-sector ``LANES + 1`` right after its field 0, which moves that
loss from the responses of carrier-sector 1 to the stray header and adds two
dropped records. The run still ends with 16 lost fields. On a copy of the RTL
with the mutant applied, ``reset_min`` fails:

.. code-block:: text

   FAIL: unexpected output record at cycle 108326: c=3 f=1 k=0 n=0 flag=0 I=2661 Q=2161 (1c0008710a65)

The interface specification states the lost-field rule for an antenna 0 and
the bank of another carrier-sector. The block and the reference model apply it
at every response header and to both banks of the lane, and the new test
follows them.

Both draws were then run again on the final bench, with ``-j 4``: the first
draw (``--only mutants``, 16 minutes) and the second (``--seed 2``,
17 minutes). Both pass both bars, the first draw now catches ``set_loading``
in ``zero_code`` and the second catches mutant 95 in ``reset_min``:

.. code-block:: text

   seed 1  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
           control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   seed 2  all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
           control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

=============================  ============  ============  ==========================
draw and bench                 all (26)      control (14)  survivors
=============================  ============  ============  ==========================
seed 1, committed bench        27 of 30      17 of 20      8, 15, 31, 90, 104, 106
seed 1, final bench            28 of 30      17 of 20      8, 15, 90, 104, 106
seed 2, set-start check only   28 of 30      15 of 20      3, 20, 94, 95, 100, 101,
                                                           110
seed 2, final bench            28 of 30      16 of 20      3, 20, 94, 100, 101, 110
=============================  ============  ============  ==========================

The first row is the last run of the run record "Mutants and the bench runs
that catch them". The bars are 26 of 30 and 14 of 20, so each draw passes with
two to three mutants to spare.

Weaknesses
----------

These survivors remain, and no port-level test that we could find reaches
them. Those of the first draw still stand as listed there, apart from
``set_loading``.

* ``jd_lane_cache`` ``target_sweep`` not reset, one window entry's clock-gate
  clock inverted, ``jd_correlator`` ``chip_time[3]`` stuck at 0 on an idle
  commit and ``jd_lane_mac`` ``product_last`` not reset (first draw, reasons
  there).
* ``jd_lane_writeback`` ``context_m[1]`` stuck at 0 in ``context_m == 0``: the
  reciprocal unit normalises the mantissa, so ``m`` is 0 or at least 2^15, and
  the test for zero gives the same answer without bit 1.
* ``jd_config_crossing`` shadow gate enabled all the time (its reset term
  stuck active): the shadows then follow the bundle two or three core cycles
  before the handshake would load them. A field or reciprocal that starts in
  those cycles takes the new configuration, which the bench's checks allow on
  either side of a change.
* ``jd_correlator`` ``chip_bank`` inverted when an antenna ends without a
  chain: the correlator is then idle, ``chip_bank`` travels only with product
  steps, and the next commit reloads it.
* ``jd_reg_port`` ``cfg_req`` dropped after one register cycle: the core's
  synchronizer still sees a 20 ns request at 8 ns and takes the bundle before
  the register port can start the next transfer, and a core that missed the
  request in reset asks for the bundle again. The port's own assertion on
  ``cfg_req`` catches it, but mutant runs leave assertions out.
* ``jd_lane_store_ctrl`` ``tag_load`` not reset (lane 1): stale tags write up
  to three window entries in the first cycles after a core reset, and every
  field fills a window slot before it reads it.
* ``jd_lane_bank_ctrl`` stage 3 left out of ``bus_idle``: a bank turns ready
  four cycles after its last bus word is taken, one cycle after that word's
  write-back has left stage 3, so stage 3 never holds a word of a ready bank.
  A probe over the twelve runs found no such cycle.

Gate simulation was not run for this record.
