.. ==========================================================================
.. r34_repairs_trial.rst  First layout of the repairs, stopped at the ECO
.. ==========================================================================

===================================================
R34 First layout of the repairs, stopped at the ECO
===================================================

1 Run
=====

R34 laid out the first three RTL repairs after release 1.1 (commits
2b65c87, 720225b and 9a3aaf9, with the comments of 82202a5):
``make final NUM_CORES=12`` in a clean clone of 82202a5 with an empty
build folder, from 06:11. Before its ECO stage the clone was moved to
00e8af1, whose ECO stage also holds the hold of ``scan_en`` into the scan
enables (``flow/eco_timing.tcl``). The only other input of the flow that
changed between the two commits is a comment in ``rtl/evl_ingress.sv``,
whose date was set back so that the engine did not synthesize again.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  17 min        9,524.4 um2 placed, 53.3%, setup +7.4 ps
Clock tree                              6 min         setup +3.5 ps, hold +5.2 ps with margins
Global route with hold repair           11 min        no overflow, setup +10.2 ps, hold +10.0 ps
Detailed route                          57 min        0 violations
ECO repair                              6 min         see below
ECO detailed route                      killed        out of memory, 08:12
======================================  ============  ==========================================

The ECO stage found the extracted design at::

  stage   corner setup WNS setup TNS  hold WNS  hold TNS   slew    cap
  before  slow       -6.2     -10.0      -9.7      -9.7     46      0
  before  fast      235.6       0.0      -0.8      -0.8      0      0

and repaired setup to +12.4 ps with two threshold swaps, the hold miss at
``u_fill_group.u_fse_build.sort_vector[60]/SI`` with one hold buffer (+2.9
ps left), and one slew violation with one buffer, leaving 12 nets to
route again.

2 Stop
======

The design review of the repairs (``doc/design_review.rst``, C6) found a
crossing hazard in 9a3aaf9: a TAP reset with ``jtag_tck`` stopped let the
TAP side's stale toggle read a word that the reset was changing. Its fix,
fa933ee, changes the RTL, so R35 was started at fa933ee at 07:19 beside
R34, which went on only to try the new ECO stage and the mode SDC writer.
With R35's detailed route beside it the ECO stage's detailed route ran out
of memory (the kernel killed ``openroad`` at 27 GB), and R34 was not run
again. Two detailed routes of this design must not run side by side on a
machine of 48 GB.

On R34's routed database (``5_route.odb``), ``make VIEWS_DB=...
build/arbroath_evl/views/func_slow.sdc`` ran the new extraction with via
resistance in 1 min and wrote ``func_slow.sdc`` (966 port delays as
numbers, no ``source`` and no sign-off procedure) in 1 min 20 s. Sign-off
did not run on R34, so its delays were not compared.
