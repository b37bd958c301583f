Mirpur-JD joint-detection solver: specification
================================================

The block solves the TD-SCDMA uplink joint-detection system for four
carrier-sectors of an eight-antenna site. For each burst it forms the
correlation blocks R0 (diagonal) and R1 (first upper off-diagonal) from the
combined code-and-channel responses, computes the loaded diagonal reciprocals,
and runs four Gauss-Seidel sweeps over the 352 unknowns of each of the burst's
two data fields. The soft symbols of the final sweep leave on the output link.

The top level is ``jd_solver`` with one parameter, ``LANES``. Carrier-sector
``c`` belongs to lane ``c mod LANES`` and to coefficient bank ``c div LANES``
of that lane, so the block serves ``2 x LANES`` carrier-sectors. The
architecture allows 2 to 4 lanes, and the block is built at two of them. The
four-lane block (``LANES = 4``, set by the define ``JD_LANES`` in its design
file) serves carrier-sectors 0 to 7 with 14 macros, which is what the chip
uses for the eight carrier-sectors of its site. The two-lane block
(``LANES = 2``, the RTL default, set from the first synthesis, see Memories)
serves carrier-sectors 0 to 3 with eight macros and was released first. Each
block has its own outline, layout and rev B, and a figure below names the
block it belongs to where the two differ.
Everything seen at the ports is specified in the interface specification.
This page holds the internal formats, memory maps and schedules that the
reference model fixes bit for bit, and the floorplan, clocking and budgets
that the layout is built to.

Notation
--------

Unknown ``(n, k)`` is symbol ``n`` (0 to 21) of code ``k`` (0 to 15). The
combined response of code ``k`` on antenna ``a`` is ``b[a][k][t]`` for chips
``t`` = 0 to 30. All samples are 12-bit two's complement I and Q.
``conj(x) * y`` is ``(xi*yi + xq*yq) + j(xi*yq - xq*yi)``.

Rounding is round half up: ``rnd(v, s) = (v + 2^(s-1)) >>> s`` for ``s > 0``.
Saturation ``satN`` clips to ``[-2^(N-1), 2^(N-1)-1]``. All rounding in the
block saturates.

Correlation
-----------

For each antenna the correlator forms exact integer partial sums:

* ``P0[a][i][j] = sum over t = 0..30 of conj(b[a][i][t]) * b[a][j][t]`` for
  ``i < j`` (120 entries, the strict upper triangle of R0),
* ``P1[a][i][j] = sum over u = 0..14 of conj(b[a][i][u+16]) * b[a][j][u]`` for
  all ``i, j`` (256 entries of R1),
* ``D[k] = sum over a, t of (b[a][k][t].i^2 + b[a][k][t].q^2)``, the diagonal
  of R0, summed over all eight antennas at full precision (32-bit unsigned).

Each antenna's partial sum is rounded into a 12-bit stored coefficient, and the
antennas are added in order 0 to 7 with saturation::

    C[0]   = sat12(rnd(P[0], 14))                    (I and Q apart)
    C[a]   = sat12(C[a-1] + sat12(rnd(P[a], 14)))    for a = 1..7

The shift of 14 puts one coefficient LSB at 2^14 squared sample units. The
stored R0 and R1 entries are ``C[7]``.

Reciprocals
-----------

For code ``k`` and sweep ``s`` the loaded denominator is
``den = D[k] + L[s]``, a 33-bit unsigned sum, where ``L[s]`` is entry ``s`` of
the loading table (32-bit unsigned, same units as ``D``). The reciprocal is a
16-bit mantissa ``m`` and a shift ``sh``:

* ``den = 0``: ``m = 0`` and ``sh = 0`` (the zero-denominator rule, which
  makes the iterate zero).
* otherwise, with ``z = floor(log2(den))``:
  ``m = floor((2^(z+16) - 1) / den)``, so ``2^15 <= m <= 2^16 - 1``, and
  ``sh = z + 2``.

The loading table is copied from the register shadows when a carrier-sector's
reciprocals start, so one carrier-sector's 64 reciprocals always use one table.

Sweeps
------

Each field is solved in four sweeps ``s`` = 0 to 3. A sweep runs code by code
(``k`` = 0 to 15) and, within a code, symbol by symbol (``n`` = 0 to 21). Each
update uses the newest value of every other unknown (Gauss-Seidel order). In
sweep 0 every iterate that has not yet been updated reads as zero. For unknown
``(n, k)``::

    acc = (y[n][k] << 12)
          - sum over j != k of R0[k][j] * d[n][j]
          - sum over j of R1[k][j] * d[n+1][j]          (rows n < 21)
          - sum over j of conj(R1[j][k]) * d[n-1][j]    (rows n > 0)

where ``R0[k][j] = conj(R0[j][k])`` for ``j < k``. The products are exact
(12-bit coefficient by 16-bit iterate) and ``acc`` is exact in 36 bits. The new
iterate, I and Q apart, is::

    d[n][k] = 0                                   if m = 0
    d[n][k] = sat16(rnd(acc * m, sh))             otherwise

using ``m`` and ``sh`` of ``r[k][s]``. Iterates are 16-bit I/Q, with one unit
of a unit-amplitude symbol at 2^12. The write-back of an iterate (final
product, scaling, rounding, store and window) takes at most five cycles.

The output of a field is ``d`` after sweep 3. Each output record carries the
inactive-code flag, which is 1 where bit ``k`` of the field's mask copy is 0.
The lane copies the active-code mask from the register shadows when it starts
the field, and uses that copy for the whole field.

Change order (rev B): at write-back, in every sweep, the iterate of a code
whose mask copy bit is 0 is forced to zero before it goes to the store and the
window. The output flag is unchanged.

Coefficient bank map (256 x 48)
-------------------------------

A word holds two complex entries: entry 0 in bits [23:0] (I [11:0], Q
[23:12]) and entry 1 in bits [47:24] (I [35:24], Q [47:36]). The blocks are
stored by 4x4 tile, so that the correlator produces both entries of a word
together.

========  ==========================================================
words     contents
========  ==========================================================
0-59      R0 strict upper triangle
60-187    R1, tile by tile
188-219   reciprocals, two per word
220-255   unused
========  ==========================================================

Tiles: code block ``p = i div 4`` and ``q = j div 4``, row ``ri = i mod 4``,
column ``rj = j mod 4``.

* R0 off-diagonal tile ``(p, q)``, ``p < q``, in the order (0,1), (0,2),
  (0,3), (1,2), (1,3), (2,3) as tile number ``T`` = 0 to 5: eight words from
  ``8T``; entry ``(i, j)`` is word ``8T + 2*ri + rj div 2``, half ``rj mod 2``.
* R0 diagonal tile ``p``: three words from ``48 + 3p``; its six pairs in the
  order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) of ``(ri, rj)`` go to word
  ``48 + 3p + e div 2``, half ``e mod 2``, with ``e`` the pair's position.
* R1 tile ``(p, q)``: eight words from ``60 + 8*(4p + q)``; entry ``(i, j)`` is
  word ``60 + 8*(4p + q) + 2*ri + rj div 2``, half ``rj mod 2``.
* Reciprocal ``r[k][s]``, index ``e = 4k + s``: word ``188 + e div 2``, half
  ``e mod 2``. An entry is ``m`` in bits [15:0] and ``sh`` in bits [21:16] of
  its half; bits [23:22] are zero.

The correlator writes antenna 0 of a carrier-sector without the accumulate
flag and antennas 1 to 7 with it. The bank controller adds an accumulated word
to the stored one (read, add with sat12 per component, write).

Iterate store map (512 x 64)
----------------------------

==========  ==========================================================
words       contents
==========  ==========================================================
16n + k     unknown (n, k) of the active field: y I [11:0], y Q [23:12],
            d I [39:24], d Q [55:40], zero [63:56]
352-483     the next field's matched-filter values, eight to three words
484-511     unused
==========  ==========================================================

The waiting area holds values in arrival order ``i = 22k + n``. Value ``i`` is
bits ``[24*(i mod 8) +: 24]`` of the 192-bit group ``g = i div 8``, and word
``352 + 3g + w`` holds bits ``[64w +: 64]`` of group ``g``. Sweep 0 takes ``y``
from the waiting area and writes it, with the new iterate, into the unknown's
word, so the area is free for the next field once sweep 0 ends.

Response buffer (two 512 x 32 two-port macros)
----------------------------------------------

One antenna per macro, antennas alternating (antenna ``a`` in macro
``a mod 2``). Sample ``(k, t)`` is word ``31k + t``: I in [11:0], Q in
[23:12], zero above. The input unit writes port A; the correlator reads the
other macro on both ports.

Memory wrappers
---------------

Every macro sits behind a wrapper that registers all its inputs and captures
its outputs in flip-flops. A read requested in cycle ``t`` (request, address
and write enable presented to the wrapper) returns its data at the wrapper
output in cycle ``t + 3``, which then holds until the next read's data
arrives. A write requested in cycle ``t`` is visible to a read requested in
cycle ``t + 1``. Bit masks are tied high, BIST inputs inactive and A_DLY,
B_DLY tied to 1.

Schedules
---------

Correlator
~~~~~~~~~~

The correlator works in 4x4 tiles of (row code, column code). For each chip a
tile needs eight samples, four of its row codes and four of its column codes.
The two read ports of the macro deliver them in four cycles, and in the same
four cycles the four complex MACs form the tile's 16 products. Per antenna the
correlator runs 6 R0 off-diagonal tiles of 31 x 4 cycles, 4 diagonal tiles of
31 x 3 cycles (four samples and ten products a chip) and 16 R1 tiles of
15 x 4 cycles::

    6 x 124 + 4 x 93 + 16 x 60 = 744 + 372 + 960 = 2,076 cycles an antenna
    8 x 2,076                                    = 16,608 cycles for eight antennas

That is 392 cycles (2.3%) under the limit of 17,000, and the workload run
reports 16,632 in CORR_MAX. Tile switches carry no bubbles, because one lost
cycle at each of the 26 tile switches of an antenna would cost 208 cycles a
carrier-sector, half the margin. Antenna ``a + 1``
loads into one macro while antenna ``a`` is read from the other, and antenna 0
of the next carrier-sector loads behind antenna 7, so in steady state the
correlator does not wait for the link.

An antenna starts in the cycle after the last chip of the antenna before, if
it is wholly in its macro when that last chip begins and, for antenna 0, its
lane has an empty bank. Antennas then follow each other every 2,076 cycles,
from antenna 7 of one carrier-sector to antenna 0 of the next as well.
Otherwise the correlator goes idle and starts the antenna as soon as it is
ready, with a priming chip of four cycles ahead of the first tile.

A break (``rsp_break``) ends the set that the input unit is loading. The
correlator takes that set as its own from the cycle in which it claims the
bank for antenna 0 until the first beat of a later antenna 0 enters the
buffer. A break within that time breaks the correlator's set. The correlator
then finishes the antenna it holds, if any, starts no further antenna of the
set and signals ``bank_abort`` once its pipeline and bus queue are empty,
about 20 cycles after the last chip. The next set starts from idle, at the
earliest in the cycle after the abort. A later break leaves the correlator's
set alone, and the next antenna 0 still follows antenna 7 without a gap if it
is loaded in time. For example, when antenna 0 of carrier-sector 1 is sent
twice while carrier-sector 0 is on antenna 7, the copy needs 496 cycles to
load and follows antenna 7 at once, so antennas 1 to 7 of carrier-sector 1
start exactly 16,608 cycles after those of carrier-sector 0.

A break before the correlator has claimed the set's bank frees the set's
antennas in the buffer at once.

The diagonal tiles come first in every antenna, so the 16 diagonal sums are
copied to a holding register 384 cycles after the correlator's first read of
antenna 7, once its last diagonal tile is done. That first read comes four
cycles ahead of the first tile, in the priming chip or in the last chip of
antenna 6. The reciprocals, and with them the copy of the loading table, start
in the next cycle, about 1,700 cycles before antenna 7 ends. The reciprocal
unit reads only the holding register and writes its 32 words in bus cycles
that the correlator leaves free. The correlator writes 188 words an antenna, so
more than 90% of bus cycles are free.

Lane
~~~~

A row has 47 complex products (15 from R0 and 16 from each R1 term), and 31 at
``n`` = 0 and 21, where one R1 term is absent. Two complex MACs take 24 cycles
a row and 16 at the edges::

    20 x 24 + 2 x 16 = 512 cycles a code
    16 x 512         = 8,192 cycles a sweep
    4 x 8,192        = 32,768 cycles for four sweeps

A field takes at most 34,500 cycles including code changes and pipeline fill,
which leaves 1,732. A code change costs about five cycles. Counted from the
start of row 21 of the old code, row 0 of the new code starts only once row
21's window load has landed, in cycle 19 or 20 instead of 16 (16 reads, the
write-back's store write and in sweep 0 a ``y`` read, then three cycles of
read latency), and row 1 starts only once the cache fill has requested step
36, in cycle 37 instead of 35 or 36 (see Register window and Coefficient cache
below). Over the 63 code changes of a field that is about 310 cycles, and
filling the window and the coefficient cache at the start of a field takes
about 50, which gives about 33,130 cycles a field. The workload run measured
33,125.

Row order
~~~~~~~~~

A row takes its three parts in the order of the symbols that they read:

=========  ===============================  ===============================
cycles     rows 1 to 20                     row 0 / row 21
=========  ===============================  ===============================
0-7        conj(R1[j][k]) x d[n-1][j]       R1[k][j] x d[1][j] / conj(R1) part
8-15       R0[k][j] x d[n][j]               R0 part / R0 part
16-23      R1[k][j] x d[n+1][j]             (none)
=========  ===============================  ===============================

Each MAC takes the codes of its own parity, code ``2i + q`` for MAC ``q`` in
cycle ``i`` of the R0 and R1 parts. In the column part the codes come rotated,
``j = 2((i + k div 2 + 1) mod 8) + q``, so that ``j = k`` falls in cycle 7.
That product uses ``d[n-1][k]`` of the row just finished, which comes from the
write-back register and not from the window. A product moves through these
stages, counted from the cycle in which the sequencer issues it:

=======  ==================================================================
cycle    stage
=======  ==================================================================
0        issue (selection registered)
1        cache and window read, operands registered
2        multiply, products registered
3        accumulate
4-6      write-back: scale by ``m``, round, shift and saturate
7        iterate in the write-back register, store write
=======  ==================================================================

The write-back's five cycles count from the multiply (cycle 2 to cycle 7). The
last product of row ``n - 1`` is issued in the cycle before row ``n`` starts
(cycle -1 of row ``n``), so its iterate is in the write-back register from
cycle 6 of row ``n``. The product with ``j = k`` is issued in cycle 7 and reads
the write-back register in cycle 8, so two cycles are spare, and a row that
starts late only adds to that. The write-back takes ``m`` and ``sh`` into a context of its own
when the row's first product is accumulated, so the next row's reciprocal
never reaches an iterate of the row before.

Register window
~~~~~~~~~~~~~~~

The window holds three symbols of the 16 codes, 16-bit I/Q, and the matched
filter value ``y`` of each symbol. Symbol ``n`` of code ``k`` in sweep ``s``
takes slot ``(n + k + s) mod 3``. A code spans 22 symbols, which is 1 mod 3,
so symbol 0 of the next code takes the slot that a symbol 22 would have taken,
and the numbering runs on across code and sweep changes without a gap. For
example, in sweep 1 rows 19, 20 and 21 of code 4 use slots 0, 1 and 2, and
symbols 0 and 1 of code 5 then take slots 0 and 1.

During row ``n`` the window loads symbol ``n + 2`` (or symbols 0 and 1 of the
next code during rows 20 and 21) into the slot of symbol ``n - 1``, which the
row reads only in its first part. The load reads the 16 codes in the order of
that part, code ``(i + 2(k div 2) + 2) mod 16`` for read ``i``. Read ``i`` is
issued no earlier than cycle ``i`` of the row and lands three cycles later,
while the product that reads the same entry reads it in cycle ``i div 2 + 1``,
so every entry is overwritten after its last use. The next row reads the new
symbol in its third part, long after the load has landed. In sweep 0 a load
for code ``k`` returns zero for codes ``k`` and above, and a load for the next
code during rows 20 and 21 returns zero for codes ``k + 1`` and above, since
``d[0][k]`` and ``d[1][k]`` are already new. The window is written only by
loads. After the last row of a field (code 15 of sweep 3) nothing is loaded
and no cache fill starts, and the next field starts only after the last
write-back, with a double load of symbols 0 and 1 into slots 0 and 1.

Row 0 of a code reads symbol 1 in its first part, and that symbol was loaded
during row 21 in row 21's code order. Row 0 therefore starts only once every
read of that load has landed, which costs about four cycles a code change.

Coefficient cache
~~~~~~~~~~~~~~~~~

The cache holds one row: 48 entries of 24 bits and the 22-bit reciprocal.
Each MAC has 24 entries. Positions 0 to 7 hold ``R0[k][j]`` (position ``p``
holds code ``2p + q``, and the one with ``j = k`` is a null), 8 to 15 the R1
row in the same order, and 16 to 23 the R1 column in the rotated order of the
column part. The next code's row is read
from the bank into the same entries by a fill program that starts with row 21
of the old code and reads one bank word a cycle:

=======  ==================================  ===========================
steps    words                               last read by the old code
=======  ==================================  ===========================
0        the reciprocal                      row 21, when it starts
1-8      R1 row, two entries a word          row 20
9-24     R0 row, tile by tile                row 21, cycles 8-15
25-40    R1 column, one entry a word, in     row 21, cycles 0-7
         the order of the entries
=======  ==================================  ===========================

Each R0 tile of four codes takes four steps, whatever it reads: a tile right
of the diagonal reads two words, the diagonal tile three and a tile left of it
four, and the other steps read nothing. Step ``t`` is requested in cycle
``t + 1`` of row 21 and written at the end of cycle ``t + 4``. An R0 entry of
position ``p`` is read by row 21 in cycle ``p + 9`` and written no earlier
than the end of cycle ``11 + 2p``, and the column entries are written from
cycle 29 on, after row 21 has read them in cycles 1 to 8. The first row of the
new code (R1 then R0) may start once step 13 has been requested, which row 21's
16 cycles always cover. The second (column first) may start once step 36 has,
in cycle 37 or later. Its last column entry (step 40) is then written at the
end of cycle 44 and read in cycle 45, with no cycle to spare, and a later
start only adds to that. The reciprocal is taken into the row context when a
row starts, so row 21 keeps its own.

Store port
~~~~~~~~~~

The iterate store has one port. During row ``n`` the window loads symbol
``n + 2`` (16 reads) and the write-back of the row before writes one word, so a
24-cycle row uses 17 of its 24 cycles and leaves seven for the waiting area.
The write-back takes the port in its fixed cycle, and the window loads, the
waiting area's reads and the matched-filter writes, in that order, take the
cycles it leaves.
Sweep 0 also reads ``y`` from the waiting area, about nine words a code, which
is under one a row. At a code change, rows 20 and 21 load symbols 0 and 1 of
the next code into the slots of symbols 19 and 20 (see Register window), so
nothing is reloaded in a stall. The 16-cycle rows 21 and 0 then
carry 17 or 18 accesses (16 reads, a write and, in sweep 0, a ``y`` read) and
stretch by one or two cycles each, about four cycles a code change.

A field record enters the waiting area only after sweep 0 of the field before
it has ended, so while its lane is busy its 132 words go in during sweeps 1 to
3, at seven words a 24-cycle row. That takes about 19 rows, or 450 cycles, so a
matched-filter record holds the link for about 450 cycles instead of its 177
beats. Field 0 of ``c`` and field 1 of ``c - 1`` sit on the link between
antenna 7 of ``c`` and antenna 0 of ``c + 1``. Antenna 7 loads while antenna 6
is correlated, and antenna 0 of ``c + 1`` must be loaded before antenna 7 is
done, so the two fields have 2 x 2,076 - 2 x 248 = 3,656 cycles, against about
900 needed.

Steady state and the subframe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator and the lanes must keep the same pace. In one timeslot the
correlator handles ``2 x LANES`` carrier-sectors, and each lane solves four
fields (two carrier-sectors of two fields each). A lane's two banks let the
correlator run one carrier-sector ahead of it and no further, so the
correlator keeps its own pace only while::

    4 x T_field <= 2 x LANES x T_corr

At LANES = 2 the lanes set the pace. A lane needs 4 x 33,125 = 132,500 cycles
a timeslot and the correlator 4 x 16,632 = 66,528, so a carrier-sector leaves
the lanes every 33,125 cycles and the correlator waits for a free bank about
half the time. The interval between carrier-sectors then measures the lanes,
so the correlator's timeslot figure is its own busy time for one
carrier-sector, which CORR_MAX reports (16,632 cycles in the workload run).
LANES = 3 is paced by the lanes as well, one carrier-sector every
``2 x T_field / 3`` cycles, about 22,000.

At LANES = 4 the bound reads ``T_field <= 2 x T_corr``. The measured figures
meet it by 2 x 16,632 - 33,125 = 139 cycles a field, so the correlator sets the
pace and a lane waits briefly for its next carrier-sector. The bound only says
which unit sets the pace. The subframe stays within its limit either way, as
shown below, so it puts no further limit on the lane.

A subframe carries three timeslots, so at LANES = 2 the correlator handles 12
carrier-sectors and every lane solves 12 fields. The lanes set the pace, so the
last lane starts after two correlations and then solves its 12 fields without a
gap::

    2 x 16,632 + 12 x 33,125 = 430,764 cycles

The reciprocals and the last output records add a few hundred cycles to that,
and the workload run took 431,258 cycles for its subframe (four
carrier-sectors in each of three timeslots).

At LANES = 4 the correlator handles 24 carrier-sectors and every lane solves
12 fields. With the correlator setting the pace, the last carrier-sector's two
fields follow the last correlation::

    24 x 16,632 + 2 x 33,125 = 465,418 cycles

At the unit limits the subframe takes at most the larger of
24 x 17,000 + 2 x 34,500 = 477,000 cycles (correlator's pace) and
4 x 17,000 + 12 x 34,500 = 482,000 cycles (lanes' pace). The schedule model,
which is written for LANES = 4 at the unit limits, gives 483,585 (see the
reference model's description, section Schedule).

All are under the 625,000 cycles of a 5 ms subframe at 125 MHz. The last
field 1 of a subframe follows the field 1 before it at once (see the interface
specification, section Front-end link), so the last lane does not wait for
the next subframe's traffic.

Budgets
~~~~~~~

The figures as built are those of the workload runs on the RTL (at LANES = 2,
and at LANES = 4 where a row says so) and, for the layout, of the run records
*Floorplan at 60% with stacked banks* and *Four-lane floorplan*.

================================  ==========================  =====================
item                              limit                       as built
================================  ==========================  =====================
correlator, one carrier-sector    17,000 cycles               16,632 cycles
lane, one field                   34,500 cycles               33,125 cycles
subframe, 12 carrier-sectors      625,000 cycles              431,258 cycles
subframe, 24, LANES = 4           625,000 cycles              465,374 cycles
die                               under 7 mm2, 1.5 to 1.7:1   4.559 mm2, 1.583:1
die, LANES = 4                    under 7 mm2, 1.5 to 1.7:1   6.795 mm2, 1.584:1
SRAM read paths, routed           8.0 ns                      +1.21 ns slack or more
================================  ==========================  =====================

Number widths
-------------

Every sum in the block is exact up to the point where the formats above round
it. A product of two 12-bit samples has components of at most 2 x 2048^2 =
2^23, and a product of a 12-bit coefficient and a 16-bit iterate at most
2 x 2048 x 32768 - 2048 = 2^27 - 2^11. The widths follow from these bounds.

=============  ==============  ================================================  ===========
value          width           largest magnitude                                 bits needed
=============  ==============  ================================================  ===========
``P0[a]``      exact           31 x 2^23 = 260,046,848 < 2^28                    29 signed
``P1[a]``      exact           15 x 2^23 = 125,829,120 < 2^27                    28 signed
``D[k]``       32 unsigned     8 x 31 x 2 x 2048^2 = 2,080,374,784 < 2^31        31
``den``        33 unsigned     ``D + L`` < 2^31 + 2^32 < 2^33                    33
``sh``         6               ``z + 2`` <= 34                                   6
``acc``        36 signed       2^23 + 47 x (2^27 - 2^11) = 6,316,525,568 < 2^33  34 signed
``acc x m``    exact           < 2^33 x 2^16 = 2^49                              50 signed
=============  ==============  ================================================  ===========

``acc`` therefore has two bits of headroom and ``D`` one.

Memories
--------

==================================  ================  ================  =====  ==========
macro                               use               size (um)         count  area (mm2)
==================================  ================  ================  =====  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist     response buffer   685.49 x 219.77   2      0.301
RM_IHPSG13_1P_256x48_c2_bm_bist     coefficient bank  596.48 x 118.78   4      0.283
RM_IHPSG13_1P_512x64_c2_bm_bist     iterate store     784.48 x 191.34   2      0.300
total                                                                   8      0.885
==================================  ================  ================  =====  ==========

The sizes are those of the kit's LEF files, and the counts are for LANES = 2.
Every lane adds two banks and a store, so the four-lane block takes 14 macros
(1.468 mm2).

The lane count was set from the first synthesis of the full RTL (run record
*First synthesis and the choice of LANES*). A lane came to about 28,700
instances, where the plan had allowed 17,000, and the block to 86,512 at
LANES = 2, 115,187 at LANES = 3 and 143,873 at LANES = 4. Two lanes come
closest to the block's target of about 100,000 instances, and the final
two-lane layout held 104,159 cells without fill at release 1.0. The lane area
recovery of release 1.1 took a lane to about 26,600 cells and 5,090 flops, the
two-lane block to 82,255 synthesized instances and 97,801 placed cells, and a
LANES = 4 synthesis to 135,759 instances, whose outline is derived under
Outline.

Read paths
~~~~~~~~~~

A macro read is a one-cycle path from the macro's clock pin to the capture
flops at its pin edge, and the macro's clock-to-output takes most of the
8.0 ns. The figures below are read from the kit's slow-corner Liberty files
(1.08 V, 125 C) at a clock transition of 0.107 ns and a load of 10 fF, rising
output (falling is about 0.12 ns faster). The margin is what is left of the
period after the 0.24 ns uncertainty, the 5% late derate on the macro and the
0.32 ns setup of a scan flop (``sg13g2_sdfrbp_1`` at the fastest transitions in
the cell library, 0.35 ns falling). It has to cover the wire to the capture
flop and the clock skew between the macro and that flop.

==================================  ==============  ==============  =======  ======
macro                               clock to out    whole table     derated  margin
==================================  ==============  ==============  =======  ======
RM_IHPSG13_1P_256x48_c2_bm_bist     5.32 ns         5.15-5.57 ns    5.59 ns  1.85 ns
RM_IHPSG13_1P_512x64_c2_bm_bist     6.48 ns         6.31-6.73 ns    6.81 ns  0.63 ns
RM_IHPSG13_2P_512x32_c2_bm_bist     6.62 ns         6.45-6.86 ns    6.95 ns  0.49 ns
==================================  ==============  ==============  =======  ======

At the slowest clock transition in the table (0.595 ns) the two-port takes
6.72 ns even at the lightest load, 7.06 ns derated, which leaves 0.38 ns. The
two-port and the store therefore have no room for logic before the capture
flop, which sits at the pin edge. The macros take their clock from a branch of
their own, about 0.9 ns ahead of the registers at the slow corner (see Clocks,
resets and scan), and every read gains that much. In the routed layout the
reads keep +1.23 ns (response buffers), +1.40 ns (iterate stores) and
+1.63 ns (banks) of slack at the slow corner (run record *Worst paths by
group*).

The macro inputs have negative setup (-0.07 to -1.27 ns) and a large hold. At
the fastest transitions in the slow files the hold is 0.85 ns on the address,
0.37 to 0.41 ns on ``A_WEN``, ``A_REN`` and ``A_MEN``, and 1.08 ns (256x48),
1.05 ns (512x64) and 1.03 ns (two-port) on the data. It grows with the clock
transition, to 0.92 ns on the address at 0.19 ns. The wrappers' input flops sit
beside the pins and see the clock about 0.9 ns after the macros, which covers
this hold, and the negative setup makes the late launch free. Hold repair
takes care of what is left. The fast corner uses the macros' 1.32 V, -55 C
files with the cells' 1.32 V, -40 C library, the nearest pair in the kit. The
macros' hold there is 0.34 ns on the address and 0.40 to 0.42 ns on the data.
After routing the worst hold in the block is a bank's data input, at
+0.076 ns at the fast corner (sign-off run of the base revision).

Units and their interfaces
--------------------------

All units run on ``clk`` and are reset by the synchronized core reset
``core_rst_n`` (active low), except the register port, which runs on
``clk_reg``. Each handshake below moves a transfer when valid and ready are
both 1 at a rising edge.

==================  ====================================================================
module              contents
==================  ====================================================================
jd_solver           top: units, reset synchronizers, status counters, scan ports
jd_input_unit       link framing and record rules, response and field routing
jd_correlator       response buffer (two ``jd_sram_2p_512x32``), four complex MACs,
                    diagonal accumulators and holding register, coefficient bus master
jd_reciprocal       64 reciprocals per carrier-sector from the holding register
jd_lane             one sweep lane: bank controller and two ``jd_sram_1p_256x48``,
                    iterate store ``jd_sram_1p_512x64``, coefficient cache, window,
                    two complex MACs, write-back, output queue
jd_output_unit      takes the lane queues in turn onto the output link
jd_reg_port         registers on ``clk_reg`` and the configuration and status crossings
jd_passthrough      the two downlink register stages
jd_sram_*           macro wrappers (see Memory wrappers)
jd_clock_gate       wrapper around ``sg13g2_slgcp_1``: ``clk``, ``enable``,
                    ``test_enable`` in, ``gated_clk`` out
jd_sync             two-stage synchronizer of one bit, with reset
jd_reset_sync       asynchronous-assert, synchronous-release reset, bypassed
                    (held inactive) by ``test_mode``
==================  ====================================================================

Input unit to correlator (responses):

* ``rsp_valid``, ``rsp_ready``, ``rsp_data[47:0]`` (one payload beat),
  ``rsp_first`` (first beat of an antenna record), ``rsp_last``,
  ``rsp_sector[3:0]``, ``rsp_antenna[2:0]`` (valid with every beat).
* ``rsp_break`` (one-cycle pulse): the set that the input unit is loading is
  broken. If the correlator is still on that set, it finishes the antenna it
  holds, does not complete the bank and signals ``bank_abort`` for it. When
  the next set starts is given under Schedules, in section Correlator.

Only records that pass the record rules reach the correlator, so the
correlator sees antennas 0 to 7 of one carrier-sector in order, or a break.

Input unit to lane ``l`` (matched-filter values):

* ``mf_valid[l]``, ``mf_ready[l]``, ``mf_data[47:0]`` (two values, first in
  [23:0]), ``mf_first``, ``mf_last``, ``mf_bank``, ``mf_field``.
* ``mf_abort[l]`` (pulse): the record broke, and the waiting area is emptied.
* ``wait_free[l]`` from the lane: the waiting area can take a record.
* ``field_lost[l]``, ``field_lost_bank`` (pulse): the bank's missing fields are
  lost, and the lane releases the bank once it has solved the fields it holds.

Correlator and reciprocal unit to lane ``l`` (coefficient bus, shared):

* ``cbus_valid[l]``, ``cbus_ready[l]``, ``cbus_bank``, ``cbus_addr[7:0]``,
  ``cbus_data[47:0]``, ``cbus_acc`` (add to the stored word).
* ``bank_claim[l]``, ``bank_complete[l]``, ``bank_abort[l]`` pulses with
  ``bank_sel`` and ``bank_sector[3:0]``, and ``bank_empty[2l+b]`` from the
  lanes.
  The correlator claims an empty bank before the first write of antenna 0, and
  signals complete after the last reciprocal word has been accepted. The lane
  finishes all accepted bus writes before it reads a completed bank.

Lane to output unit: ``oq_valid[l]``, ``oq_ready[l]``, ``oq_data[47:0]`` in
the output link's format. A lane starts a row of the final sweep only when its
queue has room for that row's record, so back-pressure stops the lane between
rows.

Configuration (core shadows, from ``jd_reg_port``): ``cfg_load[0..3]`` (32
bits each), ``cfg_mask[15:0]`` and ``cfg_valid`` (1 once a configuration has
arrived since the core reset).

Status events to the counters in ``jd_solver``: ``ev_drop`` and ``ev_lost``
(input unit), ``ev_field_done[l]`` with ``field_cycles[l]`` (lane),
``ev_corr_done`` with ``corr_cycles`` (correlator).

Bank states in a lane: empty, filling (claimed), ready (complete), solving.
The lane solves a ready bank's field 0 and then its field 1, each once it is
in the waiting area, and returns the bank to empty after field 1, or after a
loss once it has solved the fields it holds. Its two banks are used in turn,
in the order they were claimed.

Clocks, resets and scan
-----------------------

``clk`` (8.0 ns) clocks everything but the register port, which runs on
``clk_reg`` (20.0 ns). The two clocks are asynchronous. In shift mode
(``scan_en`` = 1, ``test_mode`` = 1) both run at 40.0 ns. Setup uncertainty is
3% of the period (0.24 ns on ``clk``, 0.6 ns on ``clk_reg``, 1.2 ns in shift)
and hold uncertainty 0.05 ns.

``clk`` enters at the south edge at the foot of the spine (Metal4, 1,361.7 um
from the west edge). The tree is built of the kit's buffers alone. A
``sg13g2_buf_16`` beside the pin drives a trunk of five more levels of
``sg13g2_buf_16`` (1, 2, 5, 13 and 13 cells), which spreads over the die. Below
it, levels of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` reach about 600 leaf
buffers of ungated registers, and a few ``sg13g2_buf_1`` pad the shorter
branches. The clock gates hang off the trunk 1.1 to 1.5 ns after the pin,
and each drives a subtree of one or two levels of its own. At release 1.0 the
tree had 3,670 buffers for 19,934 registers and 365 gates, and a register saw
10 to 12 levels. Since the lane area recovery it has 3,207 buffers for 16,522
registers and 325 gates (release 1.1 sign-off run). The clock nets are routed on Metal2 to Metal5
with the default width and spacing, because timing repair after the tree
stopped on the non-default rules. Crosstalk is not analysed, on the clock nets
or on any other net.

The macros' clock pins are left off that tree and fed by a branch of their own
from the clock pin: ten ``sg13g2_buf_8`` at a fanout of at most four, with one
beside each macro. That lead covers the macros' hold of about 1 ns on their
inputs and gives each read the same time back (see Read paths). ``clk_reg``
serves only the register port in the south band, through 73 buffers in five or
six levels.

The tree as built (``make clock-skew`` on the layout of the release 1.1
sign-off run of the base revision) reaches the registers at these times after
the pin, midway between early and late arrival. Sign-off's own mean arrival
for ``clk`` is 1.92 ns at the slow corner, 1.23 ns at the typical one and
0.84 ns at the fast one.

=======  ========  =====================  =====  ==================
corner   clock     insertion (min-max)    mean   skew
=======  ========  =====================  =====  ==================
slow     clk       1.674-1.957 ns         1.797  0.282 ns
slow     macros    0.969-1.022 ns         0.998  0.775-0.828 ns lead
slow     clk_reg   0.758-0.822 ns         0.781  0.064 ns
fast     clk       0.751-0.851 ns         0.798  0.100 ns
fast     macros    0.431-0.472 ns         0.454  0.326-0.367 ns lead
fast     clk_reg   0.326-0.353 ns         0.336  0.028 ns
=======  ========  =====================  =====  ==================

In the four-lane block ``clk`` enters at the south edge 1,620.96 um from the
west edge, below the spine, and the same kind of tree spreads over a die of
3,280.32 x 2,071.44 um, whose farthest registers lie about 3.7 mm from the
pin. The 14 macros hang on a branch of 18 ``sg13g2_buf_8``. From ``make
clock-skew`` on the third four-lane layout, the one with a tie cell beside
every constant input (run record *Four-lane floorplan*):

=======  ========  =====================  =====  ==================
corner   clock     insertion (min-max)    mean   skew
=======  ========  =====================  =====  ==================
slow     clk       1.866-2.156 ns         1.977  0.290 ns
slow     macros    1.143-1.651 ns         1.339  0.326-0.834 ns lead
slow     clk_reg   1.013-1.057 ns         1.043  0.044 ns
fast     clk       0.837-0.963 ns         0.884  0.126 ns
fast     macros    0.496-0.719 ns         0.600  0.165-0.388 ns lead
fast     clk_reg   0.435-0.462 ns         0.449  0.026 ns
=======  ========  =====================  =====  ==================

The macro branch spans the whole die at four lanes, so its lead over the
registers is smaller and more spread than at two lanes. Hold repair covers
what the lead no longer does on the macros' inputs.

The insertion is set by distance and by the gates. The farthest registers lie
about 3 mm (Manhattan) from the pin, which takes the trunk about 1.2 ns at the
slow corner, and a gated branch adds the gate and its subtree on top. Trees
with inverters, with a bound on the cluster diameter, with longer or shorter
buffer spacing and with other slew aims were tried (run record *Clock tree
insertion*). The best came 0.27 ns earlier but with 60 ps more skew and 0.4 ns
less setup slack on the macro reads, so the buffer tree stays.

Registers with an enable are clock-gated through ``jd_clock_gate``, a wrapper
around the kit's latch-based gate ``sg13g2_slgcp_1``. Its ``test_enable`` is
``scan_en``, so every gate is open while the chains shift. A gate sees the
clock earlier than the registers it feeds, which shortens the path to its
enable, so gates are placed beside their registers.

Crossings
~~~~~~~~~

Only the configuration, the status snapshot and the resets cross between
``clk`` and ``clk_reg``. A single control bit crosses through ``jd_sync`` (two
stages). The configuration (LOAD0 to LOAD3 and MASK, 144 bits) and the status
snapshot (DROPS, FIELDS, CORR_MAX and FIELD_MAX, 128 bits) cross as bundles.
The sending side holds a bundle stable while a four-phase request and
acknowledge pair, each bit through ``jd_sync``, moves it. The receiving side
captures the bundle only after it has seen the synchronized request, by which
time the bundle has been stable for at least two of its cycles, so the bundle's
bits need no synchronizer. Each half of a handshake is reset by its own
domain's reset. A reset on either side therefore returns the pair to idle, and
a request that is still raised when the other side leaves reset is served then.

Resets
~~~~~~

``rst_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through ``jd_reset_sync`` in their own domain. Its two stages release
the logic on the second rising edge of the clock after the pin rises, and the
synchronized core reset is ``core_rst_n``. In test mode ``jd_reset_sync`` holds
its output inactive. Control state is reset asynchronously. Datapath registers
that are always written before they are read may go without a reset, and the
two pass-through stages have none, because the downlink must keep flowing
through a core reset. What each reset does at the ports is given in the
interface specification, section Resets.

Scan
~~~~

Every flop is a scan flop, in 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. A chain stays within one clock domain, so one chain holds
the register port's flops and fifteen chains of balanced length hold the
core's. The
two stages of a synchronizer are stitched one after the other, first stage then
second, so that the first stage drives nothing but the second, and no chain
ends on a first stage (it would then drive ``scan_out`` as well). The core's
chains hold 1,101 or 1,102 flops each at two lanes and 1,791 or 1,792 at four,
and the register port's chain 339 at both. In shift mode
``test_mode`` holds the synchronized resets inactive and ``scan_en`` opens every
clock gate. The reset synchronizers' own flops are scan flops that ``rst_n``
and ``rst_reg_n`` clear, which is why both pins must be held at 1 while the
chains shift. The shift constraints set them to 1. A shift simulation through
every chain checks the stitching.

Floorplan
---------

The block is laid out along its data flow, from the front end in the north to
the output link in the south, with the lanes side by side in bands between
them: one band at two lanes, as described here, and two at four lanes (see
Four-lane floorplan). Signals may use Metal1 to Metal5. Every macro blocks Metal1 to
Metal4, and Metal5 runs east-west, so a signal can cross a macro only
east-west on Metal5. North-south traffic therefore runs in a spine 150 um wide
down the middle of the block, which no macro enters. The floorplan as built is
that of the run record *Floorplan at 60% with stacked banks*, and the figures
below are taken from it. Release 1.1 keeps this floorplan, its bands and its
pins, with less cell area in the lane bands (see Outline).

=========  ==========  ==============================================================
band       height      contents
=========  ==========  ==============================================================
north      374.2 um    The two response macros at the north edge, one either side of
                       the spine, with their pins facing south. The front-end link
                       enters the north edge through the gap between them. The input
                       unit, correlator and reciprocal unit fill the 134.5 um below
                       the macros and the spine.
lanes      1,175.6 um  Lane 0 west of the spine and lane 1 east of it. A lane's macros
                       stand at the core's outer edge, its two banks stacked at the top
                       of the band and its store at the bottom. The lane logic fills
                       the rest of the half, from the macros to the spine.
south      102.1 um    No macros from edge to edge. The pass-through crosses the block
                       here, beside the output unit, the register port and its
                       synchronizers. The output link, register port, clock, reset
                       and test pins are on the south edge.
=========  ==========  ==============================================================

All the macros' signal pins lie on their Metal2 bottom edge in the LEF, so the
orientation sets the pin side. Every macro has a halo of 20 um on all four
sides.

=================  =========  =============================================  ===========  =====
macro              per lane   place                                          orientation  pins
=================  =========  =============================================  ===========  =====
response buffer    (2 total)  north edge, either side of the spine           R0           south
coefficient bank   2          top of the lane band at the core's outer       R0           south
                              edge, bank 1 above bank 0 with an 80 um
                              channel between them
iterate store      1          bottom of the lane band at the outer edge      MX (FS)      north
=================  =========  =============================================  ===========  =====

Bank 1's wrapper sits in the channel between the two banks. Bank 0 and the
store face one another across the lane channel of 586.7 um, and beside the
store 443.4 um of the lane's half remain for logic. The coefficient bus
reaches the bank pins from the spine through the open ends of the channels.

For the first placements each lane's logic is kept in its own half of the lane
band, because the placer, which sees only distance, otherwise spreads it north
of the banks (run record *Lane bands and bank-row gaps*). Synthesis names only
the registers by their module, so every gate takes the lane of the nearest
register reached through nets of at most 24 pins. The regions are removed
before repair adds buffers, which belong to no lane.

A strip of 100 x 20 um at the middle of each store's pin edge, just outside the
halo, is capped at 50% density, and the placer leaves it empty. It was first
meant for the change order's gates; since release 2.1 those gates are spare
cells of a write-back group at each lane's write-back registers (section Spare
cells), and the strip is general room for the wires at the store's data pins.

The spine carries the coefficient write bus and the matched-filter bus from
the north band to both lanes, the output queues south to the output unit, the
configuration north from the register port, and the status events.

The south band is the pass-through's corridor. Each of its 193 bits has its
pins on Metal3 at the same height on the west and east edges, one track
(0.42 um) above the bit before, so the bus runs straight across the band.
Nothing pulls the two register stages toward the edges, because every place on
the line between the pins gives the same wire length, so each stage is kept in
a pocket at its end of the band for the first placements. Every functional
port but ``reg_addr[1:0]``, which no logic reads, has a buffer, which also gives
hold repair a cell to work on
at the pass-through inputs. ``scan_en`` and ``test_mode`` each drive one
buffer placed beside the pin (``sg13g2_buf_8`` and ``sg13g2_buf_4``), which
drives the rest, so that each pin loads the chip with one cell input. The
clocks have no buffer at their pins. The budgets of 4.0 ns in and out leave
8.0 - 4.0 - 0.24 - 0.32 = 3.44 ns from the west pins to the first stage, and
about as much from the second stage to the east pins, so the stages sit at the
edges and the 2.7 mm between them is one buffered cycle of ``clk``.

Outline
~~~~~~~

Utilization is the standard-cell area over the core area less every macro with
its halo on all four sides, and it starts at 60%. The cells are counted as
they will be placed, with every flop already its scan twin, although the
floorplan is made before the scan swap::

    U = A_cells / (W_core x H_core - A_macros_with_halos)

The core keeps an aspect ratio of 1.6. Its width is rounded down to whole site
pairs first, and the height is then taken from the rounded width and rounded
down to whole rows::

    A_core = A_cells / U + A_macros_with_halos
    W_core = sqrt(1.6 x A_core), rounded
    H_core = A_core / W_core (rounded), rounded
    die    = (W_core + 2 x 20.16 um) x (H_core + 2 x 22.68 um)

For the two-lane netlist the cells take 1,928,061 um2 after the scan swap and
the eight macros 1,162,633 um2 with their halos::

    A_core = 1,928,061 / 0.60 + 1,162,633       = 4,376,068 um2
    W_core = 2,646.07 um, rounded to 2,645.76 um
    H_core = 1,653.99 um, rounded to 1,651.86 um  (437 rows)
    die    = 2,686.08 x 1,697.22 um             = 4.559 mm2, 1.583:1
    U      = 1,928,061 / (4,370,425 - 1,162,633) = 60.1%

The bands are set inside that core. A lane band is as high as its lane's cells
need at 60% beside its three macros, in one half of the core less the spine::

    H_lane = (A_lane / U + A_lane_macros_with_halos) / ((W_core - 150 um) / 2)
           = (644,215 / 0.60 + 392,856) / 1,247.88 = 1,175.2 um, 1,175.6 um in rows

The larger of the two lanes (644,215 and 640,901 um2) sets it. The south band
is 100 um rounded up to rows, 102.1 um, and the north band takes the remaining
374.2 um. These are the figures of the release 1.0 netlist, from which the
outline was fixed at RTL freeze. The core keeps its 5,512 sites and 437 rows,
the lane bands their 311 rows, and every signal pin its place, whatever the
netlist's area now is. Rev B keeps the base revision's outline.

Since the lane area recovery of release 1.1 the two-lane cells take
1,698,632 um2 after the scan swap (lanes of 528,941 and 527,174 um2), so the
same core starts at 53.0% instead of 60.1%.

Four lanes
~~~~~~~~~~

The same derivation, applied to a synthesis of the release 1.1 RTL at
LANES = 4 with every flop counted as its scan twin (``make outline-lanes4``),
gives the outline that a four-lane block would take. The 14 macros take
1,948,344 um2 with their halos, the four lanes 525,173 to 532,011 um2 of cells
each and the rest of the block 658,974 um2::

    A_core = 2,769,841 / 0.60 + 1,948,344       = 6,564,746 um2
    W_core = 3,240.92 um, rounded to 3,240.00 um
    H_core = 2,026.16 um, rounded to 2,026.08 um  (536 rows)
    die    = 3,280.32 x 2,071.44 um             = 6.795 mm2, 1.584:1
    U      = 2,769,841 / (6,564,499 - 1,948,344) = 60.0%

Lanes 0 and 1 then share the upper lane band and lanes 2 and 3 the lower one,
each band as high as its largest lane needs::

    H_lane = (532,011 / 0.60 + 392,856) / 1,545.00 = 828.2 um, 831.6 um in rows

With the south band of 102.1 um, the north band keeps 260.8 um, of which the
response macros and their halo take 239.8 um. At release 1.0's lane area the
same derivation gave 3,460.80 x 2,181.06 um (7.548 mm2), over the 7 mm2 that
the chip allows. The four-lane outline was fixed from this derivation at the
four-lane RTL freeze, as 6,750 sites and 536 rows with lane bands of 220 rows,
and it is kept whatever the netlist's area later is.

Four-lane floorplan
~~~~~~~~~~~~~~~~~~~

The four-lane block keeps the two-lane block's rules (macros at the core's
outer edges with their pins facing the logic, a 150 um spine that no macro
enters, the south band free of macros, every macro with a 20 um halo) and
stacks two lane bands instead of one.

=============  ==========  ===========================================================
band           height      contents
=============  ==========  ===========================================================
north          260.8 um    The response macros in the north-west and north-east
                           corners, pins south. The input unit, correlator and
                           reciprocal unit fill the 1,829 um between them, above the
                           spine, and the 21 um of rows below each macro.
upper lanes    831.6 um    Lane 0 west of the spine, lane 1 east of it, each laid out
                           as at two lanes: banks at the top of the band at the outer
                           edge, the store at the bottom.
lower lanes    831.6 um    Lanes 2 and 3 in the same way.
south          102.1 um    As at two lanes: the pass-through, the output unit and the
                           register port, with the output link, register port, clock,
                           reset and test pins on the south edge.
=============  ==========  ===========================================================

At two lanes the north band leaves 134.5 um below the response macros for the
correlator. At four lanes it leaves 21 um, so the macros move to the corners,
and the correlator, with the coefficient-bus queue and bus stage, sits in the
middle of the band. Both buses then start directly above the spine. Below
each response macro stands bank 1 of lane 0 or lane 1. Between the two halos
lie five whole rows (18.9 um), which the
response macro's pins face. The wrapper's capture registers are placed in
those rows next to the pins, and the read data run east or west along them on
Metal3, or on Metal5 once they have left the macro's edge.

The coefficient write bus (58 bits and a valid and a ready for each lane) and
the matched-filter bus (48 bits, its control and a valid, ready and abort for
each lane) run down the spine on Metal2 and Metal4 and turn east or west into
each lane along the lane's channels on Metal3 and Metal5. Each bus is
registered once at its source (the bus stage in the correlator and the
matched-filter output of the input unit) and once in the lane (the bank
controller's accumulate stage and the waiting area). A lane's readies are
decoded from its own registers in a gate or two. The longest runs, to the
registers of lane 2 or 3 beside their banks and their store, are about 1.3 to
1.6 mm down the spine and up to 0.9 mm across the lane, one cycle of ``clk``
with no further stage. The bank handshakes between the correlator and each lane
(``bank_claim``, ``bank_complete``, ``bank_abort``, ``bank_empty``) and the
waiting area's ``wait_free`` and ``field_lost`` follow the same route. Every
layout stage reports the worst setup slack lane by lane between each lane's
registers and those of the bus stage and of the input unit, which covers all
of these signals, in both directions (``*.bus.rpt``). At global routing of the
first layout on the frozen four-lane outline the least was +1.15 ns, on
lane 3's coefficient ready (run record *Four-lane floorplan*).

The pass-through stays in the south band with its pins at the same height on
the west and east edges, as at two lanes. A corridor between the two lane
bands would need height that the derivation does not have, and at the
block's edges the stores of lanes 0 and 1 meet the banks of lanes 2 and 3, so
it would be closed there. The output queues of the upper lanes reach the output
unit down the spine. A write-back strip is kept at each of the four stores as
at two lanes. Rev B does not use the strips: its gates are spare cells of each
lane's write-back group (section Spare cells). The strips stay general room
near the stores.

=================================  ================================
figure                             stacked banks, routed
=================================  ================================
utilization, start                 60.1%
utilization, placed and final      63.0%, 65.8%
worst setup slack, slow corner     +0.916 ns
worst hold slack, fast corner      +0.046 ns
gcell edges over capacity          45 (55 tracks), global routing
router and antenna violations      0, 0
=================================  ================================

The table above is the two-lane block's. An earlier four-lane layout, made
before the lane count was chosen and sized for 60% starting utilization, came
to 3,264.0 x 2,060.1 um (6.72 mm2), inside the ceiling of 7 mm2 (run record
*First layout at four lanes*).

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1 and leaves TopMetal2 to the chip.
The standard-cell rails run east-west on Metal1. Straps on TopMetal1, 2.2 um
wide at a pitch of 75.6 um, run north-south across the whole block and are
its supply pins (VDD and VSS), and the rails connect to them where they cross.
Over each macro, Metal5 straps 2.0 um wide run east-west at a pitch of 30 um,
cross the macro's Metal4 supply pins and connect to them and to the TopMetal1
straps above. VDDARRAY is tied to VDD.

The macros' periphery VDD pins reach only 38.8 um from the pin edge on the
single-port macros and 47.0 um on the two-port, and their VDDARRAY pins cover
the array from 45.5 um (53.4 um on the two-port). A pitch of about 35 um or
less puts a VDD strap over every macro's periphery strip wherever the macro
sits, hence the 30 um. Metal5 is also the only layer on which signals cross
the macros, so the straps are made no denser than that.

Static IR drop is at most 3% per rail (32 mV at the slow corner's 1.08 V), from
the TopMetal1 pins to any cell or macro pin. The sign-off run of the base
revision reported 5.2 mV, or 0.44%, on VDD and 4.8 mV on VSS, with the supply
fed at both ends of every TopMetal1 strap.

The grid's DC current density is held to the kit's limits by
``make current-density``, on the segment currents of sign-off's drop analysis
at the workload's power. Each layer's largest current is taken over the
narrowest shape of that layer in the grid (the 0.44 um rails, the 0.62 um
Metal5 patches of the via stacks, the macros' 2.81 um pins) and each via
array's over its fewest cuts, so the figure is an upper bound. The limits are
the technology LEF's (1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um
on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA on TopVia1), which the
kit's process specification gives for 11 years at 105 C. The rails carry the
highest load, 0.21 mA/um on VDD or 21% of the limit, and every other layer is
under 15% (run record *Current density of the supply grid*).

Dynamic drop is not analysed, and the current density of signal wires is not
checked, since the LEF gives no AC limits. The static figures assume that the
chip's grid holds the TopMetal1 pins at the nominal supply. Decoupling comes only from the cells and the
macros, since the fill cells carry no decap.

Spare cells
-----------

From release 2.1 the base revision carries spare cells, so that rev B, or a
later fix, is made in the metal layers alone and the chip's base masks can be
cut before the change is approved. A spare is an ordinary library gate whose
output is connected to nothing and whose every input is tied low.

Kinds. NAND2, NOR2, AND2 and OR2 (``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1``), an inverter (``sg13g2_inv_1``), MUX2
(``sg13g2_mux2_1``), a buffer (``sg13g2_buf_2``), a delay cell
(``sg13g2_dlygate4sd3_1``) and an antenna diode (``sg13g2_antennanp``). Together
they make any small function, a repeater, a hold fix and an antenna fix. There
is no spare flop. Rev B needs none, and a spare flop would have to be clocked
and stitched into a scan chain in the base revision, which costs clock power,
a tree branch and a scan position for a flop that may never be used. A later
fix that needs state takes a base respin.

Groups. Each lane has a write-back group, and a reserve covers the rest of the
rows.

* A lane's write-back group is centred on the median place of that lane's
  write-back registers (``rounded_i``, ``rounded_q``, ``wb_active``) as
  timing-driven placement left them, not in the write-back strip, which lies
  100 to 400 um from them. It holds at least twice what rev B takes from it in
  a lane: rev B gates 32 iterate bits and builds a tree of five buffers for
  the enable, and where a hold buffer between an iterate register and the next
  scan input also feeds functional loads, that scan input gets a cell of its
  own (section Rev B in metal). The trials took up to seven such cells in one
  lane (run record *Spare cells and rev B in metal*). The group holds 64 AND2,
  10 buffers, 16 delay cells, 8 inverters, 2 each of NAND2, NOR2, OR2 and
  MUX2, and 8 diodes: 114 spares with 188 tied inputs and 24 tie cells.
* The reserve is a grid of small groups at a pitch of 190 um over the core.
  At each grid point whose rows have room within a third of the pitch (63 um),
  a group of one spare of each kind is placed (nine spares, 15 tied inputs, two
  tie cells). Points deep inside a macro and its halo get none, and points near
  a macro's edge take the nearest free rows.

Counts and share. The pitch and the share are set together, so that every
reserve group holds each kind once. A reserve group is 11 cells with its ties.
At four lanes the core (3,240 x 2,026 um) less the macros and halos leaves
about 4.6 mm2 of rows, which at a pitch of 150 um is about 205 groups. A share
of 1% of the 174,600 placed cells, less the four write-back groups (552
cells), leaves 5.8 cells a group, fewer than the nine kinds. At 190 um the
grid over the core has 187 points at four lanes, of which 161 find rows within
63 um (126 and 120 at two lanes). Points near macro edges find room, so the
groups come to more than the 127 that 4.6 mm2 / (190 um)^2 gives, and the
spares are 1.3% of the placed cells at four lanes and 1.5% at two (table
below).

Ties. A group's tied inputs share tie cells (``sg13g2_tielo``) placed inside
the group, in nets of at most eight inputs, which is sign-off's fanout limit.
Every input of a cell is on one tie net, and each tie cell stands beside the
inputs it drives. The tie cells count in the spare share.

Fixed. The spare stage (``flow/spares.tcl``) runs after timing-driven
placement and before the port buffers, repair and the clock tree. It finds
the rows' free stretches (rows as cut around the macros, less placement
blockages and fixed cells) and places each group in the nearest box of rows
that holds it. Spares and tie cells are placed fixed, and the cells and their
tie nets are marked do-not-touch after they are connected, so that no later
repair, resizing, buffering, legalization, clock tree or fill touches them.
The repair round on the routed wires also leaves them alone, since it only
places cells that it added or resized.

The write-back strip stays general room in front of each store's pin edge, as
before, with its density cap; the floorplan check now also holds it free of
spares.

Cost. The figures below are from the spare stage and ``make check-spares`` on
the layouts of commit 01c3e55. Utilization is taken over the rows outside the
macros and their halos (3.21 mm2 at two lanes, 4.62 mm2 at four), and leakage
from the typical library.

================================  ================  ================
figure                            two lanes         four lanes
================================  ================  ================
spare and tie cells               1,596             2,323
write-back groups, cells each     2, 138            4, 138
reserve groups, cells each        120, 11           161, 11
share of the placed cells         1.5% of 105,281   1.3% of 174,587
area                              14,747 um2        21,468 um2
utilization of the rows           +0.46 points      +0.47 points
leakage, typical corner           0.21 uW           0.31 uW
================================  ================  ================

The own check ``make check-spares`` holds the base layout to this: the kinds
and counts of each group, every input on a tie net of its own group, no output
connected, tie nets of at most eight inputs and only spare loads, and every
spare and tie cell fixed. It fails on a tie net of nine, on a reserve group
without its MUX2 and on a missing DEF (``make check-spares-bad``).

Rev B in metal
--------------

Rev B is a script (``flow/eco_revb.tcl``) on the base revision's final
database that connects spares and routes them. No cell is added, removed,
moved or resized, fill and diodes included.

Choosing a spare. Each new gate takes the nearest unused spare of the
function it needs, nearest to the place that the gate serves: the iterate
register for its AND2, the scan input's cell for a scan-hold delay cell or
inverter, the centre of its sinks for a buffer of the enable tree, an even
step along the leg for a repeater, and the gate that breaks an antenna rule
for a diode. A spare is unused while its every input is on a spare tie net
and its output is free.

Connecting. The spare's inputs come off their tie nets and join the signals
of the change: each iterate register drives its AND2, whose output takes the
register's former loads, and ``wb_active`` drives the AND2s through a tree of
spare buffers within the fanout limit of eight, hung from the spare buffer
nearest the register. A leg of that tree longer than 250 um gets spare
buffers at even steps as repeaters, since a size-2 buffer drove 162 fF over
about 800 um at 0.52 ns of slew in the first trial, near the 0.6 ns limit.
Scan inputs keep their path from the register: a scan input fed straight
from the register, or through hold buffers that feed only scan inputs, stays
on the register's output as it is. Where a hold buffer also feeds functional
loads, it goes behind the gate with them, and each scan input behind it gets
a spare of its own on the register's output: a delay cell, or an inverter
where the original path held an odd number of inverters, so that the bit
keeps its polarity. The chains therefore hold the base revision's bits in the
base revision's order, and hold on those paths is checked at sign-off. A tie net that
loses its last input stays on its tie cell with no load: sign-off counts a
cell left with no connection as a removed cell, and rev B removes none.

Routing. The touched nets lose their wires and are routed again by
incremental global and detailed routing on Metal1 to Metal5. The supply
wiring (Metal1 rails, Metal5 and TopMetal1 straps and their vias) is not
touched: sign-off freezes TopMetal1 and TopVia1, and the spare check compares
the two revisions' supply wiring on every layer. The block has no metal fill,
so none has to be redone; the fill cells are base-layer cells and stay.

Antennas and hold, with no cell added. The router cures antenna violations
with metal bridges (layer hops) alone. A violation left after that gets the
nearest unused spare diode, connected to the net at the gate that breaks the
rule, and the net is routed again, for up to three rounds; a violation left
after that stops the script. Hold is met from
the spares alone: the AND2 adds delay on each gated path, and scan inputs keep
a delay cell. The script counts the cells, with their masters, places and
orientations, after the edits, after routing, after each antenna round and at
the end, and stops if any cell was added, removed, moved or resized. Its rule
that no buffer, delay cell or inverter drives nothing exempts a spare, known by
its name prefix, only while every input is still tied, and holds every other
cell, used spares included (``make idle-cells-bad``).

What rev B keeps. Sign-off's ``[frozen]`` table for rev B keeps ports, pins,
pin order, outline, clock tree, placement and ``base_layers`` (the same cells
in the same places, fill too), and the wiring of TopMetal1 and TopVia1. Rev
B's own targets in its configuration are 0 cells added, removed, moved and
resized.

Masks. ``make mask-xor`` compares the two revisions' GDS layer by layer and
fails when a layer below the first metal differs. In this kit those are the
wells (NWell, PWell, nBuLay), Activ, ThickGateOx, GatPoly, the implants (nSD,
pSD), SalBlock and Cont, with the marker and boundary layers; the
interconnect is Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias
between them. On the layouts of commit 01c3e55 rev B changes eight masks at
both lane counts: Metal2 to Metal5 and Via1 to Via4. Metal1 is unchanged,
since the new wires reach the spares' Metal1 pins through Via1.
