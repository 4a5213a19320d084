Case beyond
===========

Made by tables.tcl from the case folder build/eco_qualification/beyond.

Planted changes:

.. code-block:: text

   chained 32 sg13g2_buf_1 in front of u_nco.engine_y[39]_reg/D, at 0.312 ns before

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
     - 0.312
     - 0.000
     - -2.645
     - -2.645
     - -3.044
     - -3.044
   * - func
     - slow
     - hold
     - 0.225
     - 0.000
     - 0.225
     - 0.000
     - 0.253
     - 0.000
   * - func
     - typ
     - setup
     - 2.460
     - 0.000
     - 1.390
     - 0.000
     - 1.206
     - 0.000
   * - func
     - typ
     - hold
     - 0.053
     - 0.000
     - 0.053
     - 0.000
     - 0.147
     - 0.000
   * - func
     - fast
     - setup
     - 3.501
     - 0.000
     - 3.501
     - 0.000
     - 3.499
     - 0.000
   * - func
     - fast
     - hold
     - -0.027
     - -0.027
     - -0.027
     - -0.027
     - 0.075
     - 0.000
   * - shift
     - slow
     - setup
     - 3.820
     - 0.000
     - 3.820
     - 0.000
     - 3.839
     - 0.000
   * - shift
     - slow
     - hold
     - 0.225
     - 0.000
     - 0.225
     - 0.000
     - 0.253
     - 0.000
   * - shift
     - typ
     - setup
     - 5.709
     - 0.000
     - 5.709
     - 0.000
     - 5.720
     - 0.000
   * - shift
     - typ
     - hold
     - 0.101
     - 0.000
     - 0.101
     - 0.000
     - 0.147
     - 0.000
   * - shift
     - fast
     - setup
     - 6.796
     - 0.000
     - 6.796
     - 0.000
     - 6.803
     - 0.000
   * - shift
     - fast
     - hold
     - 0.011
     - 0.000
     - 0.011
     - 0.000
     - 0.075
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
     - 158
     - 78819.28
     - 75554.75
   * - clock_wide
     - after eco
     - 158
     - 78819.28
     - 75554.75
   * - clock_trunk
     - routed
     - 93
     - 17359.42
     - 15877.92
   * - clock_trunk
     - after eco
     - 93
     - 17359.42
     - 15877.92
   * - default
     - routed
     - 1096
     - 140600.75
     - 27295.27
   * - default
     - after eco
     - 1096
     - 140606.05
     - 27312.49

Clock nets whose layers or lengths changed: 12, gone: 0, new: 0.

Eco stage: exit status 2, 1727 s.

.. code-block:: text

   Extracted, functional: setup at slow WNS -2.645 ns, TNS -2.645 ns, hold at fast WNS -0.027 ns, TNS -0.027 ns
   Electrical violations: 0
   Row ends closer than 2.1 um to a memory: 0
   Cells on the removed sites: 0
   Clock buffers added for fanout: 0
   Buffers at memory outputs: 1
   Delay cells at memory inputs: 40
   Repaired, new nets estimated where the resizer put them: setup at slow WNS -2.962 ns, TNS -2.962 ns, hold at fast WNS 0.081 ns, TNS 0.000 ns
   Legalized, new nets estimated on their legal places: setup at slow WNS -2.378 ns, TNS -2.378 ns, hold at fast WNS 0.078 ns, TNS 0.000 ns
   Cells added 241, resized 7, moved 0
   Nets touched: 511
   Clock trunk nets with fixed wires for the route: 251
   Trunk wires put back after antenna pass 1: 0
   Clock trunk nets changed by the route: 0 
   Open nets: 0 
   After repair, functional: setup at slow WNS -3.044 ns, TNS -3.044 ns, hold at fast WNS 0.075 ns, TNS 0.000 ns
   Electrical violations: 0
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0
   186206 standard cells, 2253006 um2 of cells, 665886 um2 of macros, utilization 97.06%

