Worst paths by group
====================

The routed ``jd_solver`` signs off with +0.808 ns of setup slack (func, slow)
and +0.076 ns of hold slack (func, fast), but the sign-off record did not say
which paths those are or how close each part of the block comes. We read the
worst setup and hold path of each group of paths, in both modes and at the
slow, typical and fast corners, on the final database
(``build/jd_solver/6_final.odb``) with the parasitics of the last whole
sign-off run (``build/signoff/jd_solver/parasitics``). Rev B's gated
write-back was read the same way on its own database and sign-off run, at the
slow and fast corners in the functional mode.

``make worst-paths`` runs ``flow/worst_paths.tcl`` once per mode and corner.
Each session reads that corner's Liberty, the database, the corner's SPEF and
the mode's SDC (which holds the 5% derate) the way sign-off's timing step
does, and writes one report per group and check with ``report_checks
-format full_clock_expanded -fields {slew cap input_pins}``.
``flow/worst_paths.py`` reads every row of every report and writes
``build/jd_solver/worst_paths/summary.txt``, one line per group, mode, corner
and check with start, end, clock arrivals, cell and wire delay, setup or hold
time and slack. The design-wide worst slack of every session came within
1.3 ps of sign-off's own (for example +0.8067 against +0.8077 ns, func, slow),
which is the difference between our timer and sign-off's on the same path.

Groups
------

===================  ==============================================================
group                paths
===================  ==============================================================
correlator_multiply  into the product registers of the correlator's four MACs
sram_read_*          through the ``A_DOUT``/``B_DOUT`` pins of each macro kind
sram_write_*         into the address, data and enable pins of each macro kind
lane_mac             into every register of the lanes' MACs
writeback            into every register of the write-back
writeback_iterate    from ``rounded_i``/``rounded_q``, the iterate registers
writeback_active     from ``wb_active``, the mask bit of the row
passthrough_*        ``dl_west_*`` to the west stage, west to east stage, east stage
                     to ``dl_east_*``
reg_port             ``clk_reg`` to ``clk_reg``, ports included
reg_to_core          ``clk_reg`` to ``clk`` (set_max_delay 8.0, no hold)
core_to_reg          ``clk`` to ``clk_reg`` (set_max_delay 8.0, no hold)
scan_in, scan_out    from ``scan_in*``, to ``scan_out*`` (shift)
scan_shift           register to register through ``SCD`` (shift)
scan_en              ``scan_en`` to every ``SCE`` pin, unconstrained (shift)
revb_iterate         rev B, through the gates' iterate input
revb_active          rev B, through the gates' mask input
===================  ==============================================================

Setup at the slow corner
------------------------

In the tables, skew is the capture clock's arrival less the launch clock's
(with the derate), so a positive skew helps setup and hurts hold. Cells and
wires are the data path's delay, with the number of cells including the
launching one. Setup uses 0.24 ns of uncertainty on ``clk`` and 0.6 ns on
``clk_reg``, less the reconvergence pessimism. Names are shortened: ``corr``
stands for ``u_correlator``, ``lane0`` for ``gen_lane[0].u_lane``, ``buf0``
for ``u_buffer.g_macro[0].u_macro``, ``bank1`` for
``u_bank_ctrl.g_bank[1].u_bank``, ``store`` for ``u_store_ctrl.u_store`` and
``wb`` for ``u_writeback``, and other ``u_`` prefixes are dropped. The summary
has the full names.

===================  ================================  =================================  ==========  =====  ======  =========  =====
group                start                             end                                cells (n)   wires  skew    setup      slack
===================  ================================  =================================  ==========  =====  ======  =========  =====
correlator_multiply  corr.operand_x0[0]                corr.g_mac[0].mac.product_ii[22]   6.387 (29)  0.039  -0.260  0.340      0.807
sram_read_response   corr.buf1.macro                   corr.buf1.b_rdata[21]              6.936 (1)   0.001  0.730   0.325      1.228
sram_write_response  corr.buf0.a_req_q                 corr.buf0.macro                    1.730 (2)   0.024  -1.112  0.468      4.426
sram_read_bank       lane1.bank1.macro                 lane1.bank1.rdata[22]              6.309 (2)   0.047  0.766   0.541      1.628
sram_write_bank      lane1.bank1.addr_q[7]             lane1.bank1.macro                  1.755 (3)   0.062  -1.115  -0.471     5.299
sram_read_store      lane0.store.macro                 lane0.store.rdata[48]              6.781 (1)   0.000  0.739   0.321      1.398
sram_write_store     lane1.store.wdata_q[61]           lane1.store.macro                  1.966 (3)   0.071  -1.070  -0.633     5.287
lane_mac             lane0.cache.coefficient_q[2]      lane0.mac.product_qi[0][25]        6.440 (32)  0.029  -0.197  0.333      0.856
writeback            lane1.wb.context_m[2]             lane1.wb.low_i[42]                 6.383 (35)  0.044  -0.185  0.329      0.952
writeback_iterate    lane0.wb.rounded_i[9]             lane0.window.iterate_i[9]          3.950 (6)   0.065  -0.233  0.588      2.998
writeback_active     lane1.wb.wb_active                lane1.queue.g_entry[2].stored[32]  0.783 (4)   0.004  -0.307  0.331      6.407
passthrough_in       dl_west_data[145]                 west_stage[145]                    0.792 (1)   0.005  -0.294  0.391      2.267
passthrough_stages   west_stage[28]                    east_stage[28]                     4.317 (3)   0.272  -0.134  0.608      2.483
passthrough_out      east_stage[32]                    dl_east_data[32]                   0.839 (2)   0.003  -0.269  4.000 out  2.701
reg_port             reg_addr[2]                       reg.reg_rdata[15]                  3.259 (11)  0.048  -0.087  0.326      5.668
reg_to_core          reg.cfg_bundle[113]               reg.config_crossing.cfg_load[113]  0.936 (1)   0.013  \-      0.542      6.509
core_to_reg          reg.status_crossing.snapshot[94]  reg.reg_rdata[30]                  1.884 (4)   0.030  \-      0.347      5.739
===================  ================================  =================================  ==========  =====  ======  =========  =====

The input ports' paths also carry their 4.0 ns (pass-through) or 10.0 ns
(register port) budget, and ``passthrough_out`` the 4.0 ns output budget
shown as its setup. The design's worst setup path is the correlator's
multiplier, and it begins like this::

    2.255 ^ u_correlator.operand_x0[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    2.736 ^ u_correlator.operand_x0[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    ...   four buffers (rebuffer8282, fanout23778, rebuffer8281, rebuffer15726)
    4.019 v rebuffer15726/X (sg13g2_buf_1)
    4.562 ^ _079596_/Y (sg13g2_nor2_1)          slew 0.540, 41 fF

Hold at the fast corner
-----------------------

Hold uses 0.05 ns of uncertainty less the reconvergence pessimism. The hold
column is the end's hold time as the report adds it to the required time.

===================  =======================  ==========================================  =========  =====  ======  =========  =====
group                start                    end                                         cells (n)  wires  skew    hold       slack
===================  =======================  ==========================================  =========  =====  ======  =========  =====
correlator_multiply  corr.operand_x[0]        corr.g_mac[3].mac.product_iq[0]             0.296 (3)  0.012  0.085   -0.097     0.309
sram_read_response   corr.buf0.macro          corr.buf0.a_rdata[0]                        2.248 (1)  0.000  0.507   -0.091     1.782
sram_write_response  corr.buf1.a_wdata_q[27]  corr.buf1.macro                             0.217 (2)  0.003  -0.323  0.342      0.151
sram_read_bank       lane0.bank0.macro        lane0.bank0.rdata[33]                       1.804 (1)  0.000  0.529   -0.092     1.318
sram_write_bank      lane1.bank1.wdata_q[25]  lane1.bank1.macro                           0.147 (1)  0.001  -0.349  0.370      0.076
sram_read_store      lane1.store.macro        lane1.store.rdata[6]                        2.212 (1)  0.000  0.542   -0.092     1.712
sram_write_store     lane0.store.wdata_q[3]   lane0.store.macro                           0.203 (2)  0.002  -0.359  0.381      0.133
lane_mac             lane0.mac.product_last   lane0.mac.accumulate_done                   0.138 (1)  0.001  0.096   -0.095     0.119
writeback            lane1.wb.stage2_y[14]    lane1.wb.stage3_y[14]                       0.136 (1)  0.001  0.129   -0.096     0.103
writeback_iterate    lane1.wb.rounded_q[15]   lane1.window.g_slot[3].g_code[3].value[19]  0.163 (1)  0.002  0.083   -0.098     0.171
writeback_active     lane0.wb.wb_active       lane0.queue.g_entry[0].stored[20]           0.200 (2)  0.001  0.127   -0.090     0.136
passthrough_in       dl_west_data[139]        west_stage[139]                             0.147 (1)  0.003  0.089   -0.108     0.123
passthrough_stages   west_stage[184]          east_stage[184]                             0.416 (3)  0.261  0.114   -0.193     0.729
passthrough_out      east_stage[178]          dl_east_data[178]                           0.219 (2)  0.002  0.098   0.000 out  0.128
reg_port             reg_wdata[22]            reg.gen_load[3].value[22]                   0.081 (1)  0.005  0.048   -0.106     0.097
===================  =======================  ==========================================  =========  =====  ======  =========  =====

A count of one cell is the launching register alone, its output wired
straight to the end. The ``writeback_iterate`` hold path is the scan hop
from ``rounded_q[15]`` to the next flop's ``SCD``, which is timed in the
functional mode as well.

Typical corner and the other checks
-----------------------------------

The typical corner falls between the two, and the same groups lead: setup
+3.464 ns (lane MAC) and +3.478 ns (correlator), hold +0.102 ns (bank write),
+0.150 ns (scan shift) and +0.162 ns (write-back). At the fast corner the
lowest setup slack is +3.184 ns (``passthrough_in``, the input budget), and at
the slow corner the lowest hold slack is +0.116 ns (the same bank write as at
the fast corner). Every hold slack in shift mode equals the functional one
within 2 ps. The setup slacks in shift mode grow with the 40 ns period, by
31.0 ns on ``clk`` and 19.4 ns on ``clk_reg`` at the slow corner, except the
crossings, whose 8.0 ns limit is the same in both modes.

SRAM clock lead
---------------

The macros' clock branch reaches their clock pins well ahead of the
registers. The table gives the lead seen by the worst read and write paths,
that is the register's clock arrival less the macro's, with the derate.

=======  ==================  =================  ==================  ==================
corner   read, setup         read, hold         write, setup        write, hold
=======  ==================  =================  ==================  ==================
slow     0.730 to 0.766      1.155 to 1.175     1.070 to 1.115      0.736 to 0.841
typical  0.478 to 0.508      0.747 to 0.771     0.708 to 0.722      0.485 to 0.504
fast     0.333 to 0.350      0.507 to 0.542     0.489 to 0.497      0.323 to 0.359
=======  ==================  =================  ==================  ==================

The macro clock pins see the edge at 1.054 to 1.218 ns at the slow corner and
the registers of these paths at 1.944 to 2.269 ns. The lead gives every read
0.73 to 0.77 ns back, and it is what covers the macros' hold on their inputs
(0.370 ns on a bank's ``A_DIN`` at the fast corner against a lead of
0.349 ns).

Scan in shift mode
------------------

=============  ========  ==========  ==========  ==========  ==============================================
group          check     slow        typical     fast        worst path at the fast corner
=============  ========  ==========  ==========  ==========  ==============================================
scan_in        setup     34.197      34.777      35.088      scan_in[6] to field_count[14]
scan_in        hold      0.456       0.247       0.129       scan_in[3] to lane0 window value[0]
scan_out       setup     33.272      34.205      34.767      lane0.store.rdata[57] to scan_out[1]
scan_out       hold      0.340       0.211       0.124       lane0 window value[31] to scan_out[3]
scan_shift     setup     35.115      36.593      37.436      corr.chip_tile[4] to g_mac[1] result_imag[18]
scan_shift     hold      0.268       0.150       0.080       lane0 cache entry 13 value[1] to entry 7
                                                             value[21]
scan_en        latest    3.542       2.344       1.637       scan_en to g_mac[1] result_imag[18] SCE
scan_en        earliest  1.551       0.842       0.497       scan_en to reg.gen_load[0].value[26] SCE
=============  ========  ==========  ==========  ==========  ==============================================

The scan_en rows are arrivals, not slacks. The SDC holds ``scan_en`` by case
analysis in both modes and gives it no budget, so the script lifts the case
at the end of the shift session and reports the tree without a check. Its
latest leaf, ``scan_en_tree_0_2433`` (``sg13g2_buf_4``), drives 560 fF and
leaves a 1.59 ns slew at the slow corner.

Rev B
-----

The ECO puts an ``sg13g2_and2_1`` between each iterate register and its
loads, with ``wb_active`` fanned out through four ``sg13g2_buf_2`` a lane.
The base columns are the base revision's paths from the same registers.

===========================  ======  ======  ======  ======
paths                        check   corner  base    rev B
===========================  ======  ======  ======  ======
iterate (``rounded_i/q``)    setup   slow    2.998   2.896
iterate                      setup   fast    6.115   6.075
mask bit (``wb_active``)     setup   slow    6.407   1.627
mask bit                     setup   fast    7.239   5.633
iterate, through the gates   hold    slow            1.385
iterate, through the gates   hold    fast            0.477
mask bit, through the gates  hold    slow            2.698
mask bit, through the gates  hold    fast            0.912
===========================  ======  ======  ======  ======

The base revision's worst holds from these registers are the scan hop and the
output queue's flag, which the ECO leaves as they were, so only rev B's own
paths are given for hold. The mask bit lost 4.8 ns at the slow corner, because
it now reaches the window's iterate input::

    3.205 v gen_lane[0].u_lane.u_writeback.wb_active$_DFF_P_/Q   slew 1.050, 203 fF
    3.787 v revb_lane0_active_0_3/X (sg13g2_buf_2)
    4.230 v revb_lane0_gate_i_9/X (sg13g2_and2_1)
    4.977 v rebuffer7323/X (sg13g2_buf_1)                     slew 0.716
    ...   a22oi_1, nand3_1, nor3_1
    7.557 v _108736_/Y (sg13g2_nand4_1)                        slew 1.087
    7.565 v gen_lane[0].u_lane.u_window.iterate_i[9]$_DFF_P_/D

The record *Rev B on the routed layout* gave +2.739 ns for this path from the
flow's own extraction on the earlier layout. With sign-off's parasitics on
the current layout it is +1.627 ns.

What limits each group
----------------------

* Correlator multipliers limit the block (+0.807 ns). About 1.8 ns of the
  6.4 ns data path is the operand register's fan-out to the four MACs (a weak
  inverter, four ``buf_1`` and a ``nor2_1`` at 0.54 ns slew), and the launch
  clock comes 0.26 ns late through the operand's clock gate ``u_x_gate``. If
  it had to move, we would first give each MAC its own copy of the operand
  register (or upsize the fan-out buffers), then take the operand gate's
  branch earlier.
* Lane MACs (+0.856 ns) and the write-back multiply (+0.952 ns) are the same
  kind of path, 32 to 35 cells of partial-product adders behind a
  register's fan-out through chains of ``buf_1`` (about 1.1 ns). The same
  remedies apply. The write-back's multiply could also be split over two
  stages if its five-cycle budget (specification, section Sweeps) has a cycle
  to spare, which we did not check.
* SRAM reads are the macros' clock-to-output (5.6 to 6.9 ns at the slow
  corner), and the clock lead gives them 0.73 to 0.77 ns back. The response
  buffers and stores capture at the pin (one cell), and the worst bank read
  does not. There the repair buffer ``max_cap18912`` (``sg13g2_buf_1``)
  drives 147 fF to ``rdata[22]``, which sits north of the macro 140 um from
  its pin edge, so the wire goes around the macro. That costs 0.74 ns, and
  the slow edge adds 0.2 ns to the flop's setup time. Moving those capture
  flops into the channel below bank 1 would be tried first. This bank read
  (+1.628 ns) is below the +2.27 ns that the specification gives for the
  banks (section Read paths).
* SRAM writes are bound by hold (+0.076 ns, bank data at the fast corner),
  where the macro's hold of 0.370 ns is met by the clock lead and one
  clock-to-output. Next would be hold repair with a larger margin on the
  wrapper's input flops, or a longer lead, which the writes' 4.4 ns of setup
  slack can pay for.
* The pass-through is bound by its port budgets at both ends (+2.267 and
  +2.701 ns setup, +0.123 and +0.128 ns hold at the fast corner). Between the
  stages, a ``sdfrbpq_1`` and two ``inv_1`` drive the 2.7 mm at 1.2 to 1.3 ns
  slew (4.3 ns), so properly sized repeaters would come first if that path
  had to move.
* The register port has ample setup (+5.668 ns against 10 ns budgets) and
  its lowest hold is a data input into a register (+0.097 ns at the fast
  corner), where a hold buffer on ``reg_wdata`` would be the next step. Both
  crossings are one to four cells, far within their 8.0 ns limit.
* Scan shift is bound by hold between neighbours under different clock gates
  (+0.080 ns, two coefficient-cache entries with 0.125 ns of skew), and next
  would be hold buffers on such hops or a chain order that keeps neighbours
  under one gate. The ``scan_en`` tree settles within 3.6 ns of its port,
  which matters only if shift gets faster or ``scan_en`` gets a budget; its
  heaviest leaf would then be split.
* Rev B's mask bit path (+1.627 ns) is limited by the ``wb_active`` flop
  driving 203 fF and the ``and2_1`` gates. A stronger flop or a ``buf_4`` on
  its output, and ``and2_2`` gates, would be tried first.

Not checked
-----------

Rev B was timed only in the functional mode and at the slow and fast
corners. The recovery and removal paths of the resets, the clock gates'
enable checks and the correlator's accumulate stage have no group of their
own, though they are in the design-wide worst slack compared with sign-off.
The crossings have no hold check by the constraints. Thirty-two drivers have
no parasitics, the unused top bytes of the response buffers' outputs, whose
nets have no wire. The summary fails on any other unannotated driver, as it
did when rev B's database was read with the base revision's SPEF
(``revb_lane0_active_0_0/X`` first).

``make worst-paths-bad`` breaks a copy of the reports (one removed, one
without a path, one cut after 30 lines, one with a misspelt row) and the
summary rejects each::

    FAIL missing: .../func/slow/lane_mac.setup.rpt does not exist
    FAIL empty: .../func/fast/writeback.hold.rpt holds no path
    FAIL truncated: .../shift/slow/scan_shift.hold.rpt:1: a path without its slack
    FAIL unparsed: .../revb/func/slow/revb_iterate.setup.rpt:48: unknown row: data arival time

The figures here are those of the current layout. ``make worst-paths`` takes
the database from ``RESULTS`` and the parasitics from the sign-off folder in
``WORST_PATHS_SIGNOFF`` (rev B's from ``WORST_PATHS_SIGNOFF_REVB``), builds
nothing, and took 32 s on two threads. After the layout is rebuilt, sign-off
must run first so that its SPEF matches the new database, and the target then
writes a new summary.
