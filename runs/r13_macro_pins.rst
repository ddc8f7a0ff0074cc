.. ==========================================================================
.. r13_macro_pins.rst  Macro pin check on R13's final database
.. ==========================================================================

=========================================
R13m Macro pin check on R13
=========================================

1 Run
=====

``make check-macro-pins`` timed every SRAM input of R13's final database
(``/var/cache/arbroath-evl/full/arbroath_evl/6_final.odb``) with the func
SDC and sign-off's parasitics
(``/var/cache/arbroath-evl/full/signoff/full/parasitics``), one corner a
session. The inputs were passed as before:

.. code-block:: text

   make check-macro-pins \
     CHECK_DB=/var/cache/arbroath-evl/full/arbroath_evl/6_final.odb \
     SIGNOFF_DIR=/var/cache/arbroath-evl/full/signoff/full NUM_CORES=2

The check first ran as committed in d1b0f97, on one thread, with its
output in ``/var/cache/arbroath-evl/macro-dev/checks``. It ran again with
the failure conditions of section 3 (commit c131d6e), on two threads, with
its output in ``/var/cache/arbroath-evl/macro2-dev/checks``. A session
took about 2.5 minutes. Both runs ended ``MACRO_PINS PASS``, and their
per-macro slacks and leads are identical. Plan section 9.3 gives them.

2 Results
=========

The table below compares the two runs. Slacks are in ps.

==================================  ================  ================
Figure                              d1b0f97           c131d6e
==================================  ================  ================
Least setup slack, SS               +18.5             +18.5
Least hold slack, FF                +46.3             +46.3
Failing slack                       under 0           under +5
Macro inputs in the database        not counted       1,053
Timed at setup and hold             1,053             1,053
Held by case analysis               not reported      0
Unannotated drivers                 not counted       0
Outputs without a net               not counted       937
Result                              PASS              PASS
==================================  ================  ================

Both worst paths end at symbol list 0
(``u_verify_group.u_dec_hdr.g_list[0].u_sram.u_macro``):

.. code-block:: text

   Setup       18.5  u_verify_group.u_dec_hdr.u_table.state[0]$_SDFFE_PP0P_/QN to addr_in[5]
   Hold        46.3  u_verify_group.u_dec_hdr.u_table.entry_q[20]$_SDFFCE_PP0P_/QN to wd_in[20]

The timer's annotation report lists 937 unannotated drivers at both
corners. Every one is the output of a clock-tree dummy load
(``clkload0/Y`` to ``clkload936/Y``), which has no net, so the check counts
such outputs apart and fails only on a driver whose net has no parasitics.

Sign-off's ``FF.spef``, ``SS.spef`` and ``TT.spef`` are the same file
(157,794,695 bytes, one checksum). The SS and FF sessions therefore differ
in their cell views only, on one nominal extraction.

3 Review of section 9.3
=======================

Section 9.3 and the check were reviewed, and six findings were answered
as the table below gives.

===  ========  ==============================  ===================================
No.  Severity  Finding                         Answer
===  ========  ==============================  ===================================
1    Serious   The 10% macro derate scales     The check fails under +5 ps at
               the macros' own delays, not     every macro input, 10% of the
               their flat 50 ps setup and      checks. Section 9.3 names the
               hold checks, so it gives no     floor as the margin, and its lead
               margin at the macro inputs      derivation takes it in (41 ps)
2    Minor     The scan modes are not timed    Section 9.3 and R16's row state
               by the check                    that they rest on sign-off's hold
                                               check
3    Minor     The three SPEF files are one    Section 9.1 gives one nominal
               nominal extraction, against     extraction for both corners with
               Max and Min RC in section 9.1   the 5% net derate as the only RC
                                               allowance, and 9.3's figures say
                                               so
4    Minor     Nothing ties the parasitics     The check fails on an unannotated
               and the pin count to the        driver and on a timed input count
               timed design                    that differs from the database's,
                                               and reports inputs held by case
                                               analysis
5    Minor     The first run and its           This record and its row in the
               seen-to-fail cases had no       table of runs. Section 9.3 and the
               record                          README name R13m beside R13
6    Minor     R15's figures in 9.3 are        Section 9.3 calls them clock-tree
               clock-tree-stage estimates      stage estimates before routing
===  ========  ==============================  ===================================

4 Seen to fail
==============

Every failure condition was seen to fail once on a bad input, as the table
below gives. The bad SDCs are copies of the func SDC, passed in
``MACRO_PINS_SDC``, and the bad SPEF is sign-off's with one net removed.
The first two cases ran with the check of d1b0f97 in
``/var/cache/arbroath-evl/macro-dev``, and the last three with that of
c131d6e in ``/var/cache/arbroath-evl/macro2-dev/bad``.

==========================  =======================================  =========
Condition                   Bad input                                Result
==========================  =======================================  =========
Negative slack              Uncertainty 55 ps setup, 60 ps hold      FAIL
Missing parasitics          Parasitics folder without SPEF           FAIL
Slack under +5 ps           Hold uncertainty 50 ps                   FAIL (FF)
Unannotated driver          SPEF without the net ``_000004_``        FAIL
Timed input count           ``wd_in[0]`` of symbol list 0 held at 0  FAIL
==========================  =======================================  =========

The failing lines were the following.

.. code-block:: text

   MACRO_PINS FAIL SS: setup -1.5 ps into u_verify_group.u_dec_hdr.g_list[0].u_sram.u_macro
   MACRO_PINS FAIL FF: hold -5.7 ps into u_verify_group.u_dec_hdr.g_list[0].u_sram.u_macro; hold -2.5 ps into u_verify_group.u_seq_dec.g_table[1].u_sram.u_macro; hold -4.1 ps into u_verify_group.u_seq_dec.g_table[2].u_sram.u_macro
   MACRO_PINS FAIL SS: cannot read /var/cache/arbroath-evl/macro-dev/empty/SS.spef
   MACRO_PINS FAIL FF: cannot read /var/cache/arbroath-evl/macro-dev/empty/FF.spef
   MACRO_PINS FAIL FF: hold +4.3 ps into u_verify_group.u_dec_hdr.g_list[0].u_sram.u_macro, under +5.0
   MACRO_PINS FAIL SS: 1 unannotated and 0 partially unannotated drivers in SS.spef
   MACRO_PINS FAIL FF: 1 unannotated and 0 partially unannotated drivers in FF.spef
   MACRO_PINS FAIL SS: 1052 of 1053 macro inputs timed, 1 held by case analysis
   MACRO_PINS FAIL FF: 1052 of 1053 macro inputs timed, 1 held by case analysis

5 Not checked
=============

The check times func only, which covers mbist. Hold into the macros in
the scan modes rests on sign-off's hold check, without the +5 ps floor.
No RC corner was timed, since sign-off extracts once. The input count is
checked against the database that is timed, and the 1,221 inputs at
``LANES = 4`` were not measured. The SRAM views are typical only, so every
slack into a macro is an estimate.
