.. ==================================================================
.. README.rst
.. Table of layout and sign-off runs
.. ==================================================================

====
Runs
====

1. Table
========

Each row is one run that decided something. Slacks are in ps at the SS
corner with 5% OCV. Placement figures use ideal clocks and placement
parasitics. Area is the standard-cell area without fill and taps, memories
apart. The record of each run is the file named in the first column.

======================  =======  =========  =====  =======  ====  ========  ===  ========  =========
record                  commit   stage      WNS    TNS      hold  overflow  DRC  area um2  instances
======================  =======  =========  =====  =======  ====  ========  ===  ========  =========
``01_first_synthesis``  ae4b010  synthesis  -272   -26160   n/a   n/a       n/a  4980      28585
``02_clock_mux``        ae4b010  placement  -4005  -431297  n/a   44        n/a  n/a       n/a
``03_trial_placement``  b92708c  placement  +31.6  0        n/a   44        n/a  6564      38221
``04_first_mutants``    e8135f9  routing    -6.6   -19.3    -173  0         6    n/a       n/a
======================  =======  =========  =====  =======  ====  ========  ===  ========  =========
