Clock edges at the macros and under the vector clock gates
==========================================================

The last sign-off run on the first routed database read 85.9 ps of clock-pin slew at the typical corner on
58 of 8,226 clock pins, against 60 ps. The clock tree of the current flow was rebuilt on the placed database
of that run's RTL (``ACTIVE_ENTRIES`` = 51), and every clock pin's slew was read at SS with the tree's wires
estimated on M5, so that each change below is judged on the same placement.

Macro clock pins
----------------

The worst pins were the macros' own clock pins and the registers beside them::

    u_receive.g_bank[1].u_window.u_macro/clk  90.3 ps  driver clkbuf_leaf_51_clk_regs  fanout 3
    u_receive.u_pipeline.c4_base[2]/CLK       87.6 ps  driver clkbuf_leaf_63_clk_regs  fanout 15

A macro's clock pin is 25 fF against about 0.5 fF for a register, and the register that stands in for the
macro while the tree is built hides that load from the tree builder. Each macro now gets a leaf buffer of its
own, a copy of the stand-in's leaf buffer on the same parent net, placed at the stand-in's site. The macro's
arrival then stays at that of the registers of the neighbouring leaf, and no register leaf carries a macro.
The worst macro pin fell below 45 ps and the hold buffers of the stage went from 7,104 to 7,056.

Leaves under the vector clock gates
-----------------------------------

The worst pins were then the flags of the ``open`` vector::

    u_receive.u_open_vector.g_group[22].group_flags[20]/CLK  82.5 ps  driver clkbuf_2_2__f_..group_clk  fanout 8

The 32 flags of a group sit beside the logic that reads each of them, and the leaf above spanned 58 by 25 um.
Smaller clusters in the tree builder (``-sink_clustering_max_diameter 30``) left the trees under the clock
gates as they were and raised a register leaf of the main tree to 88.1 ps, so that setting was dropped. The
clock-tree stage now splits every leaf whose worst sink slew is above 45 ps between its buffer and a copy of
it on the same parent net, each placed at the middle of half of its sinks, so that no register moves down a
level. One pass split 10 leaves, and no clock pin was above 60 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - Before
     - Macro leaves
     - Macro leaves and split
   * - Worst clock-pin slew (ps)
     - 90.3
     - 82.5
     - 44.8
   * - Clock pins above 60 ps
     - 
     - 19
     - 0
   * - Hold buffers inserted
     - 7,104
     - 7,056
     - 

The split pass is judged at SS with estimated wires, and sign-off reads the typical corner with extracted
wires, so the margin from 45 ps to 60 ps is meant to cover the routed wires. Sign-off's figure on the routed
database is the check.
