Run 26: release 1.4's build, signed off
=======================================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 8b9989a with
an empty build folder, one invocation, from 09:33 to 11:13 on 2026-12-23.
Against release 1.3 (c898ece) the commit changes the register file (no read
in the first 16 core cycles after a core reset, and a waiting read is
dropped when the request falls), the bench (the read-reset sweep inside
``test=handshake_reset`` and a second stopped-clock reset in
``test=resets``), the ``read_data*`` crossing entry and the documents. The
flow and constraints are release 1.3's.

Sign-off gave SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels,
faults and record not applicable, and all 20 own checks and bad cases
passed inside the run. ``signoff run signoff/aligner.toml --release`` on the
same build then gave SIGNOFF PASS, 30 passed, record 19 of 19:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 131 s
   PASS  crossings    7 of 7 items passed, 78 s
   PASS  drc          3 of 3 items passed, 1724 s
   figures: ... power_mw=45.476 period_ns=8.5 setup_slack_ns=0.10787 hold_slack_ns=0.008121 ...
   SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CHECK POWER PASS 53.11 mW on the workload, memories 10.00 mW by counted accesses, goal 66.0 mW
   PASS utilization at the floorplan 53.64%, target 53.00% within 1 point, placed 57.10%
   PASS clk_core slow: 267 port registers at 1.654 to 1.870 ns, their mean 1.734 ns, -0.046 to +0.169 ns
        from the clock mean 1.700 ns, limit 0.300 ns

Global route ended at +0.166 ns of setup and +0.080 ns of hold after
adding 126 hold buffers. The extraction of the routed block read +0.108 ns
and +0.009 ns, so the eco stage had nothing to repair (it acts on misses
only) and passed the routed database on. The worst setup path runs from
``u_nco.engine_y[1]_reg`` to ``nco_sin[16]_reg`` (+0.108 ns at the slow
corner). The worst hold path is the functional-mode path from ``scan_in[6]``
to ``u_buffer.g_channel[0].ram_write_data[0]_reg`` (+0.008 ns at the fast
corner), then the delay buffers' address pins (+0.017 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (release 1.3)
     - run 26 (release 1.4)
   * - setup, slow corner, func (ns)
     - +0.208
     - +0.108
   * - hold, fast corner (ns)
     - +0.065
     - +0.008
   * - logic cells, flops
     - 55,249, 7,732
     - 55,294, 7,736
   * - utilization at the floorplan
     - 53.65%
     - 53.64%
   * - cell area routed (um2)
     - 1,054,589
     - 1,051,298
   * - power, sign-off (mW)
     - 45.29
     - 45.48
   * - power, accesses counted (mW)
     - 52.98
     - 53.11
   * - static IR drop, VDD and VSS
     - 0.091%, 0.041%
     - 0.088%, 0.035%
   * - clk_core skew at the slow corner (ns)
     - 0.412
     - 0.373
   * - coverage of lines, of branches
     - 1,302 of 1,302, 475 of 483
     - 1,309 of 1,309, 479 of 487
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Hold at sign-off is 57 ps thinner than in run 24, because the eco stage
repairs only a miss and the extraction read +0.009 ns. The eco stage's
final reading agreed with sign-off (``make eco-signoff-compare`` passed).

After the run, ``make views-readback THREADS=4`` was called in the same
build folder. THREADS is an input of every OpenROAD stage, so make rebuilt
the floorplan, placement and clock tree at 4 threads before it was stopped
in global route. Those databases are byte for byte those of run 25 at 8
threads, the routed and final databases were not touched, and the
``--release`` check read the final files. ``views-readback`` itself was
not run on this release. Stage times: synthesis 60 s, placement 395 s,
clock tree 406 s, global route 252 s, detailed route 2,015 s, eco 156 s,
sign-off about 29 minutes (drc 1,724 s).
