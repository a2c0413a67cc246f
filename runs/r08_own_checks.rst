.. ======================================================================
.. r08_own_checks.rst
.. Own checks on the signed-off layout
.. ======================================================================

===================================
r08: own checks on the full2 layout
===================================

The project's own scripts were run on the layout that ``full2`` signed off
(``build/final``). They cover the targets that the sign-off command does
not measure. Port register skew is left to the command's ``clocks`` check
(12.7 ps against 52.1 ps in ``full2``), so the own scripts do not repeat it.

.. code-block:: text

   scan-sim   chains 0-5: 1,839 flops, chain 6: 1,837, chain 7 (axi_clk): 89,
              12,960 scan flops in all; every pattern out after exactly the
              chain length, no wrong bit
   fourstate  every control output known in 10,559 cycles after the resets
   outline_aspect         1.401:1    1.4:1 +/- 0.01      PASS
   start_utilization      52.8%      53% +/- 1           PASS
   slvt_share             5.9%       <= 28%              PASS
   candidate_file_gating  97.9%      >= 90%              PASS
   readout_depth          265 bits   1 flop a stage      PASS
   ir_drop_VDD            1.91%      <= 2%               PASS  (estimate)
   ir_drop_VSS            1.87%      <= 2%               PASS  (estimate)

The drop figures use the fake SRAMs' Liberty power at 960 MHz with a free
clock (18.8 mW for the five macros) and the cell power of the ``full2``
workload, and rest on typical-only views, so they are estimates. With 1.5 mW
booked a macro the command gave 1.60% and 1.67%.

Each script was seen to fail on a spoiled input: two swapped scan inputs
gave 929 wrong bits on chain 0; a die a quarter wider, every cell in SLVT,
ungated candidate-file flops, two crossed readout bits and SRAM energies
ten times the kit's each failed their check; a control flop without its
reset failed the four-state run.

Not checked here: shift timing (left to sign-off), drop with a layout other
than the one ``full2`` read (the script then falls back to vectorless power
and is expected to fail until sign-off runs again).
