Mirpur-JD interface
===================

This page specifies what is seen at the ports and registers of ``jd_solver``,
fully enough to verify the block from. Formats inside the block are in the
specification (``doc/plan.rst``).

Ports
-----

==================  =====  ======  =========  ==========================================
port                dir    width   clock      use
==================  =====  ======  =========  ==========================================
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
test_mode           in     1       -          test mode, holds resets inactive
scan_in             in     16      -          scan chain inputs
scan_out            out    16      -          scan chain outputs
==================  =====  ======  =========  ==========================================

Front-end link
--------------

A beat moves when ``fe_valid`` and ``fe_ready`` are both 1 at a rising edge of
``clk``. A record is a header beat, marked by ``fe_sop``, followed by its
payload beats with ``fe_sop`` low.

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
field 1.

Record rules (all drops are counted in STATUS):

* Out of reset, or after a malformed record, the input unit drops beats until
  the next ``fe_sop``. A payload beat with ``fe_sop`` low outside a record is
  dropped. An ``fe_sop`` inside a record ends that record as malformed and
  starts a new one.
* Records for a carrier-sector at or above ``2 x LANES``, and headers of an
  unknown kind, are accepted and dropped with their payload.
* Responses are taken only as a complete set, antennas 0 to 7 of one
  carrier-sector in order. Antenna 0 starts a set. Any other response record
  that is not the next antenna of the set in progress is dropped, and breaks
  that set: its bank is not marked complete and its fields are refused.
* A field record is taken only for a carrier-sector whose eight responses all
  arrived, field 0 first. Otherwise it is dropped.
* When a response record starts for a carrier-sector of a lane while that
  lane's bank for another carrier-sector still lacks a field, the missing
  field is counted as lost and the bank is released.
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
different lanes interleave in a free order.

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
0x0014   MASK               RW    0x0000FFFF   active-code mask, bit k = code k
0x0020   DROPS              RO    0            dropped records [15:0], lost fields [31:16]
0x0024   FIELDS             RO    0            fields solved, modulo 2^32
0x0030   CORR_MAX           RO    0            most cycles of one carrier-sector's correlation
0x0034   FIELD_MAX          RO    0            most cycles of one field's solve
=======  =================  ====  ===========  ================================

Counters saturate. Reads of the status registers (0x0020 to 0x0034) take a
snapshot from the core.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The minimum length is four cycles of the reset's own clock.

* ``rst_n`` alone clears the core: all lanes, banks, waiting areas, queues,
  counters and the core's configuration shadows. The pass-through stages are
  not reset. After release the core asks the register port for its
  configuration, and ``fe_ready`` stays 0 until it has arrived.
* ``rst_reg_n`` alone clears the register port's registers to their reset
  values and then sends them to the core.
* Both together do both.
