.. ======================================================================
.. index.rst
.. Table of flow and sign-off runs
.. ======================================================================

====
Runs
====

Each run that decided something is listed in the following table, with a
record of its own where the run changed the design or the flow. Slacks are
at the SS corner in ``func`` mode, in ps. A dash means the stage did not
produce the figure.

=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================
Run    Commit    Stage        Cells          WNS     TNS    Hold   Overflow  DRC   Area um2   Record
=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================
r01    1f284ac   synthesis    52,057         +1      0      --     --        --    8,001.6    ``r01_first_synthesis.rst``
r02    ba092be   placement    56,297         +25.5   0      --     --        --    9,272      ``r02_first_placement.rst``
=====  ========  ===========  =============  ======  =====  =====  ========  ====  =========  ===================================

The function checks of the sign-off command are listed in the following
table.

=====  ========  =============================================  ======================================
Run    Commit    Checks                                         Result
=====  ========  =============================================  ======================================
fn1    7da4a81   lock, design, bench, coverage, mutants         all pass; 5 mutant survivors noted
=====  ========  =============================================  ======================================
