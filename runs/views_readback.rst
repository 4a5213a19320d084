Hand-off views of run 17 and their read-back
============================================

The aligner goes to the chip as a hard block, and ``make views`` writes the
views that the chip needs from the final database. The views below are those
of run 17 (release 1.1, commit ac38d08), written inside its ``make
signoff`` from its final database, and this record reads them back. They are
build output and are not committed. ``make views-readback`` was run on run
17's build folder after its sign-off, in fresh OpenROAD sessions, against that
sign-off's functional timing (``signoff/full/timing/func``). Run 14's
read-back (release 1.0.1), which this record replaces, gave the same result
except for the one port discussed under "Read-back against sign-off".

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
free. ``scripts/readback_lef.tcl`` read the abstract beside run 17's final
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
views-bad`` runs the last check on the raw model, which fails it (in run 17
the first line is ``FAIL w_ch_valid setup: the model is 0.233 ns
optimistic``).

.. list-table:: Largest optimism of the raw and the delivered models at any port, run 17 (ns)
   :header-rows: 1

   * - figure
     - slow, raw
     - slow
     - typical, raw
     - typical
     - fast, raw
     - fast
   * - setup requirement
     - 0.312 (``n_reg_req``)
     - 0.0001
     - 0.192
     - 0.0001
     - 0.126
     - 0.0001
   * - hold requirement
     - 0.206 (``n_reg_req``)
     - 0.0001
     - 0.125
     - 0.0001
     - 0.081
     - 0.0001
   * - latest clock to output
     - 0.162 (``n_reg_rdata[8]``)
     - 0.0001
     - 0.097
     - 0.0001
     - 0.060
     - 0.0001
   * - earliest clock to output
     - 0.347 (``n_reg_rdata[28]``)
     - 0.0001
     - 0.222
     - 0.0001
     - 0.151
     - 0.0001

Every port of the raw models was optimistic, by at least 0.05 ns for setup
at the slow corner (``scripts/check_views_model.tcl`` on the raw read-back
against step 2's figures, run by hand on run 17's build). The delivered models give every port's figure within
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
the hold requirement of ``w_ch_valid``, where they are 539, 317 and 39 ps
pessimistic at the slow, typical and fast corners. Sign-off's only hold line
that starts at ``w_ch_valid`` ends at ``missing_pulse_reg/D`` (slack
+1.571 ns at the slow corner); the port's worst hold path ends at an
endpoint where another start is worse, so sign-off does not name it, and
the figure taken from sign-off is that of an easier path. Our own timing of
every path from the port agrees with the models. The difference errs on the
safe side. In run 14 the one such port was ``n_reg_req`` (40, 24 and 15 ps),
and it is within 10 ps in run 17.

.. list-table:: Models against the block, per port, run 17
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
     - 0.539 ns (hold, ``w_ch_valid``)
   * - typical
     - timed again
     - 122, 122, 158, 158
     - 0.0001 ns
     - 0.0001 ns
   * - typical
     - sign-off
     - 77, 121, 158, 158
     - 0.0001 ns
     - 0.317 ns (hold, ``w_ch_valid``)
   * - fast
     - timed again
     - 122, 122, 158, 158
     - 0.0001 ns
     - 0.0001 ns
   * - fast
     - sign-off
     - 77, 121, 158, 158
     - 0.0001 ns
     - 0.039 ns (hold, ``w_ch_valid``)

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
     - 3.309
     - 3.247
     - 3.247 (67 of 69)
     - 3.247
     - +0.000
   * - ``w_*``
     - hold
     - 0.483
     - 0.557
     - 0.557
     - 0.557
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.345
     - -0.415
     - -0.415
     - -0.415
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.714
     - 0.785
     - 0.785
     - 0.785
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 5.492
     - 5.489
     - 5.489 (1 of 44)
     - 5.489
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -2.036
     - -2.036
     - -2.036 (43 of 44)
     - -2.036
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 2.783
     - 2.873
     - 2.873
     - 2.873
     - +0.000
   * - ``e_*``
     - clock-to-output, earliest
     - 1.599
     - 1.690
     - 1.690
     - 1.690
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 5.006
     - 5.029
     - 5.029
     - 5.029
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 3.654
     - 3.676
     - 3.676
     - 3.676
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
     - 1.897
     - 1.852
     - 1.852 (67 of 69)
     - 1.852
     - +0.000
   * - ``w_*``
     - hold
     - 0.360
     - 0.412
     - 0.412
     - 0.412
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.285
     - -0.334
     - -0.334
     - -0.334
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.512
     - 0.563
     - 0.563
     - 0.563
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 3.376
     - 3.374
     - 3.374 (1 of 44)
     - 3.374
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -1.268
     - -1.268
     - -1.268 (43 of 44)
     - -1.268
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 1.712
     - 1.773
     - 1.773
     - 1.773
     - +0.000
   * - ``e_*``
     - clock-to-output, earliest
     - 1.022
     - 1.083
     - 1.083
     - 1.083
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 3.073
     - 3.086
     - 3.086
     - 3.086
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 2.258
     - 2.271
     - 2.271
     - 2.271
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
     - 1.138
     - 1.105
     - 1.105 (67 of 69)
     - 1.105
     - +0.000
   * - ``w_*``
     - hold
     - 0.272
     - 0.309
     - 0.309
     - 0.309
     - +0.000
   * - ``n_pulse_start``
     - setup
     - -0.228
     - -0.263
     - -0.263
     - -0.263
     - +0.000
   * - ``n_pulse_start``
     - hold
     - 0.385
     - 0.421
     - 0.421
     - 0.421
     - +0.000
   * - ``n_reg_* in``
     - setup
     - 2.225
     - 2.224
     - 2.224 (1 of 44)
     - 2.224
     - +0.000
   * - ``n_reg_* in``
     - hold
     - -0.862
     - -0.862
     - -0.862 (43 of 44)
     - -0.862
     - +0.000
   * - ``e_*``
     - clock-to-output, latest
     - 1.097
     - 1.139
     - 1.139
     - 1.139
     - +0.000
   * - ``e_*``
     - clock-to-output, earliest
     - 0.686
     - 0.729
     - 0.729
     - 0.729
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, latest
     - 2.021
     - 2.030
     - 2.030
     - 2.030
     - +0.000
   * - ``n_reg_* out``
     - clock-to-output, earliest
     - 1.493
     - 1.501
     - 1.501
     - 1.501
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
