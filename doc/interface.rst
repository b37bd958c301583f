Mirpur-JD interface
===================

This page specifies what is seen at the ports and registers of ``jd_solver``,
fully enough to verify the block from. Formats inside the block are given in
the block specification.

Ports
-----

==================  =====  ======  =========  ==============================================
port                dir    width   clock      use
==================  =====  ======  =========  ==============================================
clk                 in     1       -          core clock, 8.0 ns
rst_n               in     1       clk        core reset, active low, asynchronous assert
clk_reg             in     1       -          register port clock, 20.0 ns
rst_reg_n           in     1       clk_reg    register port reset, active low
fe_data             in     48      clk        front-end link data
fe_sop              in     1       clk        start of record
fe_valid            in     1       clk        beat valid
fe_ready            out    1       clk        beat accepted when valid and ready
dm_data             out    48      clk        output link data
dm_valid            out    1       clk        beat valid
dm_ready            in     1       clk        beat taken when valid and ready
reg_req             in     1       clk_reg    request, held until acknowledged
reg_we              in     1       clk_reg    write (1) or read (0)
reg_addr            in     16      clk_reg    byte address, 32-bit aligned
reg_wdata           in     32      clk_reg    write data
reg_ack             out    1       clk_reg    one-cycle acknowledge
reg_rdata           out    32      clk_reg    read data, valid with reg_ack
dl_west_data        in     192     clk        downlink bus from the modulator
dl_west_valid       in     1       clk        downlink valid
dl_east_data        out    192     clk        downlink bus to the antenna interface
dl_east_valid       out    1       clk        downlink valid
scan_en             in     1       -          scan shift enable
test_mode           in     1       -          test mode, holds the synchronized resets inactive
scan_in             in     16      -          scan chain inputs
scan_out            out    16      -          scan chain outputs
==================  =====  ======  =========  ==============================================

In shift mode (``scan_en`` and ``test_mode`` at 1) ``rst_n`` and ``rst_reg_n``
must be held at 1 as well, because the reset synchronizers' own flops sit in the
scan chains and the reset pins clear them.

Front-end link
--------------

A beat moves when ``fe_valid`` and ``fe_ready`` are both 1 at a rising edge of
``clk``. A beat that has not moved may be changed or withdrawn. A record is a
header beat, marked by ``fe_sop``, followed by its payload beats with
``fe_sop`` low.

Header beat:

========  ==========================================================
bits      field
========  ==========================================================
47:44     kind: 0 response, 1 matched-filter field, others malformed
43:40     carrier-sector ``c``
39        field ``f`` (matched-filter records)
38:36     antenna ``a`` (response records)
35:0      reserved, ignored
========  ==========================================================

Payload beats carry two samples: the first in bits [23:0] (I [11:0], Q
[23:12]) and the second in bits [47:24] (I [35:24], Q [47:36]).

* A response record has 248 payload beats: the 496 samples
  ``b[a][k][t]`` in the order ``31k + t``.
* A matched-filter record has 176 payload beats: the 352 values ``y[n][k]``
  in the order ``22k + n`` (code by code).

The front end sends, for each carrier-sector ``c`` in turn: the responses of
``c`` (antennas 0 to 7), field 0 of ``c``, then field 1 of ``c - 1``. After the
last carrier-sector of a subframe, or before any pause in traffic, it sends
that carrier-sector's field 1 immediately after the preceding carrier-sector's
field 1. A carrier-sector without a burst is left out, and the carrier-sector
before it then ends as before a pause.

Record rules (every dropped record is counted in DROPS):

* Out of reset, or after a malformed record, the input unit drops beats until
  the next ``fe_sop``. A payload beat with ``fe_sop`` low outside a record is
  dropped. An ``fe_sop`` inside a record ends that record as malformed and
  starts a new one.
* Records for a carrier-sector at or above ``2 x LANES``, and headers of an
  unknown kind, are accepted and dropped with their payload. A dropped
  response or field record ends after its 248 or 176 payload beats, and a
  record of unknown kind at the next ``fe_sop``.
* Responses are taken only as a complete set, antennas 0 to 7 of one
  carrier-sector in order. Antenna 0 starts a set. Any other response record
  for a carrier-sector below ``2 x LANES`` that is not the next antenna of the
  set in progress is dropped, and breaks that set: its bank is not marked
  complete and its fields are refused.
* A malformed response record, and an antenna 0 that starts while a set is in
  progress, also break the set in progress.
* A field record is taken only for a carrier-sector whose eight responses all
  arrived, field 0 first. Otherwise it is dropped.
* Each field of a set is taken once. A second record of a field that was
  already taken is dropped.
* When a response header for a carrier-sector below ``2 x LANES`` is accepted,
  also one that the set rules drop, each of that lane's two banks whose
  responses all arrived but which still lacks a field, the bank of the header's
  own carrier-sector included, has its missing fields counted as lost and is
  released.
* ``fe_ready`` is 0 while the buffer behind the next beat is full, while the
  core is in reset, and after a core reset until the register port's
  configuration has reached the core.

Output link
-----------

A beat moves when ``dm_valid`` and ``dm_ready`` are both 1. ``dm_data`` holds
at most one symbol; ``dm_data`` and ``dm_valid`` hold while ``dm_ready`` is 0.

========  ==========================================================
bits      field
========  ==========================================================
15:0      d I (16-bit two's complement)
31:16     d Q
32        inactive-code flag (bit ``k`` of the field's mask copy is 0)
36:33     code ``k``
41:37     symbol ``n``
42        field ``f``
46:43     carrier-sector ``c``
47        zero
========  ==========================================================

Within one field the symbols leave code by code, symbol by symbol. Records of
different lanes interleave in a free order, and the fields of one lane leave in
the order in which the lane solves them.

Pass-through
------------

The downlink bus passes through exactly two register stages on ``clk``, so
``dl_east_data`` and ``dl_east_valid`` in cycle ``t + 2`` equal
``dl_west_data`` and ``dl_west_valid`` in cycle ``t``. There is no handshake,
and the valid bit travels like the data. The stages are not reset, so the bus
keeps flowing through either reset. They are scan flops, so in shift mode the
east outputs carry scan data.

Register port
-------------

A request is ``reg_req`` high with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable until the cycle in which ``reg_ack`` is 1; ``reg_rdata`` is valid in
that cycle. ``reg_req`` may rise again in the next cycle. Unmapped addresses
read zero and ignore writes, and are acknowledged.

=======  =================  ====  ===========  ================================
address  name               type  reset        contents
=======  =================  ====  ===========  ================================
0x0000   ID                 RO    0x4A440000   +LANES in bits [3:0]
0x0004   LOAD0              RW    0            loading L[0], 32-bit unsigned
0x0008   LOAD1              RW    0            loading L[1]
0x000C   LOAD2              RW    0            loading L[2]
0x0010   LOAD3              RW    0            loading L[3]
0x0014   MASK               RW    0x0000FFFF   active-code mask, bit k = code k, bits [31:16] read 0
0x0020   DROPS              RO    0            dropped records [15:0], lost fields [31:16]
0x0024   FIELDS             RO    0            fields solved, modulo 2^32
0x0030   CORR_MAX           RO    0            most cycles of one carrier-sector's correlation
0x0034   FIELD_MAX          RO    0            most cycles of one field's solve
=======  =================  ====  ===========  ================================

DROPS, CORR_MAX and FIELD_MAX saturate, and FIELDS wraps. Address bits [1:0]
are ignored. Reads of DROPS, FIELDS, CORR_MAX and FIELD_MAX take a snapshot
from the core. Writes to the read-only registers are ignored and
acknowledged.

Status counters
~~~~~~~~~~~~~~~

DROPS[15:0] counts every record that is dropped after its header beat was
accepted. That covers headers of an unknown kind, carrier-sectors at or above
``2 x LANES``, response records dropped by the set rules, field records that
are refused or repeated, and records ended early by an ``fe_sop``. A run of
payload beats dropped outside a record counts once. DROPS[31:16] counts every
field lost by the loss rule. FIELDS counts fields whose sweep 3 has ended.
CORR_MAX holds the most cycles that one carrier-sector took from the
correlator's first read of antenna 0 to its last bus write of antenna 7, and
FIELD_MAX the most cycles that one field took from the start of sweep 0 to the
write-back of its last iterate, both since the core reset. A snapshot takes all
four counters in one cycle, and an event in that cycle may or may not be in
it.

Configuration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The core works from its own copies of LOAD0 to LOAD3 and MASK. After a write
the register port sends the whole configuration to the core. A transfer that is
already in flight finishes with the values it holds, and the newest values
follow in the next transfer, so the core always ends with the last values
written. Outside resets, the core holds a written value at the latest 16 cycles
of ``clk_reg`` after the write's ``reg_ack``. After a reset, the core holds the
configuration, with any value written during the reset, at the latest 16 cycles
of ``clk_reg`` after the later release.

Each lane copies MASK when it starts a field, so all records of a field carry
flags from one mask. The reciprocal unit copies the loading table when it
starts a carrier-sector's reciprocals, so all 64 reciprocals of a carrier-sector
use one table. A field, or a carrier-sector's reciprocals, that start before the
write's ``reg_req`` rises use the old value. One that starts 16 or more cycles
of ``clk_reg`` after ``reg_ack`` uses the new value, and one that starts in
between may use either.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - resource
     - requests
     - outcome
   * - iterate store port of a lane
     - the sweep's reads and write-back, and waiting-area writes
     - The sweep's reads (window loads and, in sweep 0, ``y``) and the
       write-back go first. Waiting-area writes take the free cycles, and when
       they fall behind, ``fe_ready`` goes to 0. The input unit never writes a
       word that the sweep still has to read, because a record enters the
       waiting area only after sweep 0 of the field before it has ended.
   * - coefficient bank
     - coefficient bus writes and the lane's reads
     - Bus writes go only to a bank that was claimed while empty, and the lane
       reads only a complete bank, after it has done every bus write that it
       accepted. The two never meet on one bank.
   * - one word of a bank
     - accumulated writes
     - They are applied in bus order. Each read-add-write finishes before the
       next access to that word, so every write adds to the sum of all earlier
       ones.
   * - coefficient bus
     - correlator and reciprocal unit in one cycle
     - The correlator goes first, and the reciprocal unit waits for a free
       cycle.
   * - response buffer macro
     - input unit writes and correlator reads
     - They never use one macro at once. The input unit writes antenna ``a``
       into macro ``a mod 2`` only after the correlator has finished the
       antenna before it in that macro, and ``fe_ready`` is 0 until then.
   * - MASK copy of a lane
     - a write and the start of a field
     - A write takes effect from the lane's next field. At the boundary either
       value is correct (see Configuration in the core).
   * - loading table copy
     - a write and the start of a carrier-sector's reciprocals
     - A write takes effect from the next carrier-sector. At the boundary
       either value is correct.
   * - configuration transfer
     - a register write while a transfer is in flight
     - The transfer finishes with the values it holds, and the newest values
       follow in the next transfer.
   * - status snapshot
     - a counter event in the snapshot's cycle
     - The order is free. The event is counted either way.
   * - output link
     - records of different lanes
     - The order across lanes is free. Within a field the order is fixed, code
       by code and symbol by symbol, and a lane's fields leave in the order it
       solves them.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The minimum length is four cycles of the reset's own clock
(32 ns for ``rst_n``, 80 ns for ``rst_reg_n``). The logic leaves reset on the
second rising edge of its clock after the pin rises, and a reset may start in
any cycle, also in the middle of a transfer.

* ``rst_n`` alone clears the core: all lanes, banks, waiting areas, queues,
  counters and the core's configuration shadows. The pass-through stages are
  not reset. After release the core asks the register port for its
  configuration, and ``fe_ready`` stays 0 until it has arrived.
* ``rst_reg_n`` alone clears the register port's registers to their reset
  values and then sends them to the core.
* Both together do both.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * -
     - ``rst_n`` alone
     - ``rst_reg_n`` alone
     - both
   * - keeps running
     - The pass-through keeps streaming. The register port answers every
       request except status reads.
     - The core, with the configuration it holds until the reset values
       arrive, and the pass-through.
     - The pass-through.
   * - front-end link
     - ``fe_ready`` is 0 from the assertion until the configuration has
       reached the core after release. A record in flight is lost, and after
       release beats are dropped until the next ``fe_sop``, as one run outside
       a record.
     - Not affected.
     - As for ``rst_n``. The configuration is sent once both resets have been
       released.
   * - output link
     - ``dm_valid`` falls with the reset, also while ``dm_ready`` is 0. The
       beat on the link and the rest of its field are lost.
     - Not affected.
     - As for ``rst_n``.
   * - register port
     - Reads of ID, LOAD0 to LOAD3, MASK and unmapped addresses, and all
       writes, are answered. A status read waits until the core is out of
       reset and returns a snapshot taken after the reset.
     - ``reg_ack`` stays 0. A request that is held across the reset is served
       after release as a new request.
     - As for ``rst_reg_n``, and a status read then also waits for the core.
   * - configuration
     - The newest values are sent again after release.
     - The reset values are sent after release.
     - The reset values are sent after both releases.
   * - status counters
     - Cleared.
     - Kept.
     - Cleared.

Four cycles are enough because every flop that a reset clears is cleared as
the reset is asserted, and the other domain's half of each crossing returns to
idle, or serves the request again, by itself. A request made in the first cycle
after a reset ends is held by the requester until it is acknowledged, so it is
served once the synchronized reset has ended.
