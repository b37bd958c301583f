Mirpur-JD joint-detection solver: specification
================================================

The block solves the TD-SCDMA uplink joint-detection system for the eight
carrier-sectors of an eight-antenna site. For each burst it forms the
correlation blocks R0 (diagonal) and R1 (first upper off-diagonal) from the
combined code-and-channel responses, computes the loaded diagonal reciprocals,
and runs four Gauss-Seidel sweeps over the 352 unknowns of each of the burst's
two data fields. The soft symbols of the final sweep leave on the output link.

The top level is ``jd_solver`` with one parameter, ``LANES`` (2 to 4, default
4). Carrier-sector ``c`` belongs to lane ``c mod LANES`` and to coefficient bank
``c div LANES`` of that lane, so the block serves ``2 x LANES`` carrier-sectors.
Everything seen at the ports is specified in the interface document
(``doc/interface.rst``). This page holds the internal formats, memory maps and
schedules that the reference model fixes bit for bit.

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

* ``den = 0``: ``m = 0`` and ``sh = 0`` (the zero-denominator rule; the
  iterate is then zero).
* otherwise, with ``z = floor(log2(den))``:
  ``m = floor((2^(z+16) - 1) / den)``, so ``2^15 <= m <= 2^16 - 1``, and
  ``sh = z + 2``.

The loading table is copied from the register shadows when a carrier-sector's
reciprocals start, so one carrier-sector's 64 reciprocals always use one table.

Sweeps
------

Each field is solved in four sweeps ``s`` = 0 to 3. A sweep runs code by code
(``k`` = 0 to 15) and, within a code, symbol by symbol (``n`` = 0 to 21); each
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

Correlator: per antenna 6 R0 off-diagonal tiles of 31 x 4 cycles, 4 diagonal
tiles of 31 x 3 cycles and 16 R1 tiles of 15 x 4 cycles, 2,076 cycles, 16,608
for eight antennas. Tile switches carry no bubbles. The 16 diagonal sums are
copied to a holding register at the end of antenna 7; the reciprocal unit reads
only the holding register and writes its 32 words in bus cycles that the
correlator leaves free.

Lane: two complex MACs, 24 cycles a row (16 at ``n`` = 0 and 21), 512 a code,
8,192 a sweep, 32,768 for four sweeps, and at most 34,500 a field including
code changes and pipeline fill. The product with ``d[n-1][k]`` is taken last in
each row, so the write-back of row ``n`` is hidden in row ``n + 1``.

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
* ``rsp_break`` (one-cycle pulse): the set in progress is broken. The
  correlator finishes or drops the antenna it holds and does not complete the
  bank; it signals ``bank_abort`` for it.

Only records that pass the record rules reach the correlator, so the
correlator sees antennas 0 to 7 of one carrier-sector in order, or a break.

Input unit to lane ``l`` (matched-filter values):

* ``mf_valid[l]``, ``mf_ready[l]``, ``mf_data[47:0]`` (two values, first in
  [23:0]), ``mf_first``, ``mf_last``, ``mf_bank``, ``mf_field``.
* ``mf_abort[l]`` (pulse): the record broke; the waiting area is emptied.
* ``wait_free[l]`` from the lane: the waiting area can take a record.
* ``field_lost[l]``, ``field_lost_bank`` (pulse): the bank's missing fields are
  lost, and the lane releases the bank once it has solved the fields it holds.

Correlator and reciprocal unit to lane ``l`` (coefficient bus, shared):

* ``cbus_valid[l]``, ``cbus_ready[l]``, ``cbus_bank``, ``cbus_addr[7:0]``,
  ``cbus_data[47:0]``, ``cbus_acc`` (add to the stored word).
* ``bank_claim[l]``, ``bank_complete[l]``, ``bank_abort[l]`` pulses with
  ``bank_sel`` and ``bank_sector[3:0]``; ``bank_empty[2l+b]`` from the lanes.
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
