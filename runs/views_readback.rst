Hand-off views of run 14 and their read-back
============================================

The aligner goes to the chip as a hard block, and ``make views`` writes the
views that the chip needs from the final database. The views below are those
of run 14 (release 1.0.1, commit f904e21), written inside its ``make
signoff`` from its final database, and this record reads them back. They are
build output and are not committed. ``make views-readback`` was run on run
14's build folder after its sign-off, in fresh OpenROAD sessions, against that
sign-off's functional timing (``signoff/full/timing/func``).

.. list-table::
   :header-rows: 1

   * - view in ``build/aligner/views``
     - content
     - written by
   * - ``aligner.gds``
     - layout, a copy of the finish stage's GDS
     - ``flow/def2gds.py`` (finish stage)
   * - ``aligner.lef``
     - abstract: outline, pins, obstructions
     - ``flow/views_lef.tcl``
   * - ``aligner.v``, ``aligner_power.v``
     - gate netlist without and with supply pins
     - finish stage
   * - ``aligner_slow.spef``, ``aligner_typ.spef``, ``aligner_fast.spef``
     - parasitics, the sign-off rules and scaling
     - ``flow/extract.tcl``
   * - ``aligner_slow.lib``, ``aligner_typ.lib``, ``aligner_fast.lib``
     - timing model for max analysis, one session per corner
     - ``flow/views_model.tcl``, ``flow/views_target.tcl``,
       ``flow/views_calibrate.tcl``
   * - ``aligner_slow_min.lib``, ``aligner_typ_min.lib``, ``aligner_fast_min.lib``
     - timing model for min analysis
     - the same
   * - ``aligner_func.sdc``, ``aligner_shift.sdc``
     - constraints of each mode, budgets resolved
     - ``flow/views_sdc.tcl``

Abstract
--------

``write_abstract_lef`` writes the pins correctly but merges the routed
shapes per layer into obstructions with gaps, lays them over the block's own
signal pins, and covers the supply pins on TopMetal1. ``flow/views_lef.tcl``
keeps its pins and writes the obstructions anew: Metal1 to Metal5 are
covered over the whole die except a clearance around each signal pin, and
TopMetal1 over the grid's extent less the supply straps. TopMetal2 stays
free. ``scripts/readback_lef.tcl`` read the abstract beside run 14's final
database and passed every item: outline and class, 288 pins with their
directions, uses and shapes (87 on the west edge and 117 on the east edge on
Metal3, 82 on the north edge on Metal2, and ``VDD`` and ``VSS`` with 46
TopMetal1 shapes each), no obstruction over a pin, and full cover on Metal1
to Metal5 (1, 84, 207, 1 and 1 rectangles) and on TopMetal1 (95 rectangles).

Constraints
-----------

Each mode's constraints are read on the final database with the clock tree
built, at all three corners, and written with ``write_sdc``. The written
file names the register nearest the mean clock arrival as the reference pin
of each port delay, so it needs no procedure to read. A fresh session read
each file back and compared every input port's arrival and every output
port's required time, by corner, clock, edge and side: all 3,384 lines of
each mode were equal.

Timing models
-------------

``write_timing_model`` times the block without the constraints' derates
(0.95 early, 1.05 late) and with an ideal slew at the clock pins, since the
input drivers are left out of its constraints so that the chip's drivers
count once. Under an empty top with the specification's drivers, such a
model reads every port easier than the block itself. Each corner is now
written in five steps, each in a session of its own:

1. ``flow/views_model.tcl`` writes the raw model from the functional
   constraints without ``set_driving_cell``.
2. ``flow/views_target.tcl`` times the block with the full functional
   constraints, derates and drivers included and the uncertainty set to
   zero, and writes each port's setup and hold requirement and latest and
   earliest clock-to-output time, counted from the clock edge at the block's
   clock port.
3. ``scripts/readback.tcl`` reads the raw model under an empty top whose
   ports carry every pin, with the specification's driver on every input,
   propagated clocks and zero port delays, and writes the same figures.
4. ``flow/views_calibrate.tcl`` moves every setup and hold constraint and
   every clock-to-output table of a pin by the difference at that pin. One
   table can't hold both the latest and the earliest output time, which
   differ by the derates, so the latest goes into ``aligner_CORNER.lib`` and
   the earliest into ``aligner_CORNER_min.lib``. The reset pins' recovery
   arcs stay as written, since they come from the constraints' bound on the
   path to each reset synchronizer and not from a clock relation.
5. ``scripts/readback.tcl`` reads the two libraries back (``read_liberty
   -max`` and ``-min``), and ``scripts/check_views_model.tcl`` fails if any
   port reads more than 20 ps easier than in step 2.

The top reads 122 inputs with setup and hold and 158 outputs. ``make
views-bad`` runs the last check on the raw model, which fails it (the first
line is ``FAIL w_ch_valid setup: the model is 0.249 ns optimistic``).

.. list-table:: Largest optimism of the raw and the delivered models at any port, run 14 (ns)
   :header-rows: 1

   * - figure
     - slow, raw
     - slow
     - typical, raw
     - typical
     - fast, raw
     - fast
   * - setup requirement
     - 0.311 (``n_reg_req``)
     - 0.0001
     - 0.193
     - 0.0001
     - 0.128
     - 0.0001
   * - hold requirement
     - 0.223 (``n_reg_wdata[23]``)
     - 0.0001
     - 0.138
     - 0.0001
     - 0.091
     - 0.0001
   * - latest clock to output
     - 0.166 (``n_reg_rdata[17]``)
     - 0.0001
     - 0.099
     - 0.0001
     - 0.061
     - 0.0001
   * - earliest clock to output
     - 0.327 (``n_reg_rdata[17]``)
     - 0.0001
     - 0.212
     - 0.0001
     - 0.148
     - 0.0001

Every port of the raw models was optimistic, by at least 0.07 ns for setup
at the slow corner. The delivered models give every port's figure within
0.1 ps of the block's, which is the rounding of the written tables, and are
neither optimistic nor pessimistic beyond that.

Read-back against sign-off
--------------------------

``make views-readback`` reads both models of each corner under the empty
top once more, and compares them with the block's port figures of two
sources. "Timed again" is our own timing of every port with the functional
constraints, as in step 2. "Sign-off" turns sign-off's slack at each port
into the same requirement, with sign-off's budgets counted from the clock
arrival at its reference register. Sign-off names only the worst start of
each endpoint, so an input whose endpoints also see worse paths from
elsewhere is missing there (the counts in parentheses). Against sign-off the
models are within 0.1 ps at every port where sign-off gives a figure, except
the hold requirement of ``n_reg_req``, where they are 40, 24 and 15 ps
pessimistic at the slow, typical and fast corners. Our own timing of that
port agrees with the models. The difference was not traced further, and it
errs on the safe side.

.. list-table:: Models against the block, per port, run 14
   :header-rows: 1

   * - corner
     - source
     - ports compared (setup, hold, latest, earliest)
     - optimism at worst
     - pessimism at most
   * - slow
     - timed again
     - 122, 122, 158, 158
     - 0.0001 ns
     - 0.0001 ns
   * - slow
     - sign-off
     - 77, 121, 158, 158
     - 0.0001 ns
     - 0.040 ns (hold)
   * - typical
     - timed again
     - 122, 122, 158, 158
     - 0.0001 ns
     - 0.0001 ns
   * - typical
     - sign-off
     - 77, 122, 158, 158
     - 0.0001 ns
     - 0.024 ns (hold)
   * - fast
     - timed again
     - 122, 122, 158, 158
     - 0.0001 ns
     - 0.0001 ns
   * - fast
     - sign-off
     - 77, 122, 158, 158
     - 0.0001 ns
     - 0.015 ns (hold)

The worst figure of each port group, with the undriven read-back beside the
driven one:

.. list-table:: slow corner (ns)
   :header-rows: 1

   * - ports
     - figure
     - view
     - view, driven
     - sign-off
     - timed again
     - difference
   * - ``w_*``
     - setup
     - 3.420
     - 3.351
     - 3.351 (67 of 69)
     - 3.351
     - +0.000
   * - ``w_*``
     - hold
     - 0.556
     - 0.631
     - 0.631 (68 of 69)
     - 0.631
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.411
     - -0.477
     - -0.477
     - -0.477
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.806
     - 0.874
     - 0.874
     - 0.874
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 6.079
     - 6.045
     - 6.045 (1 of 44)
     - 6.045
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -2.304
     - -2.271
     - -2.271
     - -2.271
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 2.627
     - 2.717
     - 2.717
     - 2.717
     - +0.000
   * - ``e_*``
     - clock-to-output, earliest
     - 1.684
     - 1.774
     - 1.774
     - 1.774
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 4.825
     - 4.877
     - 4.877
     - 4.877
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 2.950
     - 3.001
     - 3.001
     - 3.001
     - +0.000

.. list-table:: typ corner (ns)
   :header-rows: 1

   * - ports
     - figure
     - view
     - view, driven
     - sign-off
     - timed again
     - difference
   * - ``w_*``
     - setup
     - 1.927
     - 1.878
     - 1.878 (67 of 69)
     - 1.878
     - +0.000
   * - ``w_*``
     - hold
     - 0.429
     - 0.481
     - 0.481
     - 0.481
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.353
     - -0.400
     - -0.400
     - -0.400
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.601
     - 0.649
     - 0.649
     - 0.649
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 3.705
     - 3.681
     - 3.681 (1 of 44)
     - 3.681
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -1.419
     - -1.395
     - -1.395
     - -1.395
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 1.665
     - 1.726
     - 1.726
     - 1.726
     - +0.000
   * - ``e_*``
     - clock-to-output, earliest
     - 1.097
     - 1.158
     - 1.158
     - 1.158
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 2.982
     - 3.017
     - 3.017
     - 3.017
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 1.833
     - 1.868
     - 1.868
     - 1.868
     - +0.000

.. list-table:: fast corner (ns)
   :header-rows: 1

   * - ports
     - figure
     - view
     - view, driven
     - sign-off
     - timed again
     - difference
   * - ``w_*``
     - setup
     - 1.127
     - 1.092
     - 1.092 (67 of 69)
     - 1.092
     - +0.000
   * - ``w_*``
     - hold
     - 0.341
     - 0.378
     - 0.378
     - 0.378
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.301
     - -0.334
     - -0.334
     - -0.334
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.474
     - 0.508
     - 0.508
     - 0.508
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 2.394
     - 2.377
     - 2.377 (1 of 44)
     - 2.377
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -0.945
     - -0.928
     - -0.928
     - -0.928
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 1.108
     - 1.150
     - 1.151
     - 1.151
     - -0.001
   * - ``e_*``
     - clock-to-output, earliest
     - 0.755
     - 0.797
     - 0.797
     - 0.797
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 1.986
     - 2.009
     - 2.009
     - 2.009
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 1.223
     - 1.246
     - 1.246
     - 1.246
     - +0.000

"View" is the read-back without drivers, "view, driven" the one with the
specification's driver on every input, clocks included, which is how
sign-off times the block. The difference is "view, driven" less "timed
again". The driver's slew at the clock pins delays the block's tree, so the
driven figures differ from the undriven ones by up to 0.09 ns.

What was not checked
--------------------

The models were read in OpenSTA only. They hold no on-chip variation tables,
so a chip that derates the model's arcs as well counts the block's variation
twice, which errs on the safe side. The reset pins' recovery arcs are the
raw model's. The scan ports in shift mode were not read back, since the
models come from the functional constraints. Run 9's models, read back in an
earlier version of this record, were up to 0.33 ns optimistic at the slow
corner for the reasons given above.
