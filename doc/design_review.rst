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
change of the RTL or of the layout, only of the text. R39 to R44 come from the
review of the plan for spare cells and a metal-only rev B (release 2.1), and
R45 to R57 from two independent reviews that then read only the requirements and the
changed specification (sections Spare cells and Rev B in metal). None needed a
change of the RTL. A fix marked open is not yet in the specification.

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
     - The diagonal tiles come first in every antenna. The 16 sums are copied
       to a holding register once antenna 7's last diagonal tile is done, and
       the reciprocals start then and take free bus cycles (specification,
       section Correlator).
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
   * - R39
     - A write-back group in the write-back strip lies 90 to 155 um above lane
       0's write-back registers and up to 400 um along it. With size-1 spares
       on both legs (register to AND2, AND2 to store, window and queue),
       about 93 fF a leg adds about 1.0 ns and takes slew near the 0.6 ns
       limit, against about 0.5 ns of margin at write-back.
     - serious
     - Each lane's group is placed after timing-driven placement, centred on
       the median place of its write-back registers, and a trial of rev B on
       each new base reads the write-back paths before the base is signed
       off. The wb_active tree gets spare repeaters on legs over 250 um.
     - The trial's path report (``6_eco_paths.rpt``) and rev B's sign-off
       slack and slew at both lane counts (run record *Spare cells and rev B
       in metal*).
   * - R40
     - The ECO's route step repairs antennas by inserting the kit's diode
       cell, which is a cell added and fails ``base_layers``. New wires of 100
       to 400 um exceed what a delay cell's input allows on Metal1 to Metal4.
     - serious
     - Spare diodes in every group; the router cures antennas with metal
       bridges alone, a violation left gets the nearest spare diode, and the
       script stops if any cell is added or a violation is left.
     - Rev B's frozen figures (0 added) and its antenna checks, sign-off's
       and the strict deck's.
   * - R41
     - One write-back group has about 146 tied inputs. One shared tie net
       breaks the fanout limit of 8 and is buffered by repair; one tie per
       input adds up to 5,900 cells and leaves about 292 ties driving
       loadless nets after rev B.
     - serious
     - Tie nets of at most eight inputs inside each group, marked
       do-not-touch, counted in the spare share. The plan's fix deleted a tie
       net that the ECO empties and left the tie cell unconnected; sign-off
       counts such a cell as removed (8 at two lanes in the first trial), so
       the ECO keeps the emptied net on its tie cell instead, and the worst
       path script takes a spare tie's output with no load as an unused
       output.
     - Sign-off's electrical and structure checks on both revisions, rev B's
       ``cells_removed`` goal, the worst-path script on rev B, and
       ``make check-spares-bad`` (a tie net of nine).
   * - R42
     - A group at twice rev B's need is about 800 um2 with about 1,060 um2 of
       ties, leaving 138 um2 of a 2,000 um2 strip against the floorplan
       check's 1,000 um2 free.
     - moderate
     - The groups stand at the registers, outside the strips. The strip stays
       general room, and the floorplan check's item now also holds it free of
       spares.
     - The floorplan check in CI (``writeback_room``).
   * - R43
     - The ECO stops when a buffer, delay cell or inverter drives nothing,
       and every unused spare buffer or delay cell does so by design.
     - moderate
     - The rule exempts a cell of the spare prefix while every input is still
       tied, and holds every other cell.
     - Rev B's ECO at both lane counts, and ``make idle-cells-bad`` (an idle
       buffer that is not a spare, and a spare taken and left driving
       nothing).
   * - R44
     - At 1% and a 150 um pitch a reserve group can't hold one of each kind:
       at four lanes 4.6 mm2 of rows gives 205 groups and 1% of the placed
       cells less the write-back groups leaves 5.8 cells a group.
     - minor
     - Pitch and share derived together: 190 um and 1.3% or more.
     - ``make check-spares`` (count by kind and region).
   * - R45
     - The text said that the AND2 takes the register's former loads and that
       scan inputs behind a gated hold buffer get a cell of their own. Read so,
       a hold buffer that feeds only the next scan input goes behind the gate,
       breaks the chain while ``wb_active`` is 0, and is left driving nothing
       once its scan input gets a new cell.
     - serious
     - The text now says what the ECO does: scan inputs fed from the register
       directly or through hold buffers that feed only scan inputs stay on
       the register's output; only a hold buffer that also feeds functional
       loads goes behind the gate, and its scan inputs get spares of their
       own.
     - ``make scan-sim-revb`` (all 16 chains of rev B, a cut chain caught) and
       the ECO's idle-cell rule at both lane counts.
   * - R46
     - A register 300 um from its group would give a size-1 AND2 400 to 700 um
       of output wire, about 90 fF or more, near the 0.6 ns slew limit, and
       no spare repeats a gated data net. The wb_active root adds a load to a
       net that may be at the fanout limit.
     - serious
     - No change: the groups stand at the median of the registers, and the
       trial on each base reads slack and slew through every used spare.
       Sign-off holds slew, capacitance and fanout on every net of rev B.
     - Rev B's sign-off electrical check (worst slew of the AND2 outputs
       0.34 ns in the trials) and the trial's path report.
   * - R47
     - At 4.6 mm2 of rows and 190 um the text's estimate gives 127 groups and
       1.13% of the cells, not 161 groups and 1.3%; the 150 um case leaves
       5.7 cells a group, not 6 to 7 (5.8 at the layout's 174,600 cells).
     - moderate
     - The text gives the grid's counts (187 points, 161 with rows within
       63 um at four lanes; 126 and 120 at two), why they exceed the area
       estimate, and 5.8.
     - The spare stage's report (``3_3_spares.txt``) and ``make
       check-spares``.
   * - R48
     - The idle-cell rule exempted spares by name, so a spare that the ECO
       took and left driving nothing would pass.
     - moderate
     - The rule exempts a spare only while every input is still tied.
     - ``make idle-cells-bad`` (a taken spare buffer left driving nothing).
   * - R49
     - An inverter as a scan-hold cell would invert the chain after that
       flop and add little hold delay.
     - moderate
     - The text says that an inverter is taken only where the original path
       held an odd number of inverters, so the bit keeps its polarity; hold
       on those paths is judged at sign-off.
     - ``make scan-sim-revb`` and rev B's hold at the fast corner.
   * - R50
     - Rev B's frozen table keeps only TopMetal1 and TopVia1, so a change to
       the Metal5 straps or the rails would pass it and the mask check.
     - moderate
     - The spare check compares the supply wiring of the two revisions on
       every layer (``grid``).
     - ``make check-spares-revb`` and ``make check-spares-bad`` (one supply
       wire moved).
   * - R51
     - A reserve group could land in a write-back strip if the strip's
       partial blockage counted as free rows.
     - minor
     - No change: the spare stage takes every placement blockage, partial
       ones too, out of the free rows.
     - The floorplan check's ``writeback_room`` item.
   * - R52
     - The spare check was shown to fail on only three of its rules.
     - minor
     - Bad cases for an unfixed spare, a connected spare output and a moved
       supply wire were added. A tie net driving a cell of another group or a
       cell that is no spare has no bad case yet (open).
     - ``make check-spares-bad``.
   * - R53
     - Keeping base metal fill would short the new wires, and redoing fill
       could change the Activ and GatPoly fill.
     - moderate
     - No change: the block has no metal fill (fill is the chip's), and the
       fill cells are base-layer cells that rev B keeps. The text says so.
     - ``make mask-xor`` (no layer below Metal1 differs).
   * - R54
     - A group of 138 cells fills its box, so repair and the tree can't put
       a cell there, and its pins crowd the rows where rev B routes.
     - moderate
     - No change: the placer legalizes around the fixed groups, and rev B
       routes with no violation in the trials. Density around the groups is
       not measured (open).
     - Sign-off's placement and routing checks on both revisions.
   * - R55
     - Antenna violations arise at the far gates by the store, 100 to 400 um
       from the group's diodes, and the text gave no exit after three rounds.
     - moderate
     - The nearest spare diode to the failing gate is taken, from the reserve
       too, and a violation left after three rounds stops the script.
     - Rev B's antenna checks (no violation in the trials, no diode needed).
   * - R56
     - A later fix of a 32-bit MUX2 a lane finds about 7 MUX2 within 250 um,
       and a fix that needs state finds no flop.
     - moderate
     - Open: the mix serves small fixes; a wide or stateful fix takes a base
       respin. The text says so for flops.
     - None yet.
   * - R57
     - Only tie-low cells, and no rule for a spare used with fewer inputs than
       it has (a NAND2 as an inverter).
     - minor
     - Open: rev B uses every input of each spare it takes. A gate used as a
       smaller function can join its free input to the used one (NAND2 with
       both inputs on one signal) in metal.
     - None yet.
