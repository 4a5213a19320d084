Case beyond
===========

Made by tables.tcl from the case folder build/eco_qualification/beyond.

Planted changes:

.. code-block:: text

   chained 32 sg13g2_buf_1 in front of sample_frame[8]_reg/D, at 0.337 ns before

Timing, WNS and TNS in ns, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - routed WNS
     - routed TNS
     - planted WNS
     - planted TNS
     - after eco WNS
     - after eco TNS
   * - func
     - slow
     - setup
     - 0.337
     - 0.000
     - -2.595
     - -2.595
     - -2.861
     - -2.861
   * - func
     - slow
     - hold
     - 0.223
     - 0.000
     - 0.223
     - 0.000
     - 0.286
     - 0.000
   * - func
     - typ
     - setup
     - 2.300
     - 0.000
     - 0.426
     - 0.000
     - 0.319
     - 0.000
   * - func
     - typ
     - hold
     - 0.113
     - 0.000
     - 0.113
     - 0.000
     - 0.148
     - 0.000
   * - func
     - fast
     - setup
     - 3.388
     - 0.000
     - 2.123
     - 0.000
     - 2.094
     - 0.000
   * - func
     - fast
     - hold
     - 0.015
     - 0.000
     - 0.015
     - 0.000
     - 0.080
     - 0.000
   * - shift
     - slow
     - setup
     - 3.207
     - 0.000
     - 3.207
     - 0.000
     - 3.212
     - 0.000
   * - shift
     - slow
     - hold
     - 0.223
     - 0.000
     - 0.223
     - 0.000
     - 0.287
     - 0.000
   * - shift
     - typ
     - setup
     - 5.282
     - 0.000
     - 5.282
     - 0.000
     - 5.285
     - 0.000
   * - shift
     - typ
     - hold
     - 0.113
     - 0.000
     - 0.113
     - 0.000
     - 0.148
     - 0.000
   * - shift
     - fast
     - setup
     - 6.490
     - 0.000
     - 6.490
     - 0.000
     - 6.492
     - 0.000
   * - shift
     - fast
     - hold
     - 0.015
     - 0.000
     - 0.015
     - 0.000
     - 0.080
     - 0.000

Clock nets by routing rule, lengths in um:

.. list-table::
   :header-rows: 1

   * - rule
     - database
     - nets
     - length
     - on Metal4 and Metal5
   * - clock_wide
     - routed
     - 139
     - 73139.13
     - 71731.59
   * - clock_wide
     - after eco
     - 139
     - 73139.13
     - 71731.59
   * - clock_trunk
     - routed
     - 258
     - 41102.73
     - 36763.42
   * - clock_trunk
     - after eco
     - 258
     - 41102.73
     - 36763.42
   * - default
     - routed
     - 1719
     - 133265.33
     - 22388.14
   * - default
     - after eco
     - 1719
     - 133264.65
     - 22393.18

Clock nets whose layers or lengths changed: 12, gone: 0, new: 0.

Eco stage: exit status 2, 1682 s.

.. code-block:: text

   Extracted, functional: setup at slow WNS -2.553 ns, TNS -2.553 ns, hold at fast WNS 0.015 ns, TNS 0.000 ns
   Electrical violations: 0
   Row ends closer than 2.1 um to a memory: 0
   Cells on the removed sites: 0
   Clock buffers added for fanout: 0
   Buffers at memory outputs: 0
   Delay cells at memory inputs: 26
   Repaired, new nets estimated where the resizer put them: setup at slow WNS -2.487 ns, TNS -2.487 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Legalized, new nets estimated on their legal places: setup at slow WNS -1.488 ns, TNS -1.488 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Cells added 258, resized 8, moved 0
   Nets touched: 537
   Clock trunk nets with fixed wires for the route: 397
   Trunk wires put back after antenna pass 1: 1
   Clock trunk nets changed by the route: 0 
   Open nets: 0 
   After repair, functional: setup at slow WNS -2.820 ns, TNS -2.820 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Electrical violations: 0
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0
   184048 standard cells, 2253006 um2 of cells, 665886 um2 of macros, utilization 97.06%

