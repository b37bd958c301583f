Mirpur-JD integration notes
===========================

``jd_solver`` is a flat hard block of 2,686.08 x 1,697.22 um (4.559 mm2) with
eight SRAM macros. It is built with two lanes and solves the uplink joint
detection for four carrier-sectors (``2 x LANES``, numbered 0 to 3), taking
records from the antenna front end to the north and sending soft symbols to
the demodulator to the south. It also carries the downlink chip bus from the
modulator on its west side to the antenna interface on its east side. Rev B
(``jd_solver_revb``) has the same outline, pins and views, and differs only in
the write-back logic of the lanes.

Ports and edges
---------------

The budget is the part of the cycle that the chip may spend outside the block,
as an input or output delay in functional mode. The LEF view gives each pin's
layer and position. Pins on the north and south edges are on Metal4, those on
the west and east edges on Metal3, and every port but the clocks has a buffer
beside its pin inside the block.

=====  ================  ==================================================  ========  ==========
edge   interface         ports                                               clock     budget
=====  ================  ==================================================  ========  ==========
north  front-end link    ``fe_data[47:0]``, ``fe_sop``, ``fe_valid`` in,     clk       3.2 ns
                         ``fe_ready`` out
south  output link       ``dm_data[47:0]``, ``dm_valid`` out,                clk       3.2 ns
                         ``dm_ready`` in
south  register port     ``reg_req``, ``reg_we``, ``reg_addr[15:0]``,        clk_reg   10 ns
                         ``reg_wdata[31:0]`` in, ``reg_ack``,
                         ``reg_rdata[31:0]`` out
west   pass-through in   ``dl_west_data[191:0]``, ``dl_west_valid``          clk       4.0 ns
east   pass-through out  ``dl_east_data[191:0]``, ``dl_east_valid``          clk       4.0 ns
south  clocks, resets    ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``
south  test              ``scan_en``, ``test_mode``, ``scan_in[15:0]``,      both
                         ``scan_out[15:0]``
=====  ================  ==================================================  ========  ==========

The front-end link enters in the middle of the north edge, between the two
response macros. On the south edge the output link lies west of the middle
and the register port east of it, with ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` at the middle and the scan ports along the edge. The
pass-through pins lie about 34 to 114 um above the south edge of the block,
each bit at the same height on the west and east edges, so the chip can run
the downlink straight across. The link formats, the registers and the
behaviour at every port are given in the interface specification.

Clocks
------

``clk`` runs at 125 MHz (8.0 ns) and ``clk_reg`` at 50 MHz (20.0 ns). They are
asynchronous, and the block assumes no phase or frequency relation between
them. In shift mode both run at 25 MHz (40.0 ns). The Liberty view's timing at
the ports includes the block's clock insertion delay, which the chip balances
against its own trees at the links and the pass-through. On ``clk`` the
registers see the clock on average 1.94 ns after the pin at the slow corner
and 0.86 ns at the fast corner.

Resets and start-up
-------------------

At power-up both resets are held low for at least four cycles of their own
clock (32 ns for ``rst_n``, 80 ns for ``rst_reg_n``), with ``test_mode`` and
``scan_en`` at 0. They may be released in either order. The core holds
``fe_ready`` at 0 until the register port has sent it the configuration, so
LOAD0 to LOAD3 and MASK can be written at any time, and writes made while the
core is in reset are kept and sent when it leaves reset.

Either reset may be used alone at any time. ``rst_n`` alone loses the records
in flight on both links and leaves the downlink running. Carrier-sectors whose
responses had reached the core are lost with their fields, and the front end
may resend them from antenna 0. ``rst_reg_n`` alone returns LOAD0 to LOAD3 and
MASK to their reset values, which the core then takes at its next field and
carrier-sector.

Pass-through
------------

The downlink bus passes through two register stages on ``clk``, so the east
side in cycle ``t + 2`` equals the west side in cycle ``t``. The stages are not
reset, and the bus keeps flowing through either reset as long as ``clk`` runs.
In shift mode the stages are part of the scan chains, so the east outputs
carry scan data during scan test.

Link order
----------

The front end sends, for each carrier-sector ``c`` in turn, the responses of
``c`` (antennas 0 to 7), field 0 of ``c`` and then field 1 of ``c - 1``. After
the last carrier-sector of a subframe, or before a pause, it sends that
carrier-sector's field 1 right after the field 1 before it. Every record starts
with ``fe_sop`` on its header beat, and only carrier-sectors below
``2 x LANES`` are served, which is 0 to 3 in this build (the ID register
gives LANES). The block holds ``fe_ready`` at 0 while a lane's waiting area is
busy, which in steady state stretches a field record to about 450 cycles
(estimated in the specification, section Store port). Any other order can
stall the correlator, and records that break the rules are dropped and
counted.

Scan
----

Every flop is a scan flop. There are 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, fifteen on ``clk`` and one on ``clk_reg``. Shift mode is
``scan_en`` = 1 and ``test_mode`` = 1, with both clocks at 25 MHz.
``test_mode`` holds both resets inactive, and ``scan_en`` opens every clock
gate. The chains are stitched in the layout after the first placement, and the
hand-off netlist gives their order.

Power and layers
----------------

The block's signals use Metal1 to Metal5. Its grid uses Metal1, Metal5 (over
the SRAMs) and TopMetal1, and TopMetal2 is left to the chip. The supply pins
are the block's TopMetal1 straps (VDD and VSS), which run north-south across
the whole block, and the chip's TopMetal2 straps connect to them from above. The chip may route over the
block on TopMetal2 only.

Static IR drop adds up across the levels. The specification allows the block
3% per rail (32 mV at 1.08 V) from its TopMetal1 pins to any cell or macro
pin. A sign-off run of the current layout found a static drop of 0.44%
(5.2 mV) in the block, which leaves the rest of the chip's budget to the
chip's grid above the block's TopMetal1 pins.

Hand-off views
--------------

``make handoff`` builds these views from the routed database and writes them
to ``build/jd_solver/handoff/``. Each corner's Liberty view comes from a
session with that corner alone.

=========  ============================================================  ======================
view       contents                                                      corners or modes
=========  ============================================================  ======================
GDS        the full layout, macros merged
LEF        outline, pins, obstructions on Metal1 to Metal5 and the
           TopMetal1 supply pins
Liberty    timing at the ports                                           slow, typical and fast
netlist    routed Verilog netlist with the scan chains stitched
SPEF       parasitics of the routed block                                slow, typical and fast
SDC        constraints at the ports                                      func and shift
=========  ============================================================  ======================

The slow corner is 1.08 V and 125 C, and the typical corner 1.20 V and 25 C.
The fast corner uses the cells' 1.32 V, -40 C library and the macros' 1.32 V,
-55 C files. The extraction rules are nominal, so the slow and fast SPEF carry
the capacitance 12% over and under the nominal, the largest and smallest that
sign-off assumes.
