Mirpur-JD design review
=======================

The specification was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every row below is a fault shown with a failing case. R1 to R8 come
from the review of the first plan, R9 to R13 from a second review of the
specification, and R14 to R20 from checking the specification against its own
figures while the floorplan and budgets were derived. R21 comes from the first
synthesis of the full RTL. R22 to R30 come from a review of the lane area
recovery of release 1.1 (three-symbol window, single coefficient row), which
read only the requirements and the changed specification. None of them showed
a wrong result, so the RTL was not changed for them. R31 to R38 come from a
review of the four-lane floorplan and bus plan in the same way. None needed a
change of the RTL or of the layout, only of the text. A fix marked open is not
yet in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The front end sent responses(c), field 0(c), field 1(c). A store has one
       waiting area, so field 1(c) waited on the link until field 0(c) had
       passed sweep 0, and the responses of c+1 waited behind it. The
       correlator idled about 8,600 cycles a carrier-sector, and at LANES = 4
       and the unit limits a subframe took about 625,200 cycles against
       625,000.
     - serious
     - The front end sends responses(c), field 0(c), field 1(c-1), and antenna
       0 of c+1 loads behind antenna 7 of c.
     - The schedule model at the unit limits, and the workload run's subframe
       figure.
   * - R2
     - Reloading the window at a code change as a stall took about 33 cycles.
       With 63 changes a field reached about 34,850 cycles against 34,500.
     - serious
     - Rows 20 and 21 load symbols 0 and 1 of the next code into the two free
       slots, and ``y`` comes with the window load in sweeps 1 to 3. About
       four cycles a change remain.
     - The workload run's field figure, and an assertion that the store port
       is never asked for twice in a cycle.
   * - R3
     - With ``dm_ready`` low for 2,000 cycles in the final sweep, a full queue
       held a write-back while the next row waited for its result, so the
       write-back took about 2,005 cycles against five.
     - moderate
     - A lane starts a final-sweep row only with a queue credit, so it stops
       between rows.
     - A run with long ``dm_ready`` gaps in the final sweep, with an assertion
       that every write-back ends within five cycles.
   * - R4
     - The next carrier-sector's first diagonal tile restarted accumulators 0
       to 3 within three cycles, while the reciprocal unit read R0[3][3] no
       earlier than cycle 12, so a lane swept with wrong reciprocals.
     - moderate
     - The 16 sums are copied to a holding register at the end of antenna 7,
       and the reciprocals take free bus cycles.
     - The workload run, with back-to-back carrier-sectors of different
       channels compared bit for bit with the reference model.
   * - R5
     - An unused code with zero responses and a zero loading entry (its reset
       value) gave 1/0, which has no leading one, and the iterate ran to full
       scale or to X.
     - moderate
     - A zero denominator gives ``m = 0`` and a zero iterate, and every
       rounding saturates.
     - A case with a zero-response code and L = 0, and a full-scale case.
   * - R6
     - ``rst_n`` alone at payload beat 100 of 248. After release beat 101 was
       decoded as a header, and the framing was never found again.
     - moderate
     - ``fe_sop`` marks every header, and the input unit drops beats until the
       next one.
     - reset_core, with the front end carrying on and a new record in the
       first cycle after release.
   * - R7
     - With LANES = 3, carrier-sector 6 mapped to bank 2 of lane 0, which a
       one-bit index folds onto bank 0 while the lane may be solving from it.
     - minor
     - Records for carrier-sectors at or above ``2 x LANES`` are accepted,
       dropped and counted.
     - Runs at LANES = 2, 3 and 4 that send such records.
   * - R8
     - The bands added to 1,960 um in a die of 1,950 um with no core margin.
       The two-port read left about 0.4 ns for the wire, not 0.6 ns, and the
       data hold into the macros was understated.
     - minor
     - The outline has a margin on every side (specification, section
       Outline), and the read path and hold figures are restated from the
       Liberty files (specification, section Read paths).
     - The placed timing report of every macro read path, kept in a run
       record.
   * - R9
     - A reset or one malformed record could hang the link for good. Lost
       responses left a bank that never completed, its field 0 sat in the only
       waiting area and could not start, and a malformed field 1 hung the next
       timeslot.
     - serious
     - Responses are taken only as complete ordered sets and fields only for
       complete sets. A bank that lacks a field is released when a response
       record for another carrier-sector of its lane starts.
     - reset_core and the malformed runs.
   * - R10
     - MASK and the loading table could change within a field, and rev B
       cannot add the flops for a stable copy.
     - moderate
     - The base revision copies the mask at field start and the loading table
       when a carrier-sector's reciprocals start.
     - regport.
   * - R11
     - After one reset alone, the core and the register port held different
       configurations.
     - moderate
     - The configuration is sent after either reset, and ``fe_ready`` stays 0
       until it has reached the core.
     - reset_core, reset_reg and reset_min.
   * - R12
     - Resetting the solver cut the downlink.
     - serious
     - The pass-through is not reset (interface specification, section
       Pass-through).
     - reset_core, which checks the stream during the reset.
   * - R13
     - The last field 1 of a subframe had no place in the order, so it waited
       for the next subframe's traffic.
     - moderate
     - After the last carrier-sector of a subframe, or before a pause, its
       field 1 follows the preceding field 1 at once.
     - The schedule model, and the workload run's subframe figure.
   * - R14
     - At LANES = 4 a field of 34,400 cycles is within the lane's limit, but a
       lane's four fields then take 137,600 cycles a timeslot against
       8 x 17,000 = 136,000 for the correlator. The correlator waits for banks
       and its steady-state interval becomes 17,200. At LANES = 2 the interval
       is about 33,000 whatever the correlator does.
     - moderate
     - The lane is held to 34,000 cycles a field (specification, section
       Steady state and the subframe). At LANES = 2 and 3 the timeslot figure
       is the correlator's own busy time (CORR_MAX), not the interval.
     - The workload run at LANES = 2, with 32,946 cycles a field and 16,632
       in CORR_MAX.
   * - R15
     - Antenna 7 of c is cut short by an early ``fe_sop``, and antenna 0 of
       c+1 follows. No rule broke the set of c, so its bank stayed claimed and
       the next timeslot's c could never have it.
     - serious
     - A malformed response record, and an antenna 0 during a set, break the
       set in progress.
     - A malformed run with a short antenna 7 followed by the next set, which
       checks that the next timeslot's c is solved.
   * - R16
     - The front end repeats field 0 of c. Both records passed the field rule,
       and the repeat would be solved in place of field 1.
     - moderate
     - Each field of a set is taken once, and a repeat is dropped and counted.
     - A malformed run with a repeated field.
   * - R17
     - DROPS, CORR_MAX and FIELD_MAX had no exact definition. A run of ten
       stray beats could count as ten, one or none, so the testbench could not
       check DROPS.
     - minor
     - The counting rules in the interface specification, section Status
       counters.
     - The malformed runs read DROPS, and the workload run reads CORR_MAX and
       FIELD_MAX.
   * - R18
     - Nothing bounded when a written MASK reaches the core, so for a field
       that starts just after the write the testbench could not tell which
       flags are right.
     - minor
     - The core holds a written value within 16 cycles of ``clk_reg`` after
       ``reg_ack``, and a field that starts in between may use either value.
     - regport.
   * - R19
     - A core reset while ``dm_ready`` is 0 has to withdraw ``dm_valid``,
       which broke the rule that ``dm_valid`` holds until the beat moves.
     - minor
     - The reset table states that ``dm_valid`` falls with the reset and the
       beat is lost.
     - reset_core, with ``dm_ready`` low when the reset starts.
   * - R20
     - "Counters saturate" contradicts FIELDS, which counts modulo 2^32, so
       after 2^32 fields the register can read either all ones or a small
       number.
     - minor
     - Open. Proposed wording: counters saturate, except FIELDS, which wraps.
     - None yet.
   * - R21
     - The first synthesis of the full RTL gave 143,873 instances at
       LANES = 4. A lane came to about 28,700 instances against the plan's
       17,000, mostly its two complex MACs, the write-back's scaling, the
       window and the coefficient cache, so four lanes far exceeded the
       block's target of about 100,000.
     - moderate
     - LANES = 2 (86,512 synthesized instances). The block serves four
       carrier-sectors with eight macros, and the RTL keeps the parameter
       for 2 to 4.
     - The run record *First synthesis and the choice of LANES*.
   * - R22
     - Read with the R0 fill compacted to the words that each tile needs, the
       R0 entry of position 7 of code 0 is written at the end of cycle 20 of
       row 21, so the stated bound "no earlier than 11 + 2p" did not follow
       from the text.
     - minor
     - The specification states that every R0 tile takes four fill steps,
       reading two, three or four words. The bound then holds, and every R0
       entry is written at least two cycles after row 21 reads it.
     - The workload run, which covers every code, tile and sweep bit for bit
       against the model.
   * - R23
     - The cost of a code change was built from a stretch of row 0 that does
       not happen, and the text said the cache fill costs nothing, while row 1
       waits for step 36 until cycle 37 of row 21, one or two cycles.
     - minor
     - The cost is counted again: row 0 in cycle 19 or 20, row 1 in cycle 37,
       about five cycles a change and 33,130 a field.
     - The workload run's field figure (33,125 cycles).
   * - R24
     - "The row after next reads the new symbol" is wrong: row ``n + 1`` reads
       ``d[n+2]`` in its third part.
     - minor
     - Corrected to the next row.
     - The workload run.
   * - R25
     - The cache layout "as in the first part's order" could be read as
       rotating the R0 entries too. Then the fill writes position 7 of code 1
       at the end of cycle 13, and row 21 of code 0 reads it in cycle 16 and
       takes a wrong term.
     - serious if misread
     - The specification gives the layout: R0 and R1 row entries in plain
       order, position ``p`` holding code ``2p + q``, and only the column
       rotated.
     - The workload run.
   * - R26
     - The store port's priority was not stated. If window loads came first,
       row 20's write-back would wait through row 21's loads, about 15 cycles
       against the five allowed.
     - moderate
     - The write-back takes the port in its fixed cycle, and the loads, the
       waiting area's reads and the matched-filter writes take what it leaves.
     - Assertions ``write_back_in_five_cycles`` and ``store_write_back_served``
       in every bench run.
   * - R27
     - Row 0 of the next code takes its reciprocal into the row context while
       row 21's write-back is still scaling. With one context register row 21
       would be scaled by the next code's reciprocal.
     - moderate
     - The write-back takes ``m`` and ``sh`` into its own context when the
       row's first product is accumulated, as the RTL already did.
     - The workload run, whose 16 codes each have their own reciprocal.
   * - R28
     - At the end of a field the slot numbering restarts at slot 0, and a load
       for the next field could meet the old field's last write-back. In sweep
       0 the loads for the next code must zero codes from ``k + 1`` up, not
       from ``k``.
     - moderate
     - The specification states that the window is written only by loads,
       that the last row of a field loads nothing and starts no fill, that the
       next field starts after the last write-back with a double load, and
       the zeroing rule for next-code loads.
     - The workload run (fields back to back on both banks), zero_code.
   * - R29
     - "Seven cycles later" did not add up from the stated stages, and the
       window read and the bypass read were counted from different points.
     - minor
     - The specification gives a stage table and counts both reads from the
       issue cycle: the iterate is ready in cycle 6 of the next row and read in
       cycle 8.
     - Assertion ``write_back_in_five_cycles``; the workload run.
   * - R30
     - Row 1 starting in cycle 37 reads the last column entry in the cycle
       after it is written, with no slack, which the text did not say.
     - minor
     - Stated, with the rule that row 1 never starts before step 36 is
       requested.
     - The workload run. By the count in the specification, row 1 of a code
       that meets no other stall starts in exactly that cycle.
   * - R31
     - The specification said that the block is built with LANES = 2 and gave
       the two-lane outline as fixed, and also fixed a four-lane outline. An
       engineer could set up either die (2,686.08 x 1,697.22 um with 8 macros,
       or 3,280.32 x 2,071.44 um with 14) from the same text.
     - moderate
     - The introduction states that the block is built at two and four lanes,
       each with its own outline, layout and rev B, that the chip uses the
       four-lane block, and that figures name their block.
     - The floorplan check at each level (``make check-floorplan``, frozen
       core by lane count) and each level's outline goal at sign-off.
   * - R32
     - "So the two halos meet and no logic sits between the two macros": the
       north band leaves 21.05 um below a response macro's halo and bank 1's
       halo lies inside the lane band, so five rows lie between them. Had the
       halos met, the response macro's capture registers would have had no
       rows beside its pins.
     - moderate
     - The text gives the five rows (18.9 um), which the response macro's
       pins face and which hold the capture registers, and routes the read
       data along them on Metal3 or on Metal5 past the macro's edge.
     - Sign-off's slack on the response reads; the floorplan check's halo
       items.
   * - R33
     - The north band's room was never checked against the logic outside the
       lanes. North and south bands together give about 837,000 um2 for
       658,974 um2 of cells, 78.7% before the spine is counted.
     - moderate
     - No change to the outline: the spine (249,500 um2) and the rows below
       the response macros take the rest, and the layout places it legally.
     - The run record *Four-lane floorplan*: placement at 65.2% of the free
       core, routing with no violation, the congestion map.
   * - R34
     - The lane was held to 34,000 cycles a field at four lanes, which is
       neither needed (the subframe stays within 625,000 cycles at 34,500)
       nor enough (at 33,500 cycles a lane's four fields take 134,000 cycles
       against 8 x 16,632 = 133,056 for the correlator, which then waits).
       No four-lane subframe figure was given. R14's fix is withdrawn by this.
     - moderate
     - The bound is stated as deciding only which unit sets the pace, the
       34,000 is gone, and the four-lane subframe is derived from both paces
       (465,418 cycles measured by the sum, 482,000 at the unit limits).
     - The four-lane workload run: 465,374 cycles a subframe, 33,125 a field,
       16,632 a timeslot, eight carrier-sectors.
   * - R35
     - The clock section gave two-lane figures only (pin 1,361.7 um from the
       west edge, ten macro buffers, 3 mm to the farthest register), wrong at
       four lanes, where the farthest register is about 3.7 mm from the pin
       and 14 macros hang on the branch.
     - minor
     - The clock section gives the four-lane tree's figures beside the
       two-lane ones.
     - ``make clock-skew`` at each level; sign-off's clocks check.
   * - R36
     - The longest bus run was said to end at the banks of lanes 2 and 3, but
       the matched-filter bus ends at the waiting area by the store, about
       0.3 mm further. The rule of one register at each end did not say
       whether the bank handshakes and ``wait_free``/``field_lost`` follow it.
     - minor
     - The text gives 1.3 to 1.6 mm down the spine, names the handshakes as
       following the same route, and the bus report covers every path
       between a lane's registers and the bus stage or the input unit, both
       ways.
     - ``*.bus.rpt`` at every layout stage (least +1.800 ns at global
       routing); sign-off's slack.
   * - R37
     - Dividing the core area by the unrounded width gives 2,025.58 um, 535
       rows and a north band of 17.3 um below the response macros, against
       536 rows when the width is rounded first.
     - minor
     - The derivation states that the width is rounded first and the height
       taken from the rounded width.
     - ``make outline-lanes4``.
   * - R38
     - The write-back strip was called both capped and empty, and rev B's
       gates do not use it, so its purpose at four stores was unclear.
     - minor
     - The text states that the strips are kept as spare room for a later
       change near a store, and that rev B keeps every placed cell and puts
       its gates beside the write-back registers.
     - Rev B at four lanes: 159 cells added, none moved, within the limit of
       300 (release 2.0 sign-off run of commit 7b9c8fd); the floorplan check's
       write-back item.
