Run 25: the read-data repair with a thirteenth bench run
========================================================

``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 739f5e5 with
an empty build folder, from 09:13 to 10:53 on 2026-12-23. The commit holds
the register file's 16-cycle read hold after a core reset and the new bench
run ``test=read_reset``.

Sign-off failed only its ``design`` check, because the bench had thirteen
runs and sign-off allows twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL aligner (not signed off): 28 passed; failed: design

The read-reset sweep was moved into ``test=handshake_reset`` (e454f5a), and
run 26 built that commit's successor from scratch. Run 25's flow inputs are
those of run 26, and its synthesized netlist and every database from the
floorplan to ``6_final.odb`` are byte for byte the same as run 26's (md5
compared). Its figures are therefore run 26's.
