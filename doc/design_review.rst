.. ==========================================================================
.. design_review.rst  Failing cases found in the plan, and their fixes
.. ==========================================================================

=========================================
Arbroath-EVL design review
=========================================

1 Findings
==========

The plan was reviewed by working concrete cases through it against the
requirements, and a second reading of the revised plan found six more cases
(S1 to S6). The table below gives one row for each finding, with the fix now
in the plan or in *Arbroath-EVL interface*, and the test or run that covers
it. Tests are named by their testbench runs, and layout checks by the run of
the flow.

====  ==========================================  ========  ==========================================  ===========================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================
R1    A direct tree of 128 weights fills bytes    Serious   Each piece has one writer and rows of its   workload and mixed, byte
      7 to 71 of rows 0 to 2, and the headers               own, and the literals header always uses    exact against the model
      and jump table written when fill ends                 Size_Format 10                              with both tree forms, and
      overwrite it, because the macro has no                                                            the model's frames
      write mask                                                                                        through ``zstd``
R2    Block k is verified while block k+1         Serious   The encoder's four figures are stored in    workload with three blocks
      fills and restarts the encoder's counters             the region descriptor when fill ends, and   in flight, overflow_inject
      and CRC, so block k is compared with                  verify reads the descriptor of its region   with one injected failure
      block k+1's figures
R3    A block with 0 sequences carries a modes    Serious   The sequences section is the single byte    limits, and the model's
      byte, tables and a bitstream, which the               0x00                                        frames through ``zstd``
      reference decoder rejects and the plan's
      decoder passed
R4    Block k overflows and is stored raw, and    Serious   The repeat-offset flag, and OFFSET_FAIL     overflow_inject (offsets
      block k+1, built with block k's offsets,              for every later flagged block of a frame    set, B failed, C flagged,
      passes all four figures and decodes to                after a failure                             D unflagged)
      wrong data
R5    Literal beats sent before their block's     Serious   Descriptor, weights and counts are sent     backpressure
      sequence packet fill the skid buffer,                 without waiting for literal acceptance,
      the weights never arrive and the engine               and literal beats may wait about 300
      deadlocks                                             cycles
R6    Literal lengths adding to more than the     Serious   Ingress checks the length sum, the          errors
      literal count, a match length below 3,                least match length, and ``tlast`` and
      or a literal ``tlast`` 4 literals early               ``tkeep`` against the descriptor, and
      pass the figure compares, and the last                rejects the block
      shifts every later block
R7    A core reset in mid-block makes ingress     Serious   ``rst_n`` is also the AXI4-Stream reset     core_reset
      take a sequence beat as a descriptor,                 of the upstream and the consumer, and the
      and the consumer joins two output blocks              reset report is the first status word
R8    A group whose gate is closed in reset       Serious   Every clock gate is enabled while the       core_reset on the netlists
      keeps its state, so from an all-ones                  synchronized reset is asserted              from all ones, and the
      start ``m_axis_out_tvalid`` is 1 with                                                             four-state simulation
      stale data after release
R9    With ``scan_mode`` held at 1 in the         Serious   The flow's SDC leaves ``scan_en`` and       first full pass (sign-off),
      flow's SDC the timer passes no edge                   ``scan_mode`` free, and the hold-buffer     shift hold at FF and the
      through the ICG, so shift hold in the                 count is read after scan-mode repair        hold-buffer area
      gated groups is left unrepaired and
      fails at FF in sign-off
R10   Placement order can end a chain on a        Minor     Synchronizer stages stay adjacent and       first full pass (sign-off),
      synchronizer's first stage, which the                 never end a chain                           crossings after scan
      crossings check rejects                                                                           insertion
R11   The macro model drives X on ``rd_out``      Minor     Read data is registered once, or            Every run, on the project's
      after an edge with ``ce_in`` low, so a                ``ce_in`` and the address are held until    macro models, on RTL and
      value used two cycles after its read is               its last use                                netlists
      X in netlist runs
R12   A 126 um core with two macro columns and    Serious   The core is 131 x 210 um, which gives a     trial placement, CI
      their halos leaves a 55.5 um hub, not                 60.5 um hub                                 floorplan check
      60 um
R13   The 28 x 35 um below region 2 cannot hold   Serious   A zone table places every unit and small    trial placement, with
      ingress and huf_enc, and no 42 um code                macro, with only ingress and config in      density per zone; zone
      table fits there                                      the south-west corner                       check on the final
                                                                                                        database (R29)
R14   The outline was sized on the bare logic,    Serious   The outline is sized on the final cell      utilization check
      and hold buffers, taps and the FSE                    area
      tables' flip-flops bring the final area
      to 9,000 um2, 64% on that outline
R15   The plan's 56% and sign-off's               Minor     56% is standard cells over the core less    utilization check, and the
      ``utilisation_pct``, which counts the                 the macros, and the documents give both     run records
      macros and reads about 74%, disagree                  figures
R16   A 50 ps SRAM clock lead at SS shrinks to    Minor     Setup and hold are met with at least +5 ps  macro pin check (func and
      about 30 ps at FF, a few ps short of the              at every macro input at SS and FF, with     mbist) on every full pass,
      macro hold plus uncertainty on 1,221                  hold repaired at FF by buffers within the   the hold-buffer count, and
      macro inputs                                          allowance. The tapped lead is a means, not  sign-off's hold check for
                                                            a limit                                     the scan modes
S1    Scan-mode sign-off with ``scan_mode``       Serious   The scan-mode sign-off SDCs hold only       first full pass (sign-off),
      held at 1 stops the clock at every ICG,               ``scan_en`` and leave ``scan_mode`` free    whose scan_shift and
      so the gated branches go untimed in                                                               scan_capture timing must
      scan_shift and scan_capture                                                                       show clocked registers in
                                                                                                        every branch
S2    A core reset between a block's output       Serious   The PASS word is sent only after the        core_reset
      ``tlast`` and its PASS word makes the                 output ``tlast`` is accepted. The consumer
      consumer keep a packet that the upstream              commits a packet only when its PASS word
      resends, or drop one that it does not                 transfers, and discards uncommitted
                                                            packets at reset
S3    Rejecting a block of literal count 0        Serious   Such a block has no literal packet, and     errors, with two following
      discards the next block's literal                     its rejection discards only its sequence    blocks of equal literal
      packet                                                packet                                      counts
S4    A core reset clears the frame's failure     Serious   None in the block, which keeps no record    core_reset, which shows the
      record, so a flagged block built before               across a reset. The interface requires      documented behaviour
      the failure and resent after the reset                the upstream to rebuild or store raw,
      passes with wrong repeat offsets                      after a reset, every flagged block built
                                                            before the failure
S5    A weight table whose counts give one        Serious   Rejected with reason 4. The upstream        errors
      symbol the whole table codes each weight              gives a second weight value a count of 1
      in 0 bits, so no decoder can find the end
      of the weight stream
S6    A core reset during BIST leaves RUN set     Serious   After a core reset RUN is ignored until     bist
      in the TAP, so BIST starts again and                  the TAP writes it 0 and then 1, and
      holds off traffic                                     MBIST_STATUS has an ABORTED bit
====  ==========================================  ========  ==========================================  ===========================

S3 is the fault class of the dropped zero-length transaction in *Formal
Verification of a Compression Controller*, section IV. Its test follows the
rejected block with two blocks of equal literal counts, because a lost literal
packet then breaks no count and only the byte-exact compare shows it.

2 Reviews of plan changes
=========================

Where the plan changed after the full passes, the changed section was
reviewed against the requirements in the same way as the plan. The table
below gives one row for each such review, with its findings by severity,
how they were answered, and the check or run that covers them.

====  ==================  ==========================================  ==========================================  ========================
ID    Changed section     Findings                                    Answers                                     Covered by
====  ==================  ==========================================  ==========================================  ========================
C1    7.5 and 7.6, power  Serious: the chip integrator's terms        The integration notes give the terms in     R16, and sign-off's ir
      grid and bump       (orientation, placement step of four        sections 4 and 10, and 7.6 refers to them.  check in the closing
      lattice of R16      instances, VSS pads of a continuous         7.1 and 7.2 give the built outline and the  full pass (R20)
                          lattice across the block's edges, 35.4 um   floorplan script's placement, and 7.6 ties
                          between pads of different rails, the whole  the phase to that outline. 7.5 gives about
                          2.4% drop as the block's own) were not      22% of the M7 tracks and 7.6 the table at
                          stated. Serious: 7.1 derived a              ``LANES = 2``. The drop stays an estimate
                          131 x 210 um core and 7.2 placed the        until the closing full pass judges it
                          macros on it, while the phase of 7.6 fits
                          the built 143.91 x 228.96 um die within
                          10 nm in x and 60 nm in y. Minor: the
                          share of the M7 tracks, the macro power
                          table at ``LANES = 2``, and the drop
                          caveat until a flow-built database passes
C2    9.3, SRAM inputs    Serious: the 10% macro derate scales the    A +5 ps floor at every macro input is the   Macro pin check on R13's
                          macros' own delays and not their flat       margin. 9.3 states that the scan modes      final database (R13m),
                          50 ps setup and hold checks, so it gives    rest on sign-off's hold check, and 9.1 one  each failure condition
                          no margin at the macro inputs. Minor: the   nominal extraction with the 5% net derate   seen to fail once
                          scan modes are not timed by the macro pin   as the only RC allowance. The check fails
                          check, SS and FF read one nominal           on an unannotated driver and on a timed
                          extraction against Max and Min RC in 9.1,   input count that differs from the
                          nothing ties the parasitics and the pin     database's (1,053 at ``LANES = 2``). Run
                          count to the timed design, the check's      R13m records the check, and 9.3 marks
                          first run had no record, and R15's figures  R15's figures as estimates before routing
                          are clock-tree estimates
C3    5.2 and 9.3, macro  Serious: setup into the FSE tables had no   The tap chains were not taken. The flow     R15, and R13's routed
      clock taps of R15   budget (-4.9 ps into FSE table 0 at the     keeps R13's tree, 5.2 drops the delay       timing at every macro
                          clock tree stage, repair reaching +4.2 ps   chain, and 9.3 makes setup and hold at      input (R13m)
                          of its 10 ps margin), the delay chain of    every macro input the requirement and the
                          five buffers below the verify gate was not  clock lead a means to fewer hold buffers
                          derived, and every register arrived 88 ps
                          later at SS
C4    7.5 and 9.5, mesh   Serious: a one-for-one swap of R21's hold   9.5 gives the area that 56% allows, the     R22's cells check,
      to the die edge     buffers saves 55 um2 against the 57 um2     one-for-one saving and the delays at both   sign-off slack and
      and hold buffer of  that 56% needs. Minor: the delay figures    corners and two loads, and names            detailed-route pin
      R22                 held near one load only, and each buffer    utilization as the binding limit. 7.5       access, and its views
                          costs up to 14 ps more at SS. The 8%        gives the reason for the M8 extension and   check on the extended
                          allowance was given in BUFx2 on R13's       the gap to neighbouring instances. The      mesh
                          area. The platform bars xp cells for pin    cells check lists the hold buffers by
                          access. The M8 extension had no reason,     cell, and the integration notes give the
                          and the integration notes gave the old      straps' new ends
                          strap ends
C5    2 to 4.10, 7 and    Serious: m_axis_out_tready now reaches the  9.2 says that the tready inputs reach       R32: setup +2.1 ps at SS
      9.2, area cuts and  realigner's held row and the piece walker   logic in the same cycle and are timed on    with the worst path into
      outline of release  without a skid register, with no timing     the port budget; 4.7 gives the cost of a    the held row, 55.88%,
      1.1                 figure, and 9.2 said every stream port is   refused beat; section 3 gives the halt as   every zone under 65%
                          registered. Serious: 55.5% to 56% on the    the reason for the reader's exclusivity;    (east strip 64.7%), VSS
                          new core leaves a window of 90 um2 of       4.11 gives the synthesis, pin access and    drop 2.26%, 0 router
                          final area. Serious: the zone screens were  routing figures of the xp and x1p5 cells;   violations, bench 16 of
                          set on the old outline, and the south-west  7.3 gives the zones of R32; the             16 with the backpressure
                          and hub middle were expected over 65%.      integration notes and the IR drop report    run's bounds
                          Minor: three cycles lost for each refused   give R32's figures throughout
                          output beat; the shared reader's
                          exclusivity rests on the halt, not on the
                          weights ending; the verify part select
                          adds logic after the macro read; figures
                          of sections 3 and 4.10 had no record; the
                          x1p5 cells and pin access were not stated;
                          no drop figure for the new lattice; the
                          integration notes mixed the two outlines
C6    3, 5.1, 5.3 and 6   Serious: a TAP reset with jtag_tck stopped  The toggle synchronizer clears              Crossing bench:
      with the            left the tck side's toggle synchronizer at  asynchronously with jtag_trst_n (evl_sync   stopped-tck TAP resets
      interface, repairs  a stale 1 while the core side reloaded the  ASYNC_RESET). The core side decides         at 22 phases, and the
      of release 1.1      word, so the first tck edge read a          whether a core reset stopped a run, from    planted fault of the
                          changing word. Serious: the TAP side set    its state in the last settled cycle before  synchronous reset; R35.
                          ABORTED at the first word after a core      the reset and the writes that it orders     The stopped-run cases:
                          reset from its own record of a write of     before the reset (interface 8.2), and       the bench run bist,
                          RUN 1, so the reset read ABORTED            marks the first word after the reset, from  which fails on the RTL
                          (17'h00004) with no run in progress: after  which alone the TAP sets ABORTED. A core    before each repair; R41.
                          a write of RUN 1 while RUN was 1 over a     reset after RUN written 1 again over a      The bench bounds: none
                          finished run, and after a write of RUN 0    finished run, or one that ends before a     (open)
                          to 1 that came soon after the reset and     write of RUN 0 to 1, reads 17'h00000, and
                          started no run. Serious: the testbench      one after a write that started a run reads
                          holds reports to release 1.1's tighter      ABORTED also before any word has shown the
                          bounds, so a block with an FSE-compressed   run. The testbench's bounds are kept,
                          tree of h = 255 and short packets fails it  since no check may be weakened, and the
                          while meeting interface 5.4. Minor: a TMS   gap stays open. Interface 6, 7.2 and 8.2,
                          reset leaves ABORTED, unlike jtag_trst_n;   plan 5.1 and 5.3, test 2.2, 2.4 and 3.3
                          a TAP reset that spans the core reset's     and the integration notes state the minor
                          release does not count as the write of 0;   cases exactly
                          RUN holds starts from the sixth clk edge,
                          not the fourth, with the crossing's delay;
                          the ENABLE count restarts, and counts
                          cycles with a full input buffer;
                          jtag_trst_n was not required at power-up
====  ==================  ==========================================  ==========================================  ========================
