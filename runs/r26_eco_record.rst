.. ======================================================================
.. r26_eco_record.rst
.. Recorded figures of the second 1.1 layout
.. ======================================================================

===============================================
r26: recorded figures of the second 1.1 layout
===============================================

The sign-off command judged the second 1.1 layout (DEF SHA-256
``bc482e12...``, rebuilt in the work tree at eight threads) once more, in
a run of its own with ``--record``, which writes the variant's figures to
``runs/signoff.csv``:

.. code-block:: text

    signoff run signoff/tubeworm_kf.toml -D variant=eco -D tag=-eco -j 8 \
        --record --out build/eco/signoff/record

It took 30 minutes. Every check but ``record`` passed, and ``record``
failed only on the pending row that this run made stale:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 566 s
    PASS  bench        16 of 16 items passed, 639 s
    PASS  rtl          7 of 7 items passed, 839 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tubeworm_kf-eco:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tubeworm_kf-eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The pending row was removed with the figures, so that nothing of either
release is pending. The recorded figures are those of r24: 812 cycles,
85.8% and 48.0% converged, no duplicate event, 57,010 cells after
synthesis, 10,214 um2 of cells, 400,475 um of wire, 35.80 mW, setup
+25.2 ps at SS and hold +4.85 ps at FF, over 54,226 timed endpoints.

1 Hold at FF
============

The worst hold path at FF, in both modes, is a scan link: ``QN`` of
``u_kalman_lane.s15_chi[11]`` straight into ``SI`` of
``u_track_output.store_q[437]``, with no cell between, at +4.9 ps. The
ECO kept this link and this flop, but changed the flop's data cone, and
hung 22 new flops on its clock leaf ``clknet_leaf_252_clk``, whose sinks
went from 28 to 50. The capture clock now arrives at 171.4 ps against a
launch at 142.1 ps (13.7 ps of it common), so the link's margin fell
below the 5 ps aim. The next paths are the ``axi_rst_n`` input and a scan
input into ``axi_rst_q`` at +5.5 ps, as in release 1.0. The aim is missed
by 0.1 ps; a hold buffer on this link, in the ECO stage, would be the
fix, and was not made.
