Case repair
===========

Made by tables.tcl from the case folder build/eco_qualification/repair.

Planted changes:

.. code-block:: text

   weakened place17722 sg13g2_buf_8 -> sg13g2_buf_1, on the path to u_nco.engine_y[39]_reg/D (0.312 ns when tried), 0.292 ns lost alone on the routed wires
   weakened _130047_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.engine_y[39]_reg/D (0.312 ns when tried), 0.094 ns lost alone on the routed wires
   weakened _129915_ sg13g2_a21oi_2 -> sg13g2_a21oi_1, on the path to u_nco.engine_y[39]_reg/D (0.312 ns when tried), 0.072 ns lost alone on the routed wires
   weakened _186943_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.candidate_phase[63]_reg/D (0.316 ns when tried), 0.083 ns lost alone on the routed wires
   weakened _186665_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.candidate_phase[63]_reg/D (0.316 ns when tried), 0.071 ns lost alone on the routed wires
   weakened _186634_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.candidate_phase[63]_reg/D (0.316 ns when tried), 0.071 ns lost alone on the routed wires
   weakened _131482_ sg13g2_inv_4 -> sg13g2_inv_1, on the path to u_nco.engine_y[19]_reg/D (0.351 ns when tried), 0.123 ns lost alone on the routed wires
   weakened _132220_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.engine_y[19]_reg/D (0.351 ns when tried), 0.061 ns lost alone on the routed wires
   weakened _132262_ sg13g2_nand2_2 -> sg13g2_nand2_1, on the path to u_nco.engine_y[19]_reg/D (0.351 ns when tried), 0.054 ns lost alone on the routed wires
   weakened fanout18808 sg13g2_buf_4 -> sg13g2_buf_1, on the path to nco_cos[15]_reg/D (0.361 ns when tried), 0.275 ns lost alone on the routed wires
   weakened _187622_ sg13g2_a21oi_2 -> sg13g2_a21oi_1, on the path to nco_cos[15]_reg/D (0.361 ns when tried), 0.212 ns lost alone on the routed wires
   weakened _187659_ sg13g2_nor3_2 -> sg13g2_nor3_1, on the path to nco_cos[15]_reg/D (0.361 ns when tried), 0.169 ns lost alone on the routed wires
   removed hold20608 (sg13g2_dlygate4sd3_1), 3 loads back on net20551, on the path to n_reg_rdata[25]_reg/SCD at 0.015 ns
   removed hold20494 (sg13g2_dlygate4sd3_1), 3 loads back on net20426, on the path to n_reg_rdata[24]_reg/SCD at 0.015 ns
   removed hold20603 (sg13g2_dlygate4sd3_1), 3 loads back on net20529, on the path to n_reg_rdata[29]_reg/SCD at 0.017 ns
   removed hold20535 (sg13g2_dlygate4sd3_1), 3 loads back on net20460, on the path to n_reg_rdata[30]_reg/SCD at 0.024 ns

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
     - 0.179
     - 0.000
     - 0.023
     - 0.000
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
     - 2.460
     - 0.000
     - 2.458
     - 0.000
   * - func
     - typ
     - hold
     - 0.053
     - 0.000
     - 0.027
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
     - -0.305
     - -2.586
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
     - 0.027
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
     - -0.305
     - -2.558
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
     - 140606.27
     - 27299.89

Clock nets whose layers or lengths changed: 12, gone: 0, new: 0.

Eco stage: exit status 0, 1507 s.

.. code-block:: text

   Extracted, functional: setup at slow WNS 0.179 ns, TNS 0.000 ns, hold at fast WNS -0.305 ns, TNS -2.586 ns
   Electrical violations: 0
   Row ends closer than 2.1 um to a memory: 0
   Cells on the removed sites: 0
   Clock buffers added for fanout: 0
   Buffers at memory outputs: 1
   Delay cells at memory inputs: 40
   Repaired, new nets estimated where the resizer put them: setup at slow WNS 0.059 ns, TNS 0.000 ns, hold at fast WNS 0.081 ns, TNS 0.000 ns
   Legalized, new nets estimated on their legal places: setup at slow WNS 0.155 ns, TNS 0.000 ns, hold at fast WNS 0.078 ns, TNS 0.000 ns
   Cells added 245, resized 3, moved 0
   Nets touched: 498
   Clock trunk nets with fixed wires for the route: 251
   Trunk wires put back after antenna pass 1: 0
   Clock trunk nets changed by the route: 0 
   Open nets: 0 
   After repair, functional: setup at slow WNS 0.023 ns, TNS 0.000 ns, hold at fast WNS 0.075 ns, TNS 0.000 ns
   Electrical violations: 0
   Detailed route violations: 0, unrouted nets: 0, antenna violations: 0
   186207 standard cells, 2253006 um2 of cells, 665886 um2 of macros, utilization 97.06%

