.. ===========================================================================
.. README.rst
.. Table of runs
.. ===========================================================================

============
Table of runs
============

Each run that decided something is listed in the table below, with its
record where one exists. Slack is in ps at SS from the layout flow's own
timer (5% derate, 22 ps uncertainty), an estimate until parasitics are
extracted.

====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
Run   Date        Stage reached   WNS ps   TNS ps  Hold    Overflow  DRC    Area um2          Record
====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
S1    2026-12-23  synthesis       +1       --      --      --        --     54,035 (8 lanes)  synth_trial.rst
S2    2026-12-23  synthesis       -4       --      --      --        --     31,865 (4 lanes)  p1_placed.rst
P1    2026-12-23  placement       +14.7    0       --      not run   --     35,624            p1_placed.rst
M1    2026-12-23  mutants         --       --      --      --        --     --                p1_placed.rst
M2    2026-12-23  mutants         --       --      --      --        --     --                p1_placed.rst
====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
