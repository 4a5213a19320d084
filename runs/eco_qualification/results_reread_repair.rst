Case repair
===========

Made by tables.tcl from the case folder build/eco_qualification/repair.

Planted changes:

.. code-block:: text

   weakened place17345 sg13g2_buf_8 -> sg13g2_buf_1, on the path to u_nco.engine_y[19]_reg/D (0.405 ns when tried), 0.287 ns lost alone on the routed wires
   weakened _128017_ sg13g2_a21oi_2 -> sg13g2_a21oi_1, on the path to u_nco.engine_y[19]_reg/D (0.405 ns when tried), 0.120 ns lost alone on the routed wires
   weakened place17339 sg13g2_buf_4 -> sg13g2_buf_1, on the path to u_nco.engine_y[19]_reg/D (0.405 ns when tried), 0.085 ns lost alone on the routed wires
   weakened _105135_ sg13g2_inv_4 -> sg13g2_inv_1, on the path to u_resampler.g_lane[0].h1[22]_reg/D (0.436 ns when tried), 0.327 ns lost alone on the routed wires
   weakened _107961_ sg13g2_a21oi_2 -> sg13g2_a21oi_1, on the path to u_resampler.g_lane[0].h1[22]_reg/D (0.436 ns when tried), 0.168 ns lost alone on the routed wires
   weakened rebuffer21575 sg13g2_buf_4 -> sg13g2_buf_1, on the path to u_resampler.g_lane[0].h1[22]_reg/D (0.436 ns when tried), 0.141 ns lost alone on the routed wires
   weakened place13040 sg13g2_buf_8 -> sg13g2_buf_1, on the path to nco_cos[15]_reg/D (0.438 ns when tried), 0.240 ns lost alone on the routed wires
   weakened _187665_ sg13g2_nor2_2 -> sg13g2_nor2_1, on the path to nco_cos[15]_reg/D (0.438 ns when tried), 0.151 ns lost alone on the routed wires
   weakened _187654_ sg13g2_nor2_2 -> sg13g2_nor2_1, on the path to nco_cos[15]_reg/D (0.438 ns when tried), 0.133 ns lost alone on the routed wires
   weakened place17532 sg13g2_buf_2 -> sg13g2_buf_1, on the path to u_correlator.g_lag[5].carry_i_reg/D (0.446 ns when tried), 0.147 ns lost alone on the routed wires
   weakened _187795_ sg13g2_nor2_2 -> sg13g2_nor2_1, on the path to nco_cos[16]_reg/D (-0.068 ns when tried), 0.126 ns lost alone on the routed wires
   weakened _187784_ sg13g2_nor2b_2 -> sg13g2_nor2b_1, on the path to nco_cos[16]_reg/D (-0.068 ns when tried), 0.116 ns lost alone on the routed wires
   removed hold20473 (sg13g2_dlygate4sd3_1), 3 loads back on net20421, on the path to n_reg_rdata[26]_reg/SCD at 0.015 ns
   removed hold20439 (sg13g2_dlygate4sd3_1), 3 loads back on net20420, on the path to held_write_data[10]_reg/SCD at 0.019 ns
   removed hold20443 (sg13g2_dlygate4sd3_1), 4 loads back on net20423, on the path to held_write_data[11]_reg/SCD at 0.044 ns
   removed hold20453 (sg13g2_dlygate4sd3_1), 3 loads back on net20433, on the path to held_write_data[8]_reg/SCD at 0.054 ns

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
     - -0.162
     - -0.306
     - 0.018
     - 0.000
   * - func
     - slow
     - hold
     - 0.223
     - 0.000
     - 0.223
     - 0.000
     - 0.287
     - 0.000
   * - func
     - typ
     - setup
     - 2.300
     - 0.000
     - 2.300
     - 0.000
     - 2.300
     - 0.000
   * - func
     - typ
     - hold
     - 0.113
     - 0.000
     - 0.004
     - 0.000
     - 0.148
     - 0.000
   * - func
     - fast
     - setup
     - 3.388
     - 0.000
     - 3.388
     - 0.000
     - 3.241
     - 0.000
   * - func
     - fast
     - hold
     - 0.015
     - 0.000
     - -0.319
     - -2.389
     - 0.080
     - 0.000
   * - shift
     - slow
     - setup
     - 3.207
     - 0.000
     - 3.251
     - 0.000
     - 3.243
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
     - 5.307
     - 0.000
     - 5.302
     - 0.000
   * - shift
     - typ
     - hold
     - 0.113
     - 0.000
     - 0.002
     - 0.000
     - 0.148
     - 0.000
   * - shift
     - fast
     - setup
     - 6.490
     - 0.000
     - 6.504
     - 0.000
     - 6.501
     - 0.000
   * - shift
     - fast
     - hold
     - 0.015
     - 0.000
     - -0.321
     - -2.397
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

Eco stage: exit status 0, 1915 s.

.. code-block:: text

   Extracted, functional: setup at slow WNS -0.162 ns, TNS -0.306 ns, hold at fast WNS -0.321 ns, TNS -2.397 ns
   Electrical violations: 0
   Row ends closer than 2.1 um to a memory: 0
   Cells on the removed sites: 0
   Clock buffers added for fanout: 0
   Buffers at memory outputs: 0
   Delay cells at memory inputs: 26
   Repaired, new nets estimated where the resizer put them: setup at slow WNS 0.081 ns, TNS 0.000 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Legalized, new nets estimated on their legal places: setup at slow WNS 0.201 ns, TNS 0.000 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Cells added 263, resized 8, moved 0
   Nets touched: 550
   Clock trunk nets with fixed wires for the route: 397
   Trunk wires put back after antenna pass 1: 1
   Clock trunk nets changed by the route: 0 
   Open nets: 0 
   After repair, functional: setup at slow WNS 0.018 ns, TNS 0.000 ns, hold at fast WNS 0.080 ns, TNS 0.000 ns
   Electrical violations: 0
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0
   184042 standard cells, 2253006 um2 of cells, 665886 um2 of macros, utilization 97.06%

