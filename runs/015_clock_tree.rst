Clock tree insertion
====================

``make clock-skew`` on the signed-off layout gives a mean insertion of 1.94 ns
for ``clk`` at the slow corner, 24% of the period, with 0.195 ns of skew. The
chip balances its own trees against that figure at every link, so we read the
tree and tried to shorten it at the clock-tree stage.

The trunk
---------

A path to a gated register in lane 1, from the routed database with its own
extraction, slow corner:

.. code-block:: text

   fanout  delay   time   pin
        2  0.102  0.102   clk (in)
        1  0.192  0.294   clkbuf_0_clk/X (sg13g2_buf_16)
        2  0.204  0.498   clkbuf_1_0_0_clk/X (sg13g2_buf_16)
        2  0.199  0.697   clkbuf_2_1_0_clk/X (sg13g2_buf_16)
        4  0.187  0.884   clkbuf_3_3_0_clk/X (sg13g2_buf_16)
        3  0.185  1.069   clkbuf_4_10_0_clk/X (sg13g2_buf_16)
        7  0.167  1.236   clkbuf_5_9__f_clk/X (sg13g2_buf_16)
        1  0.130  1.366   clkbuf_6_40__f_clk/X (sg13g2_buf_8)
        7  0.126  1.491   clkbuf_leaf_82_clk/X (sg13g2_buf_8)
        1  0.155  1.646   ...g_code[15].u_entry_gate.u_cell/GCLK (sg13g2_slgcp_1)
        4  0.226  1.872   clkbuf_0__000627_/X (sg13g2_buf_2)
        8  0.255  2.127   clkbuf_leaf_0__000627_/X (sg13g2_buf_4)
                  2.128   ...g_code[15].value[19]$_DFF_P_/CLK

The pin sits on the south edge, 1,361.7 um from the west edge, which is as
near the middle of the die as an edge allows. Six levels of ``sg13g2_buf_16``
(1, 1, 2, 5, 13 and 13 cells) carry the clock about 3 mm to the far corners in
about 1.2 ns, at 0.17 to 0.2 ns a level. The 365 clock gates come next, 1.1 to
1.5 ns after the pin, and each adds its own delay and a subtree of one or two
levels, about 0.64 ns on this path. Ungated registers are padded to the same depth by
smaller buffers, among them 58 ``sg13g2_buf_1`` on level 8. The tree builder
notes that keeping to the buffer family adds 14% to the latency.

Trials
------

Each trial rebuilt the tree and its timing repair from the same placement
(``3_3_place.odb``) with one change to ``clock_tree_synthesis``. The latency is
the tree builder's own estimate, and the setup slack is the stage's after
repair, slow corner. The three most promising went on through routing, where
``make clock-skew`` measured them.

============================================  ===============  =======  =====  =============  =====  =====  ======
tree                                          latency (est.)   buffers  setup  mean (routed)  skew   setup  hold
============================================  ===============  =======  =====  =============  =====  =====  ======
as built                                      1.974-2.083 ns   3,670    1.011  1.935          0.195  0.916  0.046
inverters of every size as well               1.706-1.823 ns   4,867    0.782  1.787          0.239  0.692  0.059
buffers and inverters of sizes 4, 8, 16       1.647-1.776 ns   4,428    0.731  1.669          0.256  0.474  0.087
clusters at most 60 um across                 1.803-1.940 ns   8,451    0.759
clusters at most 150 um across                1.916-2.044 ns   4,286    1.022
buffers at most 800 um apart                  2.089-2.192 ns   3,670    0.436
slew aim 60 ps                                2.122-2.246 ns   4,044    1.188
slew aim 120 ps                               1.957-2.091 ns   4,495    1.138
copies of clock gates allowed                 unchanged        3,670    1.011
skew bound 0.10 ns instead of 0.15            unchanged        3,670    1.011
============================================  ===============  =======  =====  =============  =====  =====  ======

Routed columns are the final stage of the flow: mean insertion and skew of the
registers (ns, slow corner), and the stage's worst setup (slow) and hold
(fast) slack. The hold margin of the repair is 0.1 ns, so hold is not what
separates them.

Inverters shorten the trunk, since an inverter is faster than a buffer of the
same size, and the mean insertion fell by 0.15 to 0.27 ns. The skew rose by 44
to 61 ps, and the macros' clock branch, which does not change, lost the same
time of its lead, so the macro reads lost 0.2 to 0.4 ns of setup slack.
Narrower clusters bought 0.17 ns for 4,800 more buffers. The other settings
made the tree slower or left it as it was.

We kept the tree as built. None of the trials shortened the insertion without
losing skew, and the block meets every port budget against the mean arrival
whatever the insertion is. If the chip needs a shorter tree, the next step is
the inverter tree with a skew target under 0.2 ns. The macro branch is already
the shortest way from the pin, so the reads would keep their smaller margin. The settings in
``flow/settings.tcl`` and ``flow/cts.tcl`` are unchanged, so this record moves
no figure.
