.. ==========================================================================
.. runs.rst  Table of the runs of Arbroath-EVL
.. ==========================================================================

=========================================
Arbroath-EVL runs
=========================================

The table below gives every run that reached a stage of the flow or a
sign-off check that decided something. Up to placement, slack is at the
slow corner with placement parasitics and ideal clocks. From the clock
tree on, slack and hold are the flow's own with both corners loaded and
propagated clocks (placement or global-route parasitics), except the
routed rows of R10 and R13, which give sign-off's worst over all modes and
corners on extracted parasitics, and R13m, which gives the worst slack
into the macros in func on the same parasitics. Area is standard-cell
area, without taps up to R07 and with them from R08 on. DRC counts the
router's violations. A dash marks a figure that the stage does not give.
R18 gives the ECO stage's own worst on extracted parasitics with the
flow's SDC, before its repair, since its route did not finish. The routed
rows of R20 to R25 give sign-off's worst, like R10 and R13. R24's stages
up to detailed route repeat R22's figures, and its final database is
R22x's (``r24_closing_pass.rst``); R25's final database is R24's
(``r25_release_pass.rst``). R27 was stopped in detailed placement, which
did not end with the zone screen standing; R29 continued R28's build from
its placement, and R30 repeated it from a clean checkout
(``r29_closing_pass.rst``). R31 is the clean pass and release run of
release 1.0.1 (``r31_release_pass.rst``). Areas of R26 and later rows
are without taps, as sign-off's ``cell_area_um2`` counts them.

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
R08   Own final checks and their faults   CTS        \-       \-       \-        \-        \-   12,346.9
R09   First clock tree                    CTS        +12.5    0        +10.0     \-        \-   12,423
R09b  Balanced tree, commit e445756       CTS        +12.5    0        +9.2      \-        \-   \-
R09c  Balanced tree, commit e445756       global     +11.0    0        +10.0     0         \-   \-
R10   First full pass, global route       global     +4.0     0        +10.0     0         \-   \-
R10   First full pass, routed             GDS        +3.4     0        +4.0      0         0    12,430.1
R11   Hand-off views, final database      GDS        \-       \-       \-        \-        \-   \-
R12   Mutants, halt phase, correction     RTL        \-       \-       \-        \-        \-   \-
R13   Second full pass, global route      global     +10.1    0        +10.0     0         \-   \-
R13   Second full pass, routed            GDS        +18.5    0        -3.8      0         0    12,418.5
R13m  Macro pin check, R13 final          GDS        +18.5    \-       +46.3     \-        \-   \-
R14   Mutants, report timing bounds       RTL        \-       \-       \-        \-        \-   \-
R15   Macro clock lead, R13 placement     CTS        +4.2     0        +5.4      \-        \-   \-
R16   Power grid for the FSE tables       global     \-       \-       \-        0         \-   \-
R17   RTL comparison, named arrays        floorplan  \-       \-       \-        \-        \-   \-
R13v  Hand-off views of R13, checked      GDS        \-       \-       \-        \-        \-   \-
R18   ECO trial on R13's routed database  ECO        -1.0     -0.001   -3.4      \-        \-   \-
R19   Cells by unit and zones of R13      GDS        \-       \-       \-        \-        \-   12,418.5
R20   Closing pass, global route          global     +10.7    0        +10.0     0         \-   \-
R20   Closing pass, routed                GDS        +8.6     0        -2.7      0         0    12,226.0
R21   Hold repair at GR, global route     global     +13.7    0        +14.6     0         \-   \-
R21   Hold repair at GR, routed           GDS        +3.6     0        +3.0      0         0    12,371.6
R21v  Timing models of R21 against flat   GDS        \-       \-       \-        \-        \-   \-
R22   Closing pass, global route          global     +10.5    0        +14.6     0         \-   12,312.3
R23   Hold margins by kind, trial         global     +10.5    0        +10.0     0         \-   12,206.0
R22   Closing pass, routed                GDS        +15.1    0        +1.4      0         0    12,312.6
R22x  ECO load split on R22's route       ECO        +15.1    0        +1.4      \-        \-   \-
R24   Closing pass, routed, SIGNOFF PASS  GDS        +15.1    0        +1.4      0         0    12,313.2
R25   Release pass of the head, routed    GDS        +15.1    0        +1.4      0         0    12,313.2
R26   Placement control, no screens       placement  +11.2    0        +11.9     \-        \-   11,717.3
R27   Hub middle screen                   placement  \-       \-       \-        \-        \-   \-
R28   Zone screens, global route          global     +14.6    0        +14.8     0         \-   12,317.8
R29   Hold margins by kind, global route  global     +14.6    0        +8.5      0         \-   12,208.6
R29   Closing pass, routed, SIGNOFF PASS  GDS        +15.8    0        +5.9      0         0    12,208.6
R30   Clean pass of the head, routed      GDS        +15.8    0        +5.9      0         0    12,208.6
R31   Release 1.0.1, clean pass, routed   GDS        +15.8    0        +5.9      0         0    12,208.6
R32   Release 1.1 candidate, routed       GDS        +2.1     0        +6.2      0         0    9,986.1
R33   Release 1.1, clean pass, routed     GDS        +2.1     0        +6.2      0         0    9,986.1
R34   Repairs, stopped in the ECO route   ECO        -6.2     -0.01    -9.7      0         0    \-
R35   Repairs of release 1.1, routed      GDS        +4.0     0        +1.9      0         0    10,027.8
R36   Repairs on the new outline, routed  GDS        +4.7     0        +3.1      0         0    10,043.6
R37   run_pending repair, routed          GDS        +27.1    0        +6.9      0         0    9,965.2
R38   Clean pass of ffbffb0, stopped      detailed   \-       \-       \-        \-        \-   \-
R39   Clean pass of 997a5f1, routed       GDS        +27.1    0        +6.9      0         0    9,965.2
R40   Stop decision repair, routed        GDS        +1.4     0        +4.0      0         0    10,014.0
R41   Clean pass of eacbc71, routed       GDS        +1.4     0        +4.0      0         0    10,014.0
====  ==================================  =========  =======  =======  ========  ========  ===  =========

R21 was first started at commit 8eabe5f and stopped during synthesis,
because that session had less time left than a pass takes. The figures
above are those of its second start, at commit 4f784b7 in a clean clone
(``r21_closing_pass.rst``). Its routed row is sign-off's R21b, on a final
database that had lost the router's patches, so the routing and DRC
checks failed there; DRC counts the router's violations at detailed
routing. R21c ran routing, drc and lvs on the routed database with its
patches, and all three passed.

R34's row gives the ECO stage's own worst on extracted parasitics before
its repair, like R18, since its ECO route was stopped. R35's and R36's
rows give sign-off's worst. R36's ECO stage ran three times in one build,
after two changes to its route (``r36_repairs_outline.rst``).

R37 laid out the repair of ``run_pending``, and its views check failed on
the timing models' input constraints; R38 was stopped in its detailed
route once that was known (``r37_run_pending_layout.rst``). R39, a clean
pass of 997a5f1, repeated R37's layout exactly and signed it off
(``r39_clean_pass.rst``). R40 laid out the core-side stop decision that
replaces ``run_pending`` (``r40_stop_decision_layout.rst``), and R41, a
clean pass of eacbc71 with R40's views, repeated R40's layout exactly and
signed it off (``r41_clean_pass.rst``). The routed rows of R37 and R39 to
R41 give sign-off's worst.

Each run that decided something has a record in this folder
(``rNN_*.rst``).
