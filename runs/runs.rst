.. ==========================================================================
.. runs.rst  Table of the runs of Arbroath-EVL
.. ==========================================================================

=========================================
Arbroath-EVL runs
=========================================

The table below gives every run that reached a stage of the flow or a
sign-off check that decided something. Slack is at the slow corner with
placement parasitics and ideal clocks, hold is the worst hold slack, and
area is standard-cell area without taps. A dash marks a figure that the
stage does not give.

====  ==================================  =========  =======  =======  ========  ========  ===  =========
Run   What                                Stage      WNS, ps  TNS, ns  Hold, ps  Overflow  DRC  Area, um2
====  ==================================  =========  =======  =======  ========  ========  ===  =========
R01   First bench on the whole RTL        RTL        \-       \-       \-        \-        \-   \-
R02   Bench on the RTL as Yosys reads it  RTL        \-       \-       \-        \-        \-   \-
R03   Trial synthesis, LANES 4 and 2      synthesis  \-       \-       \-        \-        \-   10,833
R04   Trial placement, LANES 2            placement  -195.5   -20.3    26.8      0         \-   10,897.6
R05a  Placement with scan, R04 RTL        placement  -289.1   -55.4    -1.0      \-        \-   11,855.2
R05   Placement with scan, timing fixes   placement  +21.1    0        +0.6      \-        \-   11,811.1
R06   Mutant runs                         RTL        \-       \-       \-        \-        \-   \-
R07   Mutant runs, second round           RTL        \-       \-       \-        \-        \-   \-
====  ==================================  =========  =======  =======  ========  ========  ===  =========

Each run that decided something has a record in this folder
(``rNN_*.rst``).
