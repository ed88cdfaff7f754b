Design review
=============

The plan's first review took only the statement of work and the plan as input. A second set of cases came from a later reading of the same two documents, without runs. Each finding below was worked into the specification, and the last column names the bench run (``+test=NAME``) or the flow run that covers it. Bench runs are defined in the testbench (tb/pfp_tb.sv).

First review
------------

==== ======== =============================================== =============================================== ==========================
Id   Severity Failing case                                    Fix                                             Covered by
==== ======== =============================================== =============================================== ==========================
R1   serious  Settings and enable applied at each partition's Frame controller numbers frames and rows for    ``skew``
              own start of frame. A stream one clock late     all eight streams, inside a skew bound of 4
              starts its strip a frame apart from the others, clocks, and sends one frame tag and apply flag.
              and the offset never clears.                    Count rows carry frame tag, row and first flag.
R2   serious  Merge paired slices by arrival order, so a dead Merge builds each row by (frame, row) tag in    ``faults``
              stream stops the output and a lost row shifts   the order the rows were admitted, waits for
              a strip for good.                               every strip that had the row, zero-fills the
                                                              others and sets ``axis_tuser[1]``.
R3   serious  A dropped row was still sent as zeros, so one   A high-water mark drops the rest of the frame   ``stall``  
              frame of back-pressure left eight frames of     in every strip. Nothing is sent for dropped
              drain.                                          rows, and the cut is counted and flagged.
R4   serious  The drift filter updated on an all-hit segment  The baseline is held when the photon-free count ``settings``
              (m = 0), pulled the baseline down and locked    is below ``MIN_COUNT``, and held segments are
              the group.                                      counted.
R5   serious  Gated register groups got no clock edge while   The clock-gate wrapper ORs the reset into the   ``reset_core`` and
              the synchronous reset was held, so they left    enable. The reset minimum counts the gate.      gate-level runs from
              reset at random values.                                                                         random starts
R6   minor    Settings writes crossed one at a time and could Settings are staged and cross together on a     ``settings``
              straddle a start of frame.                      commit, applied at one frame for all strips.
R7   minor    Settings switched at the start of frame missed  Settings travel with the frame, each stage      ``settings``
              pipeline stages, so rows near the boundary used switches when the applied frame reaches it, and
              a mix of values.                                the hit test is x - b against the threshold.
R8   serious  Outline sized from trial synthesis at 54% ends  Outline sized from synthesis area times 1.12    ``part-targets-routed``
              at 65 to 75% once scan, tree and repair are     for scan and 1.15 for growth, corrected from    and ``signoff`` on
              added.                                          the first routed pass before freeze.            partition run 7
R9   serious  IR split of 1.0% and 1.5% leaves the top near   Split 0.5% partition and 2.0% top, with each    ``signoff`` ir on
              its limit at 40 um bump pitch.                  bump given as several feed points.              partition run 7 and
                                                                                                              top run 4
R10  minor    The input crossing was given a whole clock but  The split is stated once: 524 ps outside the    ``flat-timing`` on
              the partition port split leaves 524 ps.         partition, 428 ps inside.                       top run 4
==== ======== =============================================== =============================================== ==========================

Second review
-------------

==== ======== =============================================== =============================================== ==========================
Case Severity Failing case                                    Fix                                             Covered by
==== ======== =============================================== =============================================== ==========================
1    serious  A long stall re-admits a frame at every start   A frame is admitted only when every row buffer  ``stall``  
              of frame although nothing drained, and the row  holds at most 4 rows, and a row only when every
              buffers overflow.                               row buffer holds fewer than 12.
2    serious  A second commit overwrites the shadow settings  The core holds a commit until no applied set is ``commits`` 
              before the second pass has taken the first set. pending in any partition. ``COMMIT`` reads busy
                                                              meanwhile, and a second write gets pslverr.
3    serious  One dead stream makes every row wait 72 clocks, The merge counts the rows forwarded to each     ``faults``
              so the merge falls below the row rate and every strip and never waits for a strip with none
              frame is cut.                                   pending, so a dead stream costs no time.
4    serious  A stream that loses a row is numbered one low   The frame controller gives every row a common   ``faults``
              for the rest of the frame.                      number. The merge zero-fills only the strips
                                                              that missed the row and waits for a slice that
                                                              a later row or the frame end releases.
5    minor    Skewed streams can drop from different rows     The drop decision is made when a row's window   ``stall``  
              when a frame is cut.                            opens, before any stream has started that row.
==== ======== =============================================== =============================================== ==========================

Closure review
--------------

==== ======== =============================================== =============================================== ==========================
Case Severity Failing case                                    Fix                                             Covered by
==== ======== =============================================== =============================================== ==========================
C1   serious  The partition's macro-grid vias pad M4 to the   The M4-M5 vias of the macro grids lose their    ``signoff`` drc on top
              macros' 96 nm supply bars, which the deck       vertical M4 enclosure (82 nm pads).             run 5 (no M4.W.3 marker
              rejects once the macros' empty GDS is merged                                                    in 266 windows)
              (2,871 M4.W.3 markers at the top).
C2   minor    pdngen leaves a minimum-width M7 strap in the   Slivers narrower than twice M7's minimum width  ``signoff`` drc on top
              top's east channel, whose M7-M8 via misses the  are removed with their vias after pdngen.       run 5
              enclosure rule.
C3   serious  The top's scan stitch tied the last flop to     Scan is stitched after the tree by clock leaf,  ``signoff`` electrical
              scan_out with no port buffer.                   with a buffer on every scan port.               and ``scan-sim-top`` on
                                                                                                              top run 5
C4   serious  The partition views give single-value arcs at   Every view input carries a 100 ps               ``flat-timing``
              a sharp input edge and no input slew limit, so  max_transition, and the slow view is written at
              the top drove 138 partition inputs over 320 ps  that slew.
              unseen.
C5   serious  The views leave OCV out of their hold arcs and  The top repairs hold at the partition pins with ``flat-timing``
              use the late clock-to-output arc early, 10 to   12 ps more uncertainty (implementation only).
              11 ps of hold that only flat timing sees.
C6   minor    Hold buffers of the tree stage outlive the ECO  The ECO removes every hold buffer and repairs   top run 5 census
              that moves the taps (460 on partition outputs   hold again on the routed clocks (1,417 removed,
              served 2 endpoints).                            87 put back).
C7   serious  After a core reset alone the core dropped a     Fixed in release 1.1 by a functional ECO of the ``make fix-bench-old``
              raised acknowledge while its request was still  top (eco/fix/rtl.patch). A core reset keeps a   (fails on 1.0 as
              high, took the request again from its           raised acknowledge until the request falls, a   expected), ``make
              synchronizer after commit_busy had fallen, and  register reset keeps the transfer register and  fix-probes`` and the
              a late acknowledge could end the next request.  the clear mask, and a commit copies at the end  fix's ``crossings`` run
              The register port could copy a snapshot written of its wait and is acknowledged only if its     (``core_clk`` 952 ps to
              in the same register clock, or one taken before request is still high. The register reset must  27.3 ns)
              its request, and lose a clear. Release 1.0's    last 16 ``core_clk`` cycles. No flop is added.
              bench counted these copies and judged none.
C8   serious  The top's ECO routed every net again from       Fixed. The changed clock nets are routed        ECO reports of top runs
              fresh global routes: the clock taps moved by    before repair, the clock drivers are locked,    8 and 9 (clean-checkout
              up to 45 ps and setup fell from +2.5 to         and every unchanged net is routed again on its  runs 2 and 3)
              -23.9 ps after repair (top run 6).              first-closure guides. The trunk and feed nets
                                                              keep three times the minimum spacing on M4 to
                                                              M7 (clock_trunk.tcl): in top run 8 a south
                                                              feed had lost 10 fF of coupling to the signal
                                                              beside it and its tap came 40 ps early; in
                                                              top run 9 the taps moved by 9 ps at most.
C9   serious  The top's ECO spaced repeaters at most          Fixed. Both ECOs leave the spacing out. Setup   Clean-checkout run 4
              100 um apart on routed nets, which then went    that the route leaves short is mended by cell   (runs/clean-4.rst):
              to repair on placement estimates: 785           flavour on the routed database, and a slew      route -4.1 ps, flavour
              buffers on 760 nets, setup +9.6 ps at repair    that flavour cannot mend gets a buffer half     +12.0 ps, one net
              and -39.6 ps after the route (top run 9).       way along the net's route, which the stage      mended, +13.8 ps after
                                                              then routes again (eco_report.tcl).             its route
C10  minor    The top's clock pins reached 58.6 ps of slew    Fixed. The ECO moves a leaf driver whose        Clean-checkout run 4:
              at TT (limit 60), at two FIFO registers 50 um   register clock pins pass 55 ps at the slow      worst clock pin 61.6 ps
              from their leaf driver, and the late kit's      corner to the centre of its pins, before the    at the slow corner
              raised capacitance took one to 60.03 ps.        clock nets are routed (eco_centre_leaf_drivers, before the ECO, 38.9
                                                              flow/pfp_top/eco_procs.tcl).                    ps after it
C11  minor    A repeater that the ECO's repair places on      A buffer half way along the routed path         Clean-checkout run 4
              either side of a partition is routed round it:  (eco_mend_slew, flow/pfp_top/eco_mend.tcl),     (one net, 200 um
              a 128 um net took a 217 um route, 41 fF         which the stage routes again; make eco-guards   routed)
              against 22 fF on the placement estimate, and    feeds its midpoint one bad and one good route
              324 ps of slew (limit 320) with its driver      in CI.
              already SLVT (trial on top run 9).
C12  serious  The late kit ECO's flavour stage wrote the      Fixed (99bbc1a). Extraction has a session of    Clean-checkout run 5 (top
              top's database in the session that had          its own, and the swaps read its SPEF            ECO 3): routing, lvs and
              extracted it, which drops the router's patches: (eco/pfp_top/trim.tcl).                         drc pass, 0 judged markers
              18,402 minimum-area markers, 15,990 judged drc
              markers and three M2 shapes missing from the
              GDS (top ECO 2).

C13  serious  After the late kit's capacitance and the ECO's  Fixed (81ee60e). A mend stage after the flavour Clean-checkout run 5: two
              route, two long nets of the top exceed 320 ps   stage gives such a net a buffer of its driver's buffers; electrical
              of slew (337.8 and 322.6 ps at SS) with their   master half way along its route, routes the     passes, worst 317.8 ps at
              drivers already SLVT (top ECO 2).               changed nets again, and extracts and trims by   SS; setup +8.2 ps
                                                              flavour again (eco/pfp_top/mend.tcl).

C14  serious  The flavour stage's recipe in eco/pfp_top.mk    Fixed (81ee60e), found by reading the recipe    Clean-checkout run 5 ran
              had lost the closing quote of its sh -c command before clean-checkout run 5 reached it; make -n the stage through make
              when the stage was split in two, so make could  and sh -n parse it now.
              not have run the top's late kit ECO past its
              route. The trial of C12 ran the sessions by
              hand and did not see it.
==== ======== =============================================== =============================================== ==========================

Reading of release 1.0
----------------------

A reading of release 1.0 against its records gave these cases for the hand-off.

==== ======== =============================================== =============================================== ==========================
Id   Severity Failing case                                    Fix                                             Covered by
==== ======== =============================================== =============================================== ==========================
H1   serious  The top's Liberty views gave ``core_clk``       The top's timing-model session measures the     Release 1.0 rebuild: 677.4
              clock-tree arcs of 458 to 499 ps at the slow    earliest and the latest arrival at every kind   to 781.3 ps at the slow
              corner, while its own registers see 700 to 748  of sink, checks them against OpenSTA's          corner, against 681.4 to
              ps. write_timing_model picks the sink whose     latency with internal latency, and writes them  785.4 ps in flat timing;
              arrival plus its own arcs is earliest or        into both arcs. ``make handoff-clock-table``    the hand-off check holds
              latest, here a partition's registers, but       writes the note's table from the views of one   every view to its table
              writes only the arrival at that sink's pin.     build.
H2   minor    ``vt-mix``, ``part-targets-routed`` and         ``make signoff`` runs them on every build       ``make signoff`` and
              ``top-targets-routed`` ran only on the first    (``vt-mix-eco``, ``-fix``,                      ``make release``
              closure, so the post-ECO build's SLVT share     ``part-targets-routed-eco``,
              rested on no run.                               ``top-targets-routed-eco``, ``-fix``).
H3   minor    The integration note gave no power figure, no   ``make handoff-power-table`` writes the power,  Release 1.0 rebuild:
              feed point and no rule for which pin shapes of  rail current and IR drop of each level against  partition 35.62 mW and
              the abstracts integration must join.            its share, the bump positions by rail and the   0.33%, top 297.22 mW and
                                                              pin shapes to join, from the sign-off folders   1.35% (share 0.5% and
                                                              and abstracts of one build.                     2.0%)
H4   serious  ``scan_en`` and ``test_mode`` are held by case  ``make scan-enable-timing`` (-eco, -fix)        Release 1.0 rebuild: 26,634
              analysis in every mode, so nothing timed the    releases ``scan_en`` in shift mode and fails    of 26,634 pins reached,
              enable tree to its 26,634 scan-enable and       when the enable does not settle within the      settle slack +2,723.5 ps,
              clock-gate test pins.                           shift period less the setup uncertainty, when   slew 220.2 ps at most;
                                                              a slew passes its limit, or when a pin is not   seen failing on a late
                                                              reached.                                        SDC and a cut pin
H5   serious  The release run of 1.0 started at one commit    ``make signoff`` writes its commit, flags,      The release run of 1.1
              and finished at another, its exit status was    start, end and exit status to                   at 3d85d91: exit status 0,
              not captured, and the ``--release`` runs, the   build/signoff/run.txt, and fails when the       SIGNOFF PASS with the
              hand-off folders and the layout picture were    commit moved. ``make release`` runs the         release bars on all five,
              made by hand.                                   release bars on all five configurations, the    every own check, the
                                                              hand-off views of each build and the layout     hand-off folders and the
                                                              picture in the same run.                        picture in the same run
H6   minor    The top flow's stage stamps took in the         Each command-line variable is taken by name     ``make stamp-settings``
              sign-off settings of make release               with its whole value, and the sign-off and      (in make ci), seen failing
              (FIX_SIGNOFF_FLAGS, and SIGNOFF_EXTRA's steps   hand-off settings are left out, so make         on the top flow Makefile
              after the first), so a changed list of steps    release and make signoff stamp the top as a     of 904e1a8; the release
              built the top again from synthesis.             direct call does (3d85d91).                     run of 1.1
H7   serious  The floorplan's hub pattern for the count       The speed grade's floorplan braces the          Speed grade trial: -106.2
              FIFOs matched no instance: Tcl's list parsing   pattern, matches names without escapes and      ps before, -14.1 ps after
              took its backslashes, and the names keep        stops on a pattern that matches nothing. The    at placement (merge path
              theirs. Releases 1.0 and 1.1 placed the FIFOs   FIFOs then sit beside the merge. Releases 1.0   +31.4 ps); runs/grade-
              beside their partitions, 250 to 300 um from     and 1.1 stay as built, since they met timing    trial.rst
              the merge.                                      with the FIFOs where they were.
H8   serious  The top's mend stage looked up a slew pin's     The grade's copy takes the net from the timer   Grade run 1: the stage
              net in the database by the timer's name, which  by sta::sta_to_db_net and stops on a pin name   stopped on
              has no escapes, so a pin in a generate block    that matches no pin or several.                 gen_bank[4].u_bank/
              (gen_bank[4].u_bank/wire8011/A) stopped the                                                     wire8011/A, then mended
              session with "invalid command name NULL".                                                       its three slew pins
H9   minor    The flavour swaps look up cells the same way,   The grade's copy takes cells by                 Grade run 2 (runs/grade-
              so cells of generate blocks (banks, FIFOs)      sta::sta_to_db_inst. Release 1.1 stays as       1.rst); a bank cell's
              are skipped without a message. Release 1.1 met  built.                                          name read back in one
              its targets without them.                                                                       session
==== ======== =============================================== =============================================== ==========================

Settings bus stage (release 1.2)
--------------------------------

One reviewer read only the specification and grade/rtl.patch, with the unpatched files that it touches, and ran a reduced bench in Icarus: the real ``pfp_settings_xfer``, ``pfp_frame_ctrl``, ``pfp_part_settings`` and the patch's stage, with its own models of the clock gate, the synchronizer and the reset pipe, and ``pix_apply`` taken as one pin register in the partition.

==== ======== =============================================== =============================================== ==========================
Id   Severity Finding                                         Fix or answer                                   Covered by
==== ======== =============================================== =============================================== ==========================
G1   serious  Eight stages with the same inputs, clock and    The top is synthesized with its hierarchy       Grade run 2's netlist: 8
              reset merge into one when a synthesis           kept, so each instance becomes a module of its  modules of 20 flops
              flattens the top (yosys ``synth -flatten`` kept own.                                            (runs/grade-1.rst)
              20 flops of 160).
G2   minor    Nothing in the RTL places the stages, and the   Placement puts each stage between the hub and   Grade run 2's placement
              generate block is named ``g_cfg`` where the     its partition on its own. The name stays.
              file uses ``gen_``.
G3   minor    The patch names no report.                      The report is grade run 1's routed top,         runs/grade-1.rst
                                                              ``cfg_data[1]`` to ``u_part7`` at -21.7 ps.
G4   minor    The margin comes from the three registers of    The specification's grade section gives the     Specification, Speed grade
              the apply path, not from the two idle steps,    margin and the one clock of added latency.      1.10 GHz (release 1.2)
              and the last write is still in a partition's
              pin register when the frame controller takes
              the apply.
G5   note     With 0 to 3 stages every field loads the new    None needed. One stage leaves 2 clocks of       The reviewer's reduced
              set; with 4 the first pass took a stale         slack, against 3 before.                        bench
              ``MIN_COUNT``.
G6   note     The stage's valid register resets with          None needed. A mutant that removes its reset    The reviewer's reduced
              ``core_rst_sync_n``, like ``cfg_valid``; its    would survive.                                  bench (core reset in a
              reset cannot be seen from outside.                                                              broadcast)
G7   serious  Existing in release 1.1, not caused by the      Fixed. A partition that holds no row loads the  tests/settings (unit and
              stage: a partition that loads a set at once     set into both passes at once, so once           top testbenches)
              while idle clears ``pending`` but keeps its     ``pending`` falls neither pass loads the shadow
              apply flag, so a later commit rewrites the      registers again before the next apply. ``make
              shadow registers before any frame applies them, settings-probe`` passes on the unit and from
              and the next row loads the new set into the     the top's ports, with a stream that is silent
              first pass while the second pass keeps the old  or late beyond the skew bound at the applying
              one (first pass ``hit`` of set 2, second pass   frame and back after row 2, and with a host
              ``cluster`` of set 1).                          that polls COMMIT. Release 1.1's RTL fails it   and the ``settings``
                                                              (first pass from set 2, second pass from set 1, run (idle apply case)
                                                              ``u_part7`` rows 5 to 7).
==== ======== =============================================== =============================================== ==========================

The reviewer also checked the wiring of all eight stages, the order of the writes, the spacing of commits, the clock domain (core only) and lint of the stage, and found no problem. Register reset alone and scan shift were read, not run.

Frame event stage (release 1.2)
-------------------------------

A second fresh reviewer read the specification and the frame event part of grade/rtl.patch, with the unpatched files that it touches, and compared every partition pin of release 1.1's top and the patched top clock by clock in Verilator (16 seeds, skewed, late and missing row starts, short and long frames, four commits, a core reset alone and a reset under ``test_mode``) and once in Icarus. The traces matched bit for bit, and a mutant with one stage register left out was caught by the comparison.

==== ======== =============================================== =============================================== ==========================
Id   Severity Finding                                         Fix or answer                                   Covered by
==== ======== =============================================== =============================================== ==========================
E1   serious  A flattening synthesis folds the eight stages   The top keeps its hierarchy, so each instance   The grade trial's netlist
              into one (yosys ``synth -flatten``), which      is a module of its own.                         at 0342df1: 8 modules of
              brings back the one broadcast register.                                                         17 flops
E2   minor    The specification's apply path named two        Now names the controller's register and the     Specification, Speed grade
              controller registers.                           partition's event stage.                        1.10 GHz (release 1.2)
E3   note     The gain rests on each stage landing near its   Placement decides, as for the settings stages.  Not yet placed
              partition.
E4   note     ``row_number`` and ``frame_tag`` now drive      None. The long hop gets a full period in place  Not yet timed
              eight stages and the controller's own logic.    of the 55% outside budget.
E5   note     The same merge applies to the settings stages.  As G1.                                          G1
E6   note     119 more flops, reset gates for 28 more bits    None. They join the top's four chains.          Not yet measured
              and 119 more clock sinks.
==== ======== =============================================== =============================================== ==========================

Count mends (release 1.2)
-------------------------

These points came up while the partition's settings apply, both passes' row above and the merge were mended, from the RTL, the bench cases and the grade's build.

==== ======== =============================================== =============================================== ==========================
Id   Severity Finding                                         Fix or answer                                   Covered by
==== ======== =============================================== =============================================== ==========================
M1   minor    When a frame ends on the clock that the twelfth Open. Both send every row once. The model       ``test_model.py`` (the tie
              window without a stream settles, the top at     refuses the case rather than pick one, so no    is refused)
              952 ps gives that strip's row up, and the       bench case has it.
              grade, whose frame end reaches the merge a
              clock earlier, waits for the slice.
M2   serious  The merge's ledger rests on every forwarded row None in the RTL. Admission at ``HIGH_MARK``     Argued from the RTL, not
              being stored by its partition. A row forwarded  keeps a row buffer from overflowing, and no     proved
              and not stored would leave a strip with two     other path drops a forwarded row.
              pending rows and no head, and the merge would
              wait for it without end.
M3   minor    Tags are ordered up to 15 admitted frames ahead One partition holds at most 14 (specification,  The ``stalled_return``
              of the last row chosen.                         Top level: merge).                              case of ``faults``
M4   minor    On the mended netlist the grade partition's     Placement density 0.55 in place of 0.60.        Grade run 3
              global route overflowed one vertical track in
              a datapath column after repair and stopped
              (GRT-0232).
M5   serious  A strip gave its only pending row up once       The give-up now waits until the merge has       The ``stalled_give_up``
              twelve rows had passed without its stream,      chosen the row and waits for the strip          case of ``faults``, and
              whether or not the merge had reached that row.  (specification, Top level: merge).              ``make mend-bench-give-up``
              The row then left every ledger, so a row that
              only that strip had was never sent when the
              output stalled or the merge was still behind.
M6   minor    The grade top's channel straps (M5 pairs beside The grade's grid script makes VDD and VSS past  ``grade-floorplan-check``
              the keep-out and the core edges) took VDD and   every id in use, VDD first, and stops if VDD's
              VSS in either order, because pdngen orders      id is not the lower.
              those nets by database id and the supply nets
              took ids that deleted nets had freed. The
              mended netlist swapped them, so the grid no
              longer matched release 1.1's.
==== ======== =============================================== =============================================== ==========================

Surviving mutants
-----------------

Sign-off of clean-checkout rebuild 6 and of the fix build leaves the same mutants alive: 13, 15 and 28 of the partition's draw (27 of 30 and 20 of 20 caught) and 98 of the top's (30 of 30 and 19 of 20), all within the mutant bars. Release 1.2 (grade runs 3 and 4) leaves 13 and 15 of the partition's draw (28 of 30 and 20 of 20) and 98 of the top's (30 of 30 and 19 of 20). With the release bars, which count the design's own bench alone, release 1.2's partition draw also leaves 14, 29 and 95 (26 of 30 and 19 of 20, grade run 4); the partition's own bench catches those three, and no test of the top's bench does. Its merge first left mutant 4 of the top's draw alive (``cnt_last`` stuck at 0 in ``u_part1``), which the give-up case of ``faults`` now catches. Each was run again on scratch copies of the benches that trace every port, and no output of the partition or the top differed in any cycle of any bench run. No bench change can catch them, for the reasons below. ``make survivor-proofs`` runs the SymbiYosys proofs for 13, 98 and 28 in CI. Each mutant is written from the frozen RTL at run time, and each proof also runs without its assumptions, where it must give a counterexample.

====== ============================== =============================================== ============================
Id     Change                         Why no test catches it                          Covered by
====== ============================== =============================================== ============================
13, 98 The row buffer's read register The window takes the word three clocks after    ``make survivor-proofs``
       loads on every clock, not only the read, and both versions hold the same word  (m13 and schedule), and
       after an issued read           then. Reads are never on two clocks in a row    identical outputs in all
       (``issued`` stuck at 1 in      and keep their group, writes are at least four  eleven pfp_tb runs
       pfp_row_buffer).               clocks apart, and the macro holds its read data
                                      until its next read. In other clocks the word
                                      reaches only registers that are not read in
                                      that clock. Sign-off's proof cuts the macro
                                      out, so it cannot see this. That the word is
                                      used only in that clock is argued from the RTL
                                      and not proved.
15     Bit 11 of the reciprocal table Verilator keeps only the 11 index bits that the Nothing to add, because no
       index is set, past the         table needs, so the mutated model reads the     Verilator run can differ
       2048-bit table.                same entry for every count. Yosys reads X
                                      there, which is why sign-off's proof keeps it.
                                      With the read past the table taken as 0, 10 of
                                      the 11 pfp_tb runs fail, so a real fault in the
                                      reciprocal is caught.
28     ``cut_pending`` is no longer   The versions differ only from a row start to    ``make survivor-proofs``
       cleared by a row start         the next ``pix_sof``, so an output can differ   (m28 under the frame
       (pfp_input_stage).             only when a row 0 starts after another row of   protocol), and identical
                                      the same frame. The frame controller never      outputs in all eleven pfp_tb
                                      sends that, because it numbers rows from 0 at   runs
                                      the window that ``pix_sof`` opens. The
                                      interface gives no outcome for a second row 0
                                      in a frame, so a test would only fix
                                      unspecified behaviour.
====== ============================== =============================================== ============================
