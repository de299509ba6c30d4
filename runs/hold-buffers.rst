Hold buffers of the signed-off database
=======================================

Hold repair in the clock-tree stage inserts 6,610 buffers, about one in eight placed cells. This record finds
the endpoints that those buffers serve and the clock arrivals behind them. It was read from the routed,
signed-off database of the frozen design (``final.odb`` with ``final.spef``) and from the stage logs of the
same build. Its stage figures (setup +16.4 ps at SS, hold +3.8 ps at FF, 55,532 placed cells) equal those of
the record Clean rebuild and whole sign-off run. Nothing was rebuilt, and the flow scripts and constraints were not changed.

Every figure below comes from one run of scripts/hold_breakdown.tcl on a copy of that build, with two threads
(3 min 4 s, 2.8 GB)::

    BREAKDOWN_DB=build/tgen/final.odb BREAKDOWN_SPEF=build/tgen/final.spef BREAKDOWN_LOGS=build/tgen/logs \
    BREAKDOWN_OUT=build/tgen/reports/hold_breakdown THREADS=2 \
    openroad -exit -no_init -threads 2 scripts/hold_breakdown.tcl

The script loads both corners with the flow's own setup (``read_corners``, the flow constraints with
``scan_en`` free, the extracted wires at SS and FF) and times hold at FF. It writes summary.txt, endpoints.tsv
and scan_links.tsv, and it stops with an error when an input, a log line, a clock arrival or a hold path is
missing. It was seen to fail on a copy of the global-route log without its ``RSZ-0032`` line and on a
missing SPEF file.

Hold buffers by stage
---------------------

The resizer names its hold buffers ``hold<n>``. Every one of them in the database is ``BUFx2_ASAP7_75t_R``::

    [INFO RSZ-0046] Found 4566 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -69.899 | -20164.807 | u_receive.u_open.flow[6]$_DFF_P_/D
    final |       0 |    6610 |            0 |    +2.4% |  15.000 |   0.000 | u_receive.u_open_vector.g_group[12].group_flags[30]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 6610 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold margin (ps)
     - Endpoints found
     - Hold buffers inserted
   * - Clock tree (estimated wires)
     - 15
     - 4,566
     - 6,610
   * - Global route
     - 10
     - 22
     - 24
   * - Routed repair (flavour swaps only)
     - 3
     - 
     - 0
   * - In the signed-off database
     - 
     - 
     - 6,633 of 55,532 placed cells (11.9%), 483.5 um2

One buffer of the 6,634 is gone from the database. The global-route stage's setup repair removed one buffer
(``RSZ-0059``), which is the likely one, but this was not traced.

Endpoints by class
------------------

For each hold buffer the script follows its output through further hold buffers to register and macro pins,
and through logic by the hold paths at FF. It then times the worst hold path at FF of every endpoint reached
and of every scan ``SI`` pin, and subtracts the delay of the hold buffers on that path (each buffer's cell
delay and the wire after it, about 16 ps per buffer). A buffer is counted in the class of the endpoint with
the least slack without buffers whose worst path runs through it.

.. list-table:: Classes, from the worst hold path at FF of each endpoint
   :header-rows: 1

   * - Class
     - Endpoints with a hold buffer on the worst path
     - Hold buffers
     - Median slack without them (ps)
   * - Scan link (``QN`` of one flop into ``SI`` of the next)
     - 3,865
     - 5,983
     - +5.4
   * - Active set, entry moves (282 from ``g_entry[i±1]`` into ``g_entry[i]``)
     - 286
     - 92
     - +2.5
   * - Registers into macro inputs (269 ``wd_in``, 34 ``addr_in``)
     - 312
     - 144
     - +4.1
   * - Macro outputs into registers
     - 0
     - 0
     - 
   * - Port registers (from ``trace_open_data``, ``pe_rx_data``, ``ring_in_data``)
     - 60
     - 243
     - -32.2
   * - Other functional paths (``transfer_time``, ``cfg_reuse_delay`` and others)
     - 120
     - 115
     - -0.1
   * - ``scan_in`` ports into the first flop of a chain
     - 2
     - 3
     - +5.4
   * - Buffers on no endpoint's worst path (macro inputs 50, functional 2, active set 1)
     - 
     - 53
     - 

The pins and start points named in the first column were counted in endpoints.tsv. The scan links hold 90%
of the buffers. Of their 3,865 buffered endpoints, 2,427 would keep a slack of at least zero without the
buffers on the routed wires, 924 would miss by up to 15 ps and 514 by more. Among the other classes, 466 of
their 778 buffered endpoints would keep a slack of at least zero. The port
registers take four buffers each because their inputs arrive 0 ps after the mean clock arrival at the
registers, as the interface constraints state, and they are not a target of the change below.

Clock arrivals at the scan links
--------------------------------

The design has 8,104 scan links (7 core chains of 1,145 or 1,146 flops and the ring chain of 91). Each link
is put in one of three kinds by where the clock paths of its two flops part: on the same leaf buffer, on
different leaves below the same clock gate (or both on the free tree), or below different clock gates or one
gated and one free. For each link the script reads the early launch arrival at FF, the late capture arrival,
and the common path pessimism that the check removes. The clock term of the check is the capture arrival less
that pessimism less the launch arrival. The nominal difference is that of the flow's own latency measure
(midway between early and late), as in the stage clock report.

.. list-table:: Scan links at FF
   :header-rows: 1

   * - Kind of link
     - Links
     - Buffered links
     - Hold buffers on the worst path
     - Median nominal difference (ps)
     - Median pessimism removed (ps)
     - Median clock term (ps)
     - Median slack without buffers (ps)
   * - Same leaf
     - 1,823
     - 3
     - 3
     - 0.0
     - 27.5
     - 0.3
     - +20.9
   * - Other leaf, same gate branch
     - 1,173
     - 214
     - 221
     - 0.0
     - 23.8
     - 3.3
     - +19.3
   * - Other gate branch
     - 5,108
     - 3,648
     - 5,832
     - 0.0
     - 15.4
     - 11.4
     - +9.2

The launching flop's own delay to ``SI`` (clock to ``QN`` and the wire) is 33.5 to 35.2 ps in the median of
every kind, and the library hold time of ``SI`` is 4.8 ps. With the 8 ps hold uncertainty, a link passes the
stage's 15 ps margin only when its clock term stays under about 6 ps.

.. list-table:: Clock term of the scan links at FF (capture less pessimism removed less launch)
   :header-rows: 1

   * - Clock term (ps)
     - Same leaf
     - Same gate branch
     - Other gate branch
     - Buffered links
     - Hold buffers
   * - -30 to 0
     - 195
     - 55
     - 391
     - 0
     - 0
   * - 0 to 5
     - 1,628
     - 843
     - 345
     - 136
     - 139
   * - 5 to 10
     - 0
     - 194
     - 1,487
     - 941
     - 949
   * - 10 to 15
     - 0
     - 70
     - 1,012
     - 934
     - 954
   * - 15 to 20
     - 0
     - 11
     - 373
     - 366
     - 439
   * - 20 to 30
     - 0
     - 0
     - 691
     - 682
     - 1,235
   * - 30 to 40
     - 0
     - 0
     - 514
     - 512
     - 1,335
   * - 40 to 60
     - 0
     - 0
     - 293
     - 292
     - 993

The nominal arrivals of linked flops agree well: 5,770 of the 8,104 links lie within 5 ps, and 2,430 of the
buffered links among them. The spread that costs buffers is the 5% derate of the clock paths below the point
where the two paths part. Two links on the same leaf at FF read::

    _87370_/CLK (SDFHx1_ASAP7_75t_L)         179.55 launch (early)
    _87370_/QN -> _87371_/SI                 215.42 data arrival
    _87371_/CLK capture (late)               206.93
      clock uncertainty                        8.00
      clock reconvergence pessimism          -27.21
      library hold time                        4.83
      slack (MET)                             22.86

A link from a flop behind the flag clock gate of the active set to a flop on the free tree parts at the
``clk`` port, since the free tree starts with five delay buffers (``delaybuf_36_clk`` to ``delaybuf_40_clk``)
that balance it against the gated branches. Nothing is removed, and two hold buffers were needed::

    u_active_set.as_wait_flow[6]$_SDFF_PN0_/CLK   160.14 launch (early), via u_active_set.u_flag_gate.u_cell
    ... /QN                                        209.32
    hold16166/Y, hold11086/Y                       246.66 after 37.3 ps of hold buffers
    _87370_/CLK capture (late)                     206.97 via clkbuf_leaf_80_clk_regs
      clock reconvergence pessimism                 0.00
      slack (MET)                                  26.68

Chain order against the tree
----------------------------

Chains are stitched after global placement, in rows of 10 um from south to north, before the tree exists.
The tree builder then groups flops by clock gate first and by place second. The flags of each 32-bit vector
group sit beside the logic that reads them, so a row of the die passes through many gate branches, and a
chain ordered by place changes leaf at most links:

.. list-table:: Chains in the signed-off database
   :header-rows: 1

   * - Chain (first flop)
     - Flops
     - Leaf changes
     - Leaves
     - Gate branch changes
     - Gate branches
   * - ``u_active_set.g_entry[22].word[35]``
     - 1,146
     - 938
     - 152
     - 829
     - 48
   * - ``u_active_set.g_entry[4].word[34]``
     - 1,146
     - 883
     - 139
     - 674
     - 46
   * - ``u_receive.u_completion.g_entry[5].entry[26]``
     - 1,146
     - 885
     - 174
     - 656
     - 48
   * - ``u_receive.u_refill.group_any[29]``
     - 1,146
     - 953
     - 143
     - 814
     - 42
   * - ``u_receive.u_waiting_vector.g_group[27].group_flags[4]``
     - 1,146
     - 932
     - 136
     - 858
     - 42
   * - ``u_send.u_picker.picked_flow[5]``
     - 1,146
     - 872
     - 159
     - 701
     - 51
   * - ``u_send.u_ready.g_group[15].flows[21]``
     - 1,145
     - 779
     - 138
     - 571
     - 39
   * - ``u_ring_node.frame[42]`` (ring chain)
     - 91
     - 39
     - 8
     - 5
     - 2

Here a leaf is the cell that drives a flop's clock net, and a gate branch is the nearest clock gate above it
(or the free tree).

Cause
-----

Most hold buffers sit on scan links, and they are there because the chains were ordered before the clock tree
was built. A chain ordered by place crosses from one gate branch to another at 5,108 of its 8,104 links. On
such a link the clock paths of the two flops part near the root, so the check keeps most of the 5% clock
derate (median clock term 11.4 ps against 0.3 ps within a leaf), and a flop's own 34 ps to the next ``SI``
no longer covers the hold time, the 8 ps uncertainty and the stage's 15 ps margin. Within one leaf 3 of 1,823
links needed a buffer. The margin is the second cause: 2,427 of the buffered links would meet hold at FF on
the routed wires without their buffers. The tree is balanced in the nominal sense, so a tighter skew target
would remove few buffers.

Proposed change
---------------

Stitch the chains again after the clock tree is built and before hold repair: within each chain take the
leaves in order of place, keep the leaves of one gate branch together, and order the flops of each leaf by
place. A chain of the signed-off database would then cross into a further leaf or gate branch about once per
leaf instead of at most links. The counts above give the estimate that the script prints:

.. list-table:: Estimate for scan links, from the rates of this database
   :header-rows: 1

   * - Kind of link
     - Links now
     - Buffers now
     - Links after the change
     - Buffers per link now
     - Buffers expected
   * - Into a further gate branch
     - 5,108
     - 5,832
     - 310
     - 1.14
     - 354
   * - Into a further leaf of one branch
     - 1,173
     - 221
     - 731
     - 0.19
     - 138
   * - Within a leaf
     - 1,823
     - 3
     - 7,063
     - 0.002
     - 12
   * - Total
     - 8,104
     - 6,056
     - 8,104
     - 
     - 503

This would remove about 5,500 of the 6,633 hold buffers (from 11.9% to about 2% of the placed cells, and about
400 um2 of cell area). It is an estimate: the rates are those of the present links, the new links within a
leaf can be longer than the present ones, and placing each crossing from a later to an earlier leaf would
remove most of the remaining 354. The scan-shift check, the chain lengths and polarity in the integration
notes, and the rule that no chain ends on a synchronizer's first stage would need to be kept in the new
stitching. The other classes (about 650 buffers) would stay.

What was not done
-----------------

The flow was not changed and not run. No database before hold repair was timed: the buffers' delay was taken
out of the routed paths instead, so the wire of the first buffer stays in each figure. The delay of the kit's
hold cells (``HB1xp67`` to ``HB4xp67``), which the flow's ``dont_use`` pattern ``*xp*`` excludes, was not
measured, and neither was the effect of a smaller repair margin on the routed hold slack.

The change proposed above was taken in release 1.1, together with hold margins derived by class
(runs/scan-along-tree.rst, runs/hold-margins.rst).
