Run 23: first build of the RTL repairs, stopped at detailed routing
===================================================================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 9e761b0 with
an empty build folder, from 04:20 on 2026-12-23. The commit carries release
1.2's layout changes and four RTL repairs: the NCO's output load follows the
tag entering the rotator, the register handshake carries a sequence bit,
the tracking loop counts a pulse start sampled at the estimate edge, and the
code memory's pins other than its enable have no reset. Utilization at the
floorplan rose from 53.45% to 53.65% (53.35% without the spares).

Global route read setup at the slow corner 0.054 ns short before repair, and
the setup repair took it to +0.207 ns. The hold repair that followed then
put 121 delay cells in, and the stage ended at -0.003 ns:

.. code-block:: text

   Global route before repair, functional: setup at slow WNS -0.054 ns, TNS -0.112 ns, hold at fast WNS -0.098 ns
        0* | ... |   -0.054 | ... nco_cos\[15\]_reg/D
     final | ... |    0.207 | ... nco_cos\[15\]_reg/D
   [INFO RSZ-0032] Inserted 121 hold buffers.
   Global route after repair, functional: setup at slow WNS -0.003 ns, TNS -0.003 ns, hold at fast WNS 0.058 ns

The worst path runs from ``n_pulse_start`` to the tracking loop's state,
which the pin now reaches through logic at the estimate edge:

.. code-block:: text

                          4.30    5.74 ^ input external delay
     2    0.03    0.11    0.08    5.82 ^ n_pulse_start (in)
     1    0.03    0.20    0.77    6.59 ^ hold21817/X (sg13g2_dlygate4sd3_1)
     3    0.21    0.18    0.28    6.87 ^ wire13220/X (sg13g2_buf_8)
     7    0.04    0.42    0.52    7.39 v _134713_/Y (sg13g2_nand2_1)
   ...
                  0.15    0.00    9.25 ^ loop_delay[14]_reg/D (sg13g2_sdfrbpq_1)
                                  0.00   slack (VIOLATED)

``hold21817`` is not in the clock-tree database: the global-route stage's
hold repair put it on the pin's input buffer, where the pin's short path to
the correlator's strobe register needed delay, and it delays every other load
of that buffer too. The hold repair ran with ``-setup_margin 0.0``, so it
could spend the 0.2 ns that the setup repair had just kept in hand for the
estimate's error. The eco stage would then have had to repair setup on the
routed block, which exposes the trunk spacing fault of run 20.

The run was stopped in detailed routing. The stage's two hold repairs now
keep ``GROUTE_SETUP_MARGIN`` (af4a477). Run on a copy of this run's
clock-tree database, the stage ended at +0.176 ns of setup and +0.058 ns of
hold, with 121 hold buffers as before:

.. list-table::
   :header-rows: 1

   * - global route
     - setup after repair (ns)
     - hold after repair (ns)
     - hold buffers added
   * - run 23, hold repair with setup margin 0
     - -0.003
     - +0.058
     - 121
   * - same clock-tree database, hold repair with the 0.2 ns margin
     - +0.176
     - +0.058
     - 121

Stage times: synthesis 85 s, floorplan 12 s, placement 454 s, clock tree
392 s, global route 216 s.
