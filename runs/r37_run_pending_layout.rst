.. ==========================================================================
.. r37_run_pending_layout.rst  The run_pending repair laid out, R37 and R38
.. ==========================================================================

==========================================================
R37 and R38 The run_pending repair laid out
==========================================================

1 Run
=====

R37 lays out the repair of ``evl_tap_status`` (7ac8fe5): ``run_pending``
is set only by a write that changes RUN from 0 to 1, so that a core reset
after RUN was written 1 again over a finished run no longer reads ABORTED.
The outline, floorplan, constraints and flow are R36's.

``make signoff NUM_CORES=12`` ran from 17:15 to 19:45 in a clean clone of
7ac8fe5 with an empty build folder, with nothing else running but a
sign-off run of the design, bench, coverage and mutants checks at two
threads. ``views/`` still held R36's views, so the run was made for its
views and figures, and its ``rebuilt`` check was expected to fail.

======================================  ============  ==========================================
Stage                                   Wall time     Result
======================================  ============  ==========================================
Synthesis to placement                  12 min
Clock tree                              4 min
Global route with hold repair           9 min
Detailed route                          47 min        0 violations
ECO stage                               31 min        0 violations, second session (section 2)
Final database, GDS, views              14 min
Sign-off run with ``--record``          18 min        SIGNOFF FAIL on ``rebuilt`` only (section 3)
Own checks                              13 min        7 of 8 pass, the views check fails (section 4)
======================================  ============  ==========================================

2 ECO route
===========

The ECO stage found no setup or hold miss on the extracted routed design
(setup +27.2 ps at SS, hold +14.6 ps at SS and +6.9 ps at FF by its own
measure) and three slew misses at SS, which it repaired with three
buffers. Its first detailed-route session stopped as R36's did::

  [ERROR DRT-1231] Pin u_fill_group.u_fse_build.walk_vector\[53\]$_SDFFE_PP0P_/SE does not have access point
  [ERROR FLW-0951] DRT-1231: the nets of .../reports/5_4_eco_stuck.txt lose their wires in a new session.

The second session took the wires of ``net18678`` off and routed clean
(from 145 violations in its first pass to 0), seven nets rerouted in all.

3 Sign-off
==========

The sign-off run ended ``SIGNOFF FAIL arbroath_evl (not signed off): 29
passed; failed: rebuilt``. ``rebuilt`` passed 1 of 21 items, since the
committed views were R36's; every other check passed, with ``slack`` 84 of
84, ``rtl`` 7 of 7, ``mutants`` 27 of 30 and 17 of 20 with R36's
survivors, and ``routing``, ``drc`` and ``lvs`` clean. The worst setup path
runs from ``u_buffer.ver_sel[2]`` to ``u_verify_group.u_dec_hdr.block_size[15]``
(+27.1 ps at SS), and the worst hold paths are ``scan_in[2]`` into
``u_buffer.drain_rd_data[90]/SI`` (+14.4 ps at SS) and a chain link from
``u_fse_build.of_running[29][5]`` to ``of_running[26][5]/SI`` (+6.9 ps at
FF).

4 Own checks and the views
==========================

Seven own checks passed. The views check failed::

  time_top: s_axis_seq_tvalid setup: model 65.2 ps, sign-off 55.0 ps, +10.2 ps better
  time_top: m_axis_out_tready setup: model 68.0 ps, sign-off 58.0 ps, +10.0 ps better
  time_top: model minus sign-off, input setup: 31 ports, +2.9 to +10.2 ps, median +8.5 ps
  time_top: FAIL, 2 faults

Every input's setup read 2.9 to 10.2 ps better in the SS model than in
sign-off's flat run (R36: up to +9.7 ps). The models' input constraints
are single values, and ``flow/model_arcs.tcl`` measured them with no driver
on the input, so at a slew of 0. At the top, and in sign-off's flat run,
the input is driven by the ``BUFx2`` that ``func.sdc`` names. On
``s_axis_seq_tvalid`` the driver adds 6.3 ps at the pin and its 15.7 ps
slew slows the first hold buffer by 4.4 ps, 10.4 ps in all; the top counts
the driver's own delay but not the slower stages behind it.

The change of 997a5f1 drives each input with that driver while the
constraints are measured, and takes the driver's own delay off again.
``make view-files`` and ``make check-views`` with it on R37's final
database gave ``VIEWS PASS``: models minus flat at SS, input setup -0.5 to
+5.8 ps and input hold -6.9 to +6.3 ps; at FF, input setup +1.2 to +2.1 ps
and input hold -10.2 to +2.4 ps; the outputs as before. The views that it
built are committed at 997a5f1.

5 Utilization
=============

The cells take 10,057.5 um2 with taps of the 18,176.9 um2 that the macros
leave, 55.33%, under the window of 55.5% to 56% that the project set for
the outline. Cell area at sign-off is 9,965.2 um2 (R36: 10,043.6), with
1,841 hold buffers (R36: 1,969) and 92,919 placed cells (R36: 93,785): the
repair's layout needed fewer hold and repair buffers than R36's on the same
outline. The outline was sized from R35's growth from synthesis with 0.5%
allowed for a larger spread only.

6 R38
=====

R38, ``make signoff NUM_CORES=12`` in a clean clone of ffbffb0 (R37's
views, before the change to the timing models), started at 19:23. It was
stopped in its detailed route at 20:12, once R37's views check had shown
that the committed views would fail that check again, and R39 started
from 997a5f1 (``r39_clean_pass.rst``).
