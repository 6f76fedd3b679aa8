=========================
pileus-ROP design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and worked
concrete cases through it. A second set of cases came later from a reading of the plan and the
requirements. Each finding below is stated with its failing case, the fix that the specification
now carries, and the test or run that covers it. Bench runs are the ``+test=`` runs of the
testbench, and the protocol models are the Murphi models run by ``make model``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One layer per tile against a store of 256 beats, then a load of 256 beats after the L2
       latency, gives about 256/605 = 43% of the peak.
     - serious
     - The load of another tile is requested ahead of the evicted tile's store beats and written
       behind the store's read pointer. The sustained workload is defined with two layers per tile
       visit, and the one-layer rate is reported beside it.
     - Bench ``workload`` (sustained rate, must reach 95%) and ``one_layer``; link model. Bench
       ``credits`` checks that the load of a running transfer goes ahead of the early load of the
       pending OPEN when both wait for one credit (counterexample C1 of the link model), and all
       three check every load request against the OPENs of their stream.
   * - R2
     - A draw pauses for 13 or more clocks with no quad of its bank in flight, a pending write to
       that bank applies, and the rest of the draw runs with the next draw's state.
     - serious
     - Bank states WRITABLE, COMMITTED and DRAINING. A bank is released only when END_DRAW has passed
       WR, and writes to it wait until then. The engine copies what it needs when it accepts a
       command.
     - Bench ``bank_pause``.
   * - R3
     - A quad of the tile being stored arrives mid-store and swaps that slot back, so the pipeline
       and the engine share its ports.
     - serious
     - Slot states, a swap only into a READY slot, and ownership changes only with no write or
       engine access outstanding. Such a quad waits and the tile is loaded again after its store.
     - Bench ``evict_store``; pipeline model.
   * - R4
     - At ``LANES = 2`` the second row of a quad matches the first row's tracker entry and waits
       five cycles.
     - serious (at 2 lanes)
     - Rows travel one stage apart and the tracker key carries the row bit.
     - Two-lane bench run of the project's checks (``make check-lanes2``): image and rate pass
       (100.1% of the two-lane peak) with no assertion firing. The four assertions that fired
       there earlier fired at the first clock edge, before the synchronized reset was known, in
       the four-state simulator at either lane count; they are now disabled while the reset is
       high or unknown.
   * - R5
     - Source alpha 128 over an opaque destination stores alpha 191, where source-over gives 255.
     - serious
     - Stored alpha is ``a_dst + a_src * (255 - a_dst) / 255``.
     - Bench ``blend``; reference model self-check.
   * - R6
     - ``rst_n`` alone during a load with request credits at 0 loses the credits returned during
       the reset, and stale beats land as the next load.
     - serious
     - The L2 ends of both links are reset with ``rst_n`` (integration rule). During reset the
       slice sends nothing, returns no credit and ignores incoming beats and credits.
     - Bench ``rst_core``, with an access in the first cycle after release.
   * - R7
     - A hazard stall gates the skid buffer in the cycle after ``quad_ready`` promised a transfer,
       and that quad is lost.
     - serious
     - Skid writes follow valid and ready alone and only its read side is held.
     - Bench ``conflict``, with an always-valid source, counting every quad.
   * - R8
     - A 16x16 multiply needs 900 to 970 ps at SS, and fog has dependent multiplies, so six
       front-end stages cannot hold it.
     - serious
     - Nine front-end stages with every 16x16 multiply over two of them, ``src - dst`` in ZT and the
       blend multiply over B1 and B2.
     - Placed timing at SS (runs record of the trial placement).
   * - R9
     - 40 mW of macros plus logic is about 3.2 W/mm2, and 3% of IR drop does not close on M8 and
       M9 alone.
     - serious (estimate)
     - M6 and M7 straps over the macro rows at a finer pitch, and the GPU's bumps on a 40 um pitch
       per rail as the feed.
     - Sign-off static IR drop on the first full pass.
   * - R10
     - A 60 ps macro clock lead at SS shrinks to about 22 ps at FF after OCV, leaving almost no hold
       margin on 2,304 macro inputs.
     - minor
     - A lead of at least 50 ps at FF.
     - Clock tree stage report (lead at SS and FF, hold buffers on macro inputs).
   * - R11
     - Eight 16x16 multiplies put the total near 56,000 cells, so 4 and 2 lanes tie around 50,000.
     - minor
     - The nearest lane count wins, 4 kept on a tie within 10%, 3 lanes not built.
     - First synthesis, cells by unit at both lane counts (runs record).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The command processor writes draw 0 to bank 0, draw 1 to bank 1 and draw 2 to bank 0 before
       draw 0's first quad, so draw 0 renders with draw 2's state. Or END_DRAW 0, END_DRAW 1 and draw
       2's first quad arrive in consecutive clocks and that quad uses draw 0's state.
     - serious
     - A COMMIT write closes a bank to writes. An END_DRAW entering F1 closes its bank to quads until
       its next COMMIT, which is applied only after that END_DRAW has passed WR.
     - Bench ``bank_pause`` (both cases).
   * - S2
     - A tile held from an old surface, or from before a FLUSH, is reused because tiles are named
       by position only.
     - serious
     - FLUSH stores every dirty slot and then empties both slots. A FLUSH must come between draws
       on different surfaces and after another client writes a held tile (integration rule).
     - Bench ``commands`` (surface change after FLUSH, reuse of a flushed tile).
   * - S3
     - OPEN_CLEAR for a held dirty tile either loses the clear or leaves two copies.
     - serious
     - OPEN_CLEAR is never dropped. It discards the held copy without storing it and fills a slot
       with the clear values, marked dirty.
     - Bench ``commands``; pipeline model.
   * - S4
     - OPEN A, OPEN B, quads of A, OPEN C, quads of B hangs, or evicts A before its quads arrive.
     - serious
     - One pending tile command, which quads may pass. It never evicts a loaded tile that has not
       been rendered, unless the read stage waits behind it.
     - Bench ``workload``, ``one_layer`` and ``commands`` (three tiles ahead); pipeline model.
       Bench ``credits``: an OPEN waits with both slots loaded and not rendered while a second
       OPEN of its tile, a quad without coverage, a reserved word and a pause pass it, and no
       load beyond those of the OPENs may follow.
   * - S5
     - One layer per tile visit reaches only 256/(256+32) = 89% of the peak.
     - serious
     - The load of a pending OPEN is requested before its slot is free, and a plain OPEN takes
       the pending place from the input stage, ten clocks before RD, when no other tile command
       is ahead of it.
     - Bench ``one_layer`` (95.5% of the peak quad rate, with the quads of each tile shuffled
       and in raster order); handover rate model; pipeline model.
   * - S6
     - ``stat_flush_done`` pulses while store beats still wait in L2's input buffer, and a texture
       read through another port returns old pixels.
     - serious
     - The pulse waits until every request credit has come back, and L2 returns a store beat's
       credit only once the beat is visible to every client (integration rule).
     - Bench ``credits`` and ``commands`` (flush completion against returned credits).

Review of release 1.1
=====================

Release 1.1 gates each register-file clock pin by its own enable. The plan's new section was read
by a reviewer with no part in the change, who worked cases through it, and it carries the fix of
each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The wrapper's ICGx1 drives a 25 fF macro clock pin with about 190 ps of slew at TT (60 ps
       allowed) and 155 ps of delay at SS, beyond the macro's characterized 227 ps of clock slew.
     - serious
     - The 32 macro gates take ICGx5 through the drive option of ``rop_clock_gate``, listed with
       its reason in the technology set-up.
     - Clock stage report of the slew at every macro clock pin at TT (``cts_macro_pins.txt``,
       33 to 35 ps at the clock stage); the sign-off's ``clocks`` and ``electrical`` checks.
   * - G2
     - A quad waits at RD for its tile's load. The slot turns READY and the quad reads in the same
       clock. A read enable decoded a clock earlier sees the engine owning the slot, the gate stays
       closed and ZT takes stale data, and no assertion fires.
     - serious
     - Pipeline read enables stay combinational from RD, and so do the write enables.
     - The assertion in ``rop_tile_buffer``, on in every bench run, that each enabled port's gate
       enable is high at that edge; ``make check-gating``, which sees each enabled edge on the
       gated clock net and counts 96 reads over the 12 bench runs in the clock in which a slot
       turned READY. Release 1.2's count found that 91 of them served the quad at RD and 5 were
       idle reads of slot 0, whose select defaults to 0 while the quad waits for its own tile. With the read gate enables decoded a clock earlier, the
       assertion fired 5,184 times on the workload run and the check failed 11 of 12 runs.
   * - G3
     - The clock stage wants all 32 macro clock pins on one net and stops once they sit behind 32
       gates. If that is relaxed, the gates join the register tree and the lead at FF stays near
       -70 ps.
     - serious
     - The macro branch ends at the gates' clock pins, found as the drivers of the macro clock
       pins, and the lead is measured at the macro pins.
     - Clock stage report of the lead at SS and FF at the macro pins; the sign-off's hold check
       on the 2,304 macro inputs.
   * - G4
     - ``scan_en`` into the macro gates' test enable gets about 214 ps for its whole tree in
       functional mode, a path of the kind that failed at the first synthesis.
     - minor
     - The macro gates take ``scan_mode``, constant in both modes.
     - The sign-off's ``constrained`` and ``slack`` checks in ``func``.

Review of release 1.2
=====================

Release 1.2 adds spare cells to the base layout and makes the first functional fix on them as a
metal-only ECO. The plan's new section was read by a reviewer with no part in the change, who
worked cases through it, and it carries the fix of each finding below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Comparing the base and patched netlists finds no changed cone, because gate and net names
       differ after synthesis, and the copied fan-in of the 16 read enables holds two 12-bit tag
       compares, about 24 XOR2 against one a group. If synthesis folds ``rd_needs_tile`` into the
       port muxes, the patch lands in the pin channels, about 34 um from the nearest group.
     - serious
     - Synthesis keeps the nets between the units and ``quad_ok`` by name, so the patch is one
       spare AND2 at the driver of ``pipe_ren``, reading ``rd_needs_tile`` and ``quad_ok``, found
       by query. The ECO stage stops if a net is missing. Groups also stand in every pin channel.
     - The ECO stage's log of the nets found and the spare used; the sign-off's ``equiv`` and
       ``rtl`` checks of ``rop_eco``; ``make check-spares`` over every row site. Run r23: the three
       nets found, ``spare_36_and2`` taken 6.63 um from the centre of the pins, ``equiv`` and
       ``rtl`` passed, 18.90 um.
   * - S2
     - The ECO stage reads the routed database, which has no fill. The fixed layout then needs the
       finishing stage, whose fillers all count as added cells under ``base_layers``.
     - serious
     - The ECO starts from the base's final database, signed off as ``rop``, fill included.
     - The sign-off's ``frozen`` check of ``rop_eco`` (no cell added). Run r23: 0 cells added,
       removed, moved or resized, and ``base_layers`` unchanged.
   * - S3
     - A configuration must include the locked limits file of its own name. With only the block's
       limits locked, ``rop_eco`` fails the lock check and can never pass.
     - serious
     - The ECO configuration's limits are locked with the same values as the block's, and its own
       targets are goals in its configuration.
     - The sign-off's ``lock`` check of ``rop_eco``. Run r23: passed in both configurations.
   * - S4
     - The router moves neighbouring nets and clock trunks on an ECO, and the ``clock_tree`` item
       compares cells and sinks, not wires. A moved trunk shifts arrivals against +3.0 ps of hold
       at FF, with no delay cell in the groups to repair it.
     - serious
     - Only the changed nets are routed, every other net held as special wiring in a scratch
       session and spliced back. ``nets_rerouted`` must equal the changed nets, hold is taken
       again at FF first, and each group holds a delay cell.
     - The sign-off's ``frozen`` check (nets rerouted) and hold ``slack`` at FF of ``rop_eco``.
       Run r23: 4 nets rerouted, ``clock_tree`` unchanged, hold +4.4 ps at FF as in ``rop``.
   * - S5
     - With the hazard stall in the qualifier, the critical control path moves onto the read
       gates, whose clock leads the registers by about 125 ps at SS. The base has no such path to
       measure, and no cell may be resized after the fix.
     - serious
     - The hazard stays out of the qualifier. Reads during a hazard stall hit the quad's own tile
       and are allowed.
     - The sign-off's setup ``slack`` at SS of ``rop_eco``. Run r23: +28.6 ps, as in ``rop``.
   * - S6
     - "READY or turning READY" leaves out the rendering slot, and taken literally drops every read
       of the render slot.
     - minor
     - The qualifier is ``quad_ok``, since ``slot_ready`` covers rendering and ready.
     - The locked testbench on the patched RTL; ``make check-gating``'s count of first-clock reads.
       Run r23: 16 of 16 bench items of ``rop_eco`` passed; 91 first-clock reads, each serving the
       quad at RD.
   * - S7
     - The mutant check does not see into assertions and leaves out mutants that only change a
       power-saving enable, so the new assertion kills no mutant.
     - minor
     - The plan claims no such kill. The gating check's count measures the fix.
     - ``make check-gating`` on the patched RTL (no idle pipeline read). Run r23: 0 idle reads in
       each of the 12 bench runs.
   * - S8
     - Spares inserted after the routability-driven placement land unseen in the band where run
       r19 went one M2 track over.
     - minor
     - Spares go in as fixed cells before that placement.
     - Global-route overflow of the base; ``make check-spares``. Run r23: no overflow after the
       global route's extra rounds, 18.90 um.

Review of release 1.3
=====================

Release 1.3 keeps the RTL and the ECO patch of release 1.2 and changes the clock tree, the
clock estimates of the layout stages and the route stage's hold repair. Each finding below gives
a case in which the plan of the change would have failed, the fix that the flow carries, and
what covers it, with the figures of run r24, the first release run on commit e292409. Runs r26
(commit 31ffafc) and r29 (commit 7704903, the release run of 1.3) built the same layouts byte for
byte and gave each of these figures again; those commits change the final extractions, the
hand-off views, the ECO's final database marks and the scan check alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan pulled the clock stage's estimate toward the global route's. In run r23 the
       clock stage's mean insertion (276.5 ps at SS) lies within 7 ps of the sign-off's
       (282.7 ps), and it is the global route that reads late. Matching the global route would
       make the clock stage late too and repair hold that extraction does not show.
     - serious
     - Each stage's arrivals are compared register by register with the extraction of the same
       routed layout, and the estimate that misses, the global route's, is corrected at its
       cause: its routes are priced from the kit's extraction rules. The clock rule's width and
       spacing and the longer gated leaf nets of the global route were checked first.
     - ``make check-clock-estimate`` (mean and spread of each stage's difference at SS); the
       route stage's hold cell count. Run r24: global route -0.1 ps mean and 10.1 ps spread, trial route
       -0.3 and 9.4 ps, placement estimate +0.5 and 32.9 ps; 13 hold cells at the route stage against
       2,783 in r23.
   * - T2
     - A clock-wire value measured on one layout and written into the set-up goes stale when the
       tree changes. The correlation factors fitted on r11 drifted to 7 misses, and M2's
       capacitance to -10.1% by r23.
     - serious
     - No value measured on a layout enters the set-up. The estimates come from the clock rule
       and the committed layer fit, a refit is judged on the next clean run, and 3 misses is the
       floor while factors below 1 are barred.
     - The R/C row of the release run (``make check-rc``); the set-up table. Run r24: M2's
       capacitance reads -1.2% with its factor at 1.42, against -10.1% in r23; 5 of 14 figures
       miss, each reading high (``signoff/pending``, ``rc_correlation``).
   * - T3
     - A register at +30 ps from the mean at the clock stage may move 20 ps more in routing,
       50 ps against the 45.45 ps allowed. The leaf of r22 reached 85 ps only after routing.
     - serious
     - The clock stage stops above 25 ps over the 9,810 port registers, on its trial route. The
       route stage reports the same figure on the extraction of the detailed route and stops
       above 40 ps.
     - ``port_skew_cts.txt`` and ``port_skew_route.txt``, each shown failing once (the clock
       stage with release 1.2's development clock settings at 49.7 ps, the route stage on r22's
       routed layout at 45.0 ps); the sign-off's ``clocks`` check. Run r24: 24.8 and 23.7 ps at
       the clock stage (SS, FF), 19.3 and 19.4 ps on extraction, 23.0 and 23.8 ps at sign-off.
   * - T4
     - Reach per cell type over free cells fails on the ECO layout by design, since the ECO
       spends an AND2 (29.46 um to the nearest whole free group in r23).
     - serious
     - The base keeps the whole-group target. On the ECO layout every type without a spent cell
       is held to 20 um, and a spent type's reach is reported.
     - ``make check-spares`` on both layouts. Run r24: on the base a whole free group within 18.90 um of every row site; on the ECO layout every
       type with no cell spent within 18.50 um, and the AND2, with ``spare_36_and2`` spent, at
       28.43 um (reported).
   * - T5
     - A leaf span for the gated nets alone needs one tree call per gated net. The trees come
       out unbalanced against each other (84 ps against 25 ps of skew on ASAP7), and a gated
       net left off the list gets no tree.
     - moderate
     - That option was dropped. One tree call bounds every leaf to 32 sinks within the
       builder's own span, with at most 60 um between two cells of the tree.
     - The clock stage's report on the B2 registers behind ``u_back.u_gate_b2``, whose leaf
       failed in release 1.2; the clock buffer count and the sign-off's port skew. Run r24: the
       worst port register is ``u_back.g_lane[1].u_lane.b2_depth[22]`` at 24.8 ps; 615 clock
       buffers; 23.0 and 23.8 ps at sign-off.

Review of release 1.4
=====================

Release 1.4 mends three faults that release 1.3 shows at its ports, the ring FIFO after a short
``rst_n``, the resend after ``ring_rst_n`` and the one-layer rate on a long stream, and keeps the
ECO patch of release 1.3. Its layout stitches the scan chains again in clock-tree order at the
clock stage and repairs hold there once, on the trial route. The plan of the layout change was
read against the kit's Liberty and LEF files before the work. Each finding below gives the case
in which it fails, the fix and what covers it, with the figures of run r37, the release run on
commit f854ba2. H6 to H8 were found on release 1.3's RTL and are covered by tests that fail on
it, and H9 by the sign-off on a development layout of release 1.4. A claim that the chain cap lets a chain
run 14% over balance assumed the chains hold only the 9,810 port registers of ``clk``. The chains
hold the ``ring_clk`` flops as well, and the ``ring_clk`` chain is as long as its flops make it,
so the cap stays.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A stitch that takes the flops of a leaf by query also takes the spare flops, which sit on
       ``clk`` leaves. In shift a spare loads its tied D and every flop behind it shifts a
       constant, or, with its output on a scan input, its group is no longer free.
     - serious
     - The clock stage traces the placed chains, stops unless they hold exactly the elements of
       the placement stage's record in its order, and reorders only those. A spare is never on a
       chain.
     - ``make check-chains`` on both final netlists (every scan flop on one chain, no other cell
       on a chain); ``make check-scan``; ``make check-spares``. Run r39: 11,289 flops and the
       latch on 8 chains, 60 whole free groups.
   * - H2
     - No check sees the order that ships. The chain-rule check of the placement stage reads the
       placed design, equivalence runs with ``scan_en`` at 0, and a scan DEF written from the
       same netlist agrees with whatever it holds. A stitch that drops the lockup latch before
       the ``ring_clk`` flops passes them all.
     - serious
     - ``make check-chains`` holds the final netlist to the chain rules (8 chains, none over the
       ``ring_clk`` chain's flops, ``ring_clk`` flops last behind the latch on the last ``clk``
       flop's leaf net, no segment ending on a synchronizer's first stage, each chain on its 1.3
       ports) and to the order that the clock stage records. ``make check-scan`` compares what it shifts with that
       record.
     - ``make check-chains-mutants``: the check fails on a final netlist without the latch and on
       one with two flops swapped. Run r39: the order and every rule but chain 0's port reach
       pass (``scan_port_reach``), and both mutants fail.
   * - H3
     - A target of every base row site within 20 um of a whole free group fails on the ECO
       layout by design, since the ECO spends an AND2 and the nearest whole group is then
       29.46 um away.
     - serious
     - Each layout keeps its own figure: a whole free group on the base, and on an ECO layout every
       type with no spent cell within 20 um, the spent type reported. From release 1.4 the read
       fix is in the RTL, and the one layout spends no spare cell.
     - ``make check-spares``. Run r39: 18.90 um, no cell spent.
   * - H4
     - The plan's budget left out the scan input's hold time. At FF clock-to-QN of the LVT scan
       flop is 29.8 ps (28.3 ps derated) and SI hold 6.8 to 10.4 ps, so a link within one leaf
       keeps about 7 ps, not 15, and a move to a neighbouring leaf clocked about 8 ps later
       needs a cell.
     - moderate
     - Under each parent the branch with the later arrival on the trial route comes first, so a
       move between leaves launches from the later leaf. The stitch reports every link's hold
       slack on that route before the repair.
     - ``cts/reports/scan_links.csv`` and ``make hold-cells``. Run r39: 4 of 11,282 links under
       the 6 ps margin before the repair, all between leaves, the worst +4.5 ps; 28 hold cells
       on scan inputs against 4,717 in release 1.3, 17 on links whose clock paths part above a
       gate and 11 behind ``scan_in`` ports.
   * - H5
     - The 1.3 figure of 6,696 sums log lines, while the target counts a final netlist. Counting
       by cell type takes in spare delay cells and plain BUFx2, counting by name misses others,
       and a total alone lets other classes grow while scan inputs fall.
     - moderate
     - One script counts the hold cells of a final netlist by the names that each repair gives
       them, spares never among them, and classes them by endpoint, stage, clock parting and
       cell. Its count on a rebuild of release 1.3 is the baseline, and no class but scan inputs
       may exceed its baseline.
     - ``make check-hold-cells``. Run r32 (release 1.3 rebuilt): 6,696, of them 4,717 on scan
       inputs, 1,933 on data inputs, 42 on several classes and 4 on other logic. Run r39: 2,431,
       with data inputs at 2,402, over their baseline (``signoff/pending``,
       ``hold_cells_classes``), and other logic at 1.

   * - H6
     - A ``rst_n`` pulse of the minimum four ``clk`` cycles (3.64 ns) can fall between two
       ``ring_clk`` edges. The ring FIFO's write side, reset through its own synchronizer, misses
       it while the read side restarts at zero, so the old writes and an old COMMIT are applied
       again and FIFO_LEVEL reads 4 to 7. Pulses up to about two ``ring_clk`` periods reset the
       write side after the read side has started again.
     - serious
     - The ``clk`` side holds the FIFO's reset until the ``ring_clk`` side answers through a
       synchronizer, from a flop set at the edge after its reset took hold. A first version
       answered from the synchronizer itself, one ``ring_clk`` edge before the write pointer
       cleared, and still missed 9 of the 56 cases.
     - Bench ``rst_core``: 48 pulses of 4 to 12, 16, 24 and 40 ``clk`` cycles at four phases of
       ``ring_clk`` after writes and a COMMIT, and 8 right after a COMMIT's acknowledgement, each
       checked by FIFO_LEVEL and four uncovered quads that must wait for a new COMMIT. Release
       1.3's RTL misses 16 of the 56; release 1.4 passes all of them.
   * - H7
     - After ``ring_rst_n`` alone the command processor cannot tell a COMMIT that was applied
       from one lost in the FIFO, since the reset also clears FIFO_LEVEL. Resending it commits a
       bank twice, and the next draw on that bank runs with the previous draw's values; leaving
       it out hangs the draw when the COMMIT was lost.
     - serious
     - Register COMMITS (0x41) reads each bank's applied COMMITs modulo 8 through a Gray-coded
       synchronizer that ``ring_rst_n`` does not clear. After ``ring_rst_n`` the command processor
       resends every write after the last COMMIT that the counts show applied, a rule that the
       interface and integration pages now share.
     - Bench ``rst_ring``: the reset in mid-traffic, 300 clocks after a COMMIT's acknowledgement
       with the COMMIT applied, and with the COMMIT held in the FIFO, each followed by draws on
       both banks whose images are checked. Bench ``ring``: COMMITS on both banks past 7, through
       ``ring_rst_n`` and after ``rst_n``. Release 1.3's RTL fails both runs.
   * - H8
     - With OPEN one tile ahead and one layer per visit, the load of tile n+2 takes 294 clocks
       from its OPEN at the input stage to the tile's first quad, against 268 clocks of stream,
       so the stall alternates 21 and 5 cycles a visit and the sustained rate is 94.9% on a
       stream of 60 visits. The eight-visit case read 95.48%.
     - serious
     - Three clocks come out of that chain: an OPEN taken at the input stage offers its load in
       the same cycle, a load beat is written in the cycle it arrives, and a load at the request
       pipeline's read stage passes the store beat at its data stage while that job's store runs.
       The interface and the OPEN rule are unchanged.
     - Bench ``one_layer``, 60 visits shuffled and in raster order with the first load beat 32
       edges after its request: 95.43% for both, against 94.92% on release 1.3's RTL. Two-lane
       bench 99.80%.
   * - H9
     - The clock stage's restitch cut the old link to ``scan_out`` at the first buffer on the
       last flop's output. Where repair had put a buffer there that also drives logic, the cut
       gave that logic the new last flop's output: four register-file write data inputs in one
       development layout. The 40 points that failed run r34 fit the same cause.
     - serious
     - The cut is made only at a buffer that feeds the port alone, through buffers and inverters.
     - The sign-off's ``equiv`` and ``rtl`` checks on both layouts; the netlist after each step of
       the clock stage was checked on the development layout.

Review of release 1.5
=====================

Release 1.5 mends one fault of release 1.4 at its ports, a ``rst_n`` pulse that follows another
reset soon after, and lays the block out anew from the RTL. The finding gives the failing case,
the fix and what covers it, with the figures of run r40, the release run on commit 2493d36.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H10
     - Release 1.4 ended the ``clk`` side's hold of the FIFO reset on the level of the
       ``ring_clk`` side's answer, which falls only a ``ring_clk`` edge and two ``clk`` edges
       after the write side reopens. A ``rst_n`` pulse that came in that window was answered by
       the earlier reset's answer and held only as long as its own request, so the read side
       restarted before the write pointer was cleared, a write taken between the two resets was
       applied and FIFO_LEVEL read 7.
     - serious
     - The ``clk`` side holds the reset until it has counted four ``ring_clk`` edges after its
       own reset ended, as changes of a bit that the ``ring_clk`` side flips at every edge. Each
       request clears the count, so no reset ends on what an earlier one left. The node takes
       writes again at the latest from the tenth ``ring_clk`` edge after the last pulse rises.
       The RTL's other resets were read for the same fault: the pin synchronizers hold nothing
       beyond their two flops, the ring node, the banks and the ``clk`` units start from their
       reset values whatever came before, and the COMMIT counts are cleared by ``rst_n`` alone.
     - Benches ``rst_core`` and ``rst_ring``: 1,158 pairs each, ``rst_n`` after ``rst_n`` and
       after ``ring_rst_n``, the second falling from the first one's rise to 48 ns after it in
       steps of 0.25 ns, at three phases of ``ring_clk`` with COMMITs offered throughout.
       Release 1.4's RTL misses one pair in each run, the mended RTL none; the two-lane check
       runs both as well.

Review of release 1.6
=====================

Release 1.6 mends one fault of release 1.5 at its ports, a register read across ``rst_n``, and
the same cause in the ring FIFO, and lays the block out anew from the RTL. The findings give the
failing case, the fix and what covers it, with the figures of run r42, the release run on
commit 4b32048. The Gray-coded crossings were read for every event that moves one by more than a
bit: the COMMIT counts and the FIFO's pointers are moved only by single steps and by their
resets, and ``ring_beat`` and the FIFO reset's hold are single bits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H11
     - ``rst_n`` cleared each bank's COMMIT count in one ``clk`` edge, which from 2, 4, 5 or 6
       moves two or three bits of its Gray code at once. The crossing bounds each bit to one
       ``clk`` period and nothing else, so a ``ring_clk`` edge between the bits' arrivals took a
       mix, and a COMMITS read returned a count that the bank never had (3 after 2, 7 after 4).
     - serious
     - A bit beside the counts makes the node read 0 from the ``clk`` edge at which the reset is
       first seen. The counts are cleared two edges later, and the bit falls two edges after the
       last clear; each path is bounded to one ``clk`` period, so the bit's rise reaches the
       synchronizer a period ahead of the clear and its fall a period after it. ``ring_rst_n``
       leaves counts, bit and synchronizer alone.
     - ``make check-skew``: the reads across ``rst_n`` of bench ``rst_core`` with bit 1 of each
       count 0.45 ns late, or bit 0 0.85 ns and bit 2 0.40 ns, and the hiding bit 0.85 ns late,
       at ``LANES`` 4 and 2. Release 1.5's RTL reads a count that the bank never had in 11 and 17
       of the 256 COMMITS cases; the mended RTL in none.
   * - H12
     - The FIFO's read side clears its pointer at the third ``clk`` edge after the pin falls,
       which can reach the write side's synchronizer a ``ring_clk`` cycle before the write side's
       own reset has cleared its pointer. In that cycle FIFO_LEVEL read the number of writes since
       the last reset, modulo 8, with the FIFO empty.
     - moderate
     - FIFO_LEVEL reads 0 while the write side is in reset, which holds from the cycle in which
       its synchronizer can show the cleared pointer, since the pin reaches the write side's
       reset synchronizer within one ``clk`` period and the read side clears its pointer two
       ``clk`` edges later at the earliest.
     - Bench ``rst_core``: 256 cases of FIFO_LEVEL read back to back across ``rst_n`` at 64
       phases, after 2, 4, 5 or 6 writes. Release 1.5's RTL misses 49 (simulator of the sign-off's
       bench) and 48 in the skew check's runs (project's simulator); the mended RTL none, also with
       ``LANES = 2``.

Mutants
=======

The sign-off's mutant check draws 30 mutants over the RTL and 20 more in control logic. In the
mutant run of r11, 2 and 3 of them survived. The table gives the test that now catches each,
or the reason that none can. With these tests, the function checks of the sign-off (``make
bench``) caught 30 of 30 and 19 of 20, and the bench runs reached 99.5% of the RTL's lines
and 98.9% of its branches, against 98.8% and 98.2% in r11.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mutant
     - Effect
     - Answer
   * - ``rop_mul16``, final add, bit 7 of the shifted high product set (distance multiply of
       lane 2)
     - Adds 128 to the distance product. The distance changes only where the low 15 bits of the
       product lie within 128 of a carry, which random depths almost never reach.
     - Bench ``modes`` catches it (16 beats differ). Its last draw sets every range factor to
       0x80, so the distance is ``z >> 16``, gives each pixel ``z[15:8] = 0xFF`` and takes
       colors that the model shows change one distance step up.
   * - ``rop_tile_ctrl``, ``needs_place`` with ``is_open`` stuck at 1
     - An END_DRAW, a reserved word or a quad without coverage whose tile is neither held nor
       pending waits for the pending place. The read stage is then behind the pending command,
       which evicts a loaded tile that was not rendered.
     - Bench ``credits`` catches it by the extra load requests (11 against the 9 that the case
       lists).
   * - ``rop_tile_ctrl``, ``needs_place`` with ``~pend_match`` stuck at 1
     - A second OPEN of the pending tile waits for the pending place and forces the same
       eviction.
     - Bench ``credits``, as above.
   * - ``rop_tile_ctrl``, ``empty`` with ``slot_valid[1]`` stuck at 0
     - Slot 1 counts as empty, so a pending command evicts its loaded tile as soon as no quad
       of that tile is at the read stage.
     - Bench ``credits``, as above. The pause after the quads of P leaves Q loaded in slot 1
       with none of its quads at the read stage.
   * - ``rop_ring_node``, ``data_word`` with ``first_valid`` stuck at 1
     - A header with no data word in the next ``ring_clk`` cycle writes the FIFO and the
       register copy, with the header as data.
     - Not caught. As far as we can see from the RTL, no input that the interface allows tells
       it from the design. Packets are two words on consecutive cycles, so only a packet cut by
       ``ring_rst_n`` leaves a lone header. That reset holds the FIFO's read side (synchronized
       to ``clk``) in reset before the write can reach it, then empties the FIFO and clears the
       copies. A probe of the ``rst_ring`` run with the reset placed between the header and the
       data word (not kept in the bench) reached a lone header with the node out of reset, and
       the run still passed with this mutant. The sign-off's proof leaves the ring input free,
       so it keeps the mutant as a survivor.
   * - ``rop_cfg``, ``commit_gray_shown`` with ``commits_hidden_synced`` stuck at 0 (drawn on
       the release 1.6 RTL)
     - The node shows the synchronized counts while the hiding bit is up. With every bit of the
       crossing arriving at once, the counts' clear two ``clk`` edges later still reads as 0, so
       every read returns the count before the reset or 0.
     - Not caught by the sign-off's bench, which may not reach inside the design to skew a
       crossing. ``make check-skew`` catches it: with the mask stuck off, 10 and 22 cases of its
       two skew patterns read a count that the bank never had.
