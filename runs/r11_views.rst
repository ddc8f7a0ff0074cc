.. ==========================================================================
.. r11_views.rst  Hand-off views written by make views
.. ==========================================================================

=========================================
R11 Hand-off views
=========================================

1 Runs
======

``make views`` writes the hand-off views of the final database into
``build/arbroath_evl/views/``. The GDS is a copy of the flow's
``6_final.gds``, the abstract comes from ``write_abstract_lef``, the
netlist from ``write_verilog`` without the physical-only cells, and the
SPEF from OpenRCX with the platform's extraction rules. A Liberty model is
written at SS and at FF by ``write_timing_model``, each in a session of its
own with only that corner's libraries loaded. The models read
``constraints/views.sdc``, which is ``func.sdc`` without its
``set_driving_cell``. The four mode SDCs are copied as committed.

No final or routed database of the design existed during this run. The
views were therefore written with ``make view-files``, which leaves the
flow alone, from a copy of ``5_1_grt.odb``, the global-route database of
the flow at commit dddaaa6. The command was the one below.

::

  make -k view-files NUM_CORES=3 VIEWS_DB=.../5_1_grt.odb

2 Output
========

The abstract, the netlist and the SDCs were written from the global-route
database, and the session took 29 s. The files are given in the table
below.

======================  ============  =========================================
File                    Bytes         Content
======================  ============  =========================================
``arbroath_evl.lef``    84,187        142.074 x 225.99 um, 489 signal pins
                                      on M4 and M5, VDD and VSS on M9
``arbroath_evl.v``      11,677,385    95,462 instances, of them 10 macros.
                                      The 3,428 well taps are left out
``func.sdc`` and three  4,502 to      Equal to the committed files
others                  4,573
======================  ============  =========================================

The SPEF step stopped on the database as it should, with its own error.

::

  [ERROR FLW-0932] .../5_1_grt.odb has no detailed routes to extract.
  make: *** [flow/views.mk:57: .../views/arbroath_evl.spef] Error 2

Without that check the extractor warned ``Nothing is extracted out of 95600
nets`` (RCX-0107), wrote no SPEF and ended with status 0. The Liberty
models need the SPEF and were not made. The GDS step stopped because there
is no ``6_final.gds``, and with an empty stand-in it stopped on ``test -s``.

To see the models, ``timing_model.tcl`` was run once more from a scratch
copy that estimates placement parasitics in place of reading the SPEF.
Both models have the 489 signal pins and 621 arcs, and their clock
insertion on ``clk`` reads as follows (ps, rise and fall, placement
estimates).

::

  slow  clk  min_clock_tree_path  235.2  247.2   max_clock_tree_path  437.9  472.5
  fast  clk  min_clock_tree_path  150.9  158.6   max_clock_tree_path  298.7  320.2

The FF model was written the same way from ``func.sdc`` with its driving
cell as well. The ``BUFx2`` on the clock port then added 16.3 to 17.0 ps
to the insertion of ``clk`` and 8.0 to 8.5 ps to every clock-to-output
arc, and it moved the setup and hold constraints of the inputs by up to
14.4 ps.

The extraction and model scripts were also run on the platform's ``gcd``
example after the stock flow had routed and finished it. The netlist
equalled the stock flow's ``6_final.v`` and the SPEF its ``6_final.spef``,
except for the date in the header, and both models were written from that
SPEF.

3 Views of the first full pass
==============================

After R10, ``make -k view-files NUM_CORES=2`` wrote every view from the
final database of the first full pass, with no step failing. The files
and their sizes are given below.

=============================  =============
File                           Bytes
=============================  =============
``arbroath_evl.gds``           125,015,376
``arbroath_evl.lef``           84,187
``arbroath_evl.v``             11,677,385
``arbroath_evl.spef``          158,369,704
``arbroath_evl_slow.lib``      462,232
``arbroath_evl_fast.lib``      461,039
``func.sdc`` and three more    4,502 to 4,573
=============================  =============

4 Not checked
=============

``make views`` itself has not run after a ``make final`` of the same
session. The extraction rules hold a single process
corner, so both models read the same parasitics, while *Arbroath-EVL
plan*, section 9.1, times FF with minimum RC. The models carry the derates of
``func.sdc``. They also list VDD and VSS as plain inputs of no
capacitance, because ``write_timing_model`` writes no ``pg_pin``, and no
top has yet read them beside the abstract.
