=======================
pileus-ROP release 1.6
=======================

Release 1.6 mends one fault that release 1.5 shows at its ports, a COMMITS read across
``rst_n``, and the same cause in FIFO_LEVEL, and lays the block out anew from the RTL. It was
signed off in run r42: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
4b32048 into an empty build folder, followed by ``signoff run --release`` for ``signoff/rop.toml``
on the same build. Releases are named here by their commits: 1.6 is 4b32048, 1.5 is 2493d36, 1.4
is c8d463c, 1.3 is 7704903, 1.2 is 8942081, 1.1 is 6e4574e, 1.0.1 is 918d8d4 and 1.0 is b3c9ea7.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rop``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed

The project's own checks (``make checks``) ran once in the same target. Three fail, so the
``make signoff`` target exits with an error after the sign-off passed: ``check-rc`` (6 of 14 R/C
figures outside 5%), ``check-hold-cells`` (2,508 hold cells on data inputs against release 1.3's
1,933) and ``check-chains`` (chain 4 starts 180.3 um from ``scan_in[4]``, against 150 um). The
other twelve pass: scan shift with the 32 register-file clock pins, the chain check's two
mutants, the four-state reset check, the SLVT share, stage WNS, the two-lane bench with its reset
runs, the skew check, the register-file clock gating against release 1.1's read rule, the
hand-off views, the spare reach, the clock estimate and the pins on tracks.

Changes since release 1.5
-------------------------

- RTL: a bit beside the COMMIT counts makes the node read 0 from the ``clk`` edge at which
  ``rst_n``'s reset is first seen; the counts are cleared two edges later and the bit falls two
  edges after the last clear, all through the counts' synchronizer (``rop_cfg_banks``,
  ``rop_cfg``). FIFO_LEVEL reads 0 while the FIFO's write side is in reset (``rop_cfg_fifo``).
  The reset bypass is written as a gate of the pin by ``scan_mode`` in a net of its own
  (``rop_reset_sync``, ``rop_resets``), with the same function.
- Interface and plan: a COMMITS read across ``rst_n`` returns the count before the reset or 0,
  FIFO_LEVEL reads 0 while a reset holds the ring FIFO, and the node takes writes again at the
  latest from the tenth ``ring_clk`` edge after the last rise of either pin.
- Testbench: ``rst_core`` ends with 512 cases of reads across ``rst_n``, COMMITS of bank 1 or
  FIFO_LEVEL back to back after 2, 4, 5 or 6 COMMITs, with a four-clock pulse at 64 phases 0.25 ns
  apart; ``reset_reads`` runs them alone. The ring run adds a ring reset in test mode.
- Checks: ``make check-skew`` runs ``reset_reads`` with bits of the COMMIT count crossing late
  within their bound (bit 1 0.45 ns, or bit 0 0.85 ns and bit 2 0.40 ns, with the hiding bit
  0.85 ns), at ``LANES`` 4 and 2; CI runs it too.
- Constraints and sign-off configuration: the hiding bit joins the counts' bound in both SDCs and
  the counts' crossing entry, whose reason now covers the clear. The shift SDC gives the FIFO's
  pointers and entries the functional bound with no hold requirement, like the other crossings.
- Flow: synthesis keeps the reset bypass gates' nets; the scan chains are traced through clock
  inverters; the chain limit is 1,466, the ``ring_clk`` chain's new length; the routability aim
  is 0.70.

Faults found on release 1.5's RTL
---------------------------------

With the release 1.6 testbench, release 1.5's RTL misses 49 of the 512 reads across ``rst_n`` in
``rst_core`` (the sign-off's simulator): each is a FIFO_LEVEL read in the cycle after the write
side's reset began, returning the number of writes since the last reset (2 to 6) with the FIFO
empty. In the skew check (project's simulator) it misses 59 cases with bit 1 late and 65 with
bit 0 late, at both lane counts: 48 FIFO_LEVEL cases each, and 11 and 17 COMMITS reads of a count
that the bank never had, such as 3 after 2 and 7 after 4. Release 1.6's RTL passes every case.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r40)
     - Release 1.6 (r42)
   * - Setup WNS at SS; hold WNS
     - +35.7 ps; +5.9 ps at FF
     - +35.9 ps; +3.9 ps at FF
   * - Power on the workload at TT: block; register files; clock network
     - 103.23; 71.13; 5.82 mW
     - 103.60; 71.14; 6.22 mW
   * - Standard-cell area; placed cells
     - 8,416.1 um2; 52,735
     - 8,418.9 um2; 52,671
   * - Hold cells in the final netlist; on scan inputs
     - 2,672; 32
     - 2,537; 29
   * - Port skew of ``clk`` at the clock stage, SS; at sign-off, worst corner
     - 18.4 ps; 20.4 ps
     - 13.6 ps; 11.2 ps
   * - Static IR drop
     - 1.15%
     - 1.16%
   * - Sustained rate, two layers; one layer
     - 99.76%; 95.43%
     - 99.76%; 95.43%
   * - Global-route R/C figures outside 5%
     - 6 of 14
     - 6 of 14

Missed targets and open items
-----------------------------

- Project checks: ``check-hold-cells``, ``check-rc`` and ``check-chains`` fail
  (``project_checks_1_4``).
- 2,508 hold cells pad data inputs, against release 1.3's 1,933 (``hold_cells_classes``).
- Chain 4 starts 180.3 um from ``scan_in[4]``, against the chain rules' 150 um
  (``scan_port_reach``).
- Standard-cell area is 8,418.9 um2, over release 1.4's target of 8,400 um2 (``cell_area_1_4``).
- Block power is 103.60 mW, 0.44 mW over release 1.3's 103.16 mW, and the clock network 6.22 mW,
  over 5.9 mW, the bounds that release 1.4's plan set (``block_power_1_4``).
- Global-route R and C miss 5% on 6 of 14 figures (``rc_correlation``).

The functional hand-off SDC's hold at SS, listed in release 1.5 (``views_sdc_hold``), is within
2 ps of the sign-off on this layout, as are all 24 slack items. The README lists the known
weaknesses beside them.

Not run
-------

- ``make model`` on this commit. The protocol models leave out the resets and were not changed.
- An IR sweep over bump landing phases on the routed layout.
- The metal-only ECO's flow at this commit: it is outside the build and runs at commit 7704903.
- A gate-level run of the reads across ``rst_n`` with delays; the sign-off's ``gatesim`` runs
  every bench run on the synthesized and final netlists without delays.
- A simulation of metastability in any synchronizer.

Release 1.5
===========

Release 1.5 mends one fault that release 1.4 shows at its ports, a ``rst_n`` pulse soon after an
earlier reset of either pin, and lays the block out anew from the RTL. It was signed off in run
r40: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 2493d36 into an empty
build folder, followed by ``signoff run --release`` for ``signoff/rop.toml`` on the same build.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rop``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed

The project's own checks (``make checks``) ran once in the same target. Three fail, so the
``make signoff`` target exits with an error after the sign-off passed: ``check-rc`` (6 of 14 R/C
figures outside 5%), ``check-hold-cells`` (2,633 hold cells on data inputs and 7 on other logic,
against release 1.3's 1,933 and 4) and ``check-views`` (the functional hand-off SDC's hold WNS at
SS 2.23 ps below the sign-off's, against 2 ps). The other eleven pass: scan shift with the 32
register-file clock pins, the chain rules, the chain check's two mutants, the four-state reset
check, the SLVT share, stage WNS, the two-lane bench with its reset runs, the register-file clock
gating against release 1.1's read rule, the spare reach, the clock estimate and the pins on
tracks.

Changes since release 1.4
-------------------------

- RTL: the ``clk`` side holds the ring FIFO's reset on to the ``ring_clk`` side until it has
  counted four ``ring_clk`` edges after its own reset ended, seen as the changes of a bit that
  the ``ring_clk`` side flips at every edge outside its pin reset (``rop_resets``). Each reset
  clears the count. The answer that release 1.4 took back from the ``ring_clk`` side, which could
  still stand from the reset before, is gone.
- Interface and plan: every pulse of either pin empties the FIFO however soon after an earlier
  reset, and the node takes writes again at the latest from the tenth ``ring_clk`` edge after the
  last pulse rises. The specification's opening paragraph names the fixed-function alpha blend.
- Testbench: ``rst_core`` and ``rst_ring`` each end with 1,158 pairs of resets, ``rst_n`` after
  ``rst_n`` and after ``ring_rst_n``, with the second pulse from the first one's rise to 48 ns
  after it in steps of 0.25 ns, at three phases of ``ring_clk``, and COMMITs offered back to back
  from the first fall or a cycle later. After each pair FIFO_LEVEL must read 0 and four uncovered
  quads must wait for a new COMMIT. The two-lane check runs ``rst_core`` and ``rst_ring`` as well.
- Constraints and sign-off configuration: the edge bit's crossing takes the answer's place in
  both modes' SDCs and in the crossing entries, with reasons that describe the count.
- Layout: a new run from the RTL with the flow of release 1.4, unchanged.

Faults found on release 1.4's RTL
---------------------------------

With the release 1.5 testbench, release 1.4's RTL misses one pair in each run: ``rst_n`` 17.50 ns
after ``rst_n``, and ``rst_n`` 9.25 ns after ``ring_rst_n``; both read FIFO_LEVEL 7 and retire
the four quads with no COMMIT. On the two-lane RTL its ``rst_ring`` run fails as well. Release
1.5's RTL passes every pair in both runs and on the two-lane RTL.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r39)
     - Release 1.5 (r40)
   * - Setup WNS at SS; hold WNS
     - +28.6 ps; +3.9 ps at FF
     - +35.7 ps; +5.9 ps at FF
   * - Power on the workload at TT: block; register files; clock network
     - 103.17; 71.14; 5.89 mW
     - 103.23; 71.13; 5.82 mW
   * - Standard-cell area; placed cells
     - 8,381.6 um2; 52,240
     - 8,416.1 um2; 52,735
   * - Hold cells in the final netlist; on scan inputs
     - 2,431; 28
     - 2,672; 32
   * - Port skew of ``clk`` at the clock stage, SS; at sign-off, worst corner
     - 22.4 ps; 20.9 ps
     - 18.4 ps; 20.4 ps
   * - Static IR drop
     - 1.16%
     - 1.15%
   * - Sustained rate, two layers; one layer
     - 99.76%; 95.43%
     - 99.76%; 95.43%
   * - Global-route R/C figures outside 5%
     - 8 of 14
     - 6 of 14

Missed targets and open items
-----------------------------

- Project checks: ``check-hold-cells``, ``check-rc`` and ``check-views`` fail
  (``project_checks_1_4``).
- 2,633 hold cells pad data inputs and 7 other logic, against release 1.3's 1,933 and 4
  (``hold_cells_classes``).
- The functional hand-off SDC at SS reads a hold WNS of 21.24 ps against the sign-off's
  23.47 ps, since its input budgets count from another register near the mean clock arrival
  (``views_sdc_hold``).
- Standard-cell area is 8,416.1 um2, over release 1.4's target of 8,400 um2 (``cell_area_1_4``).
- Block power is 103.23 mW, 0.07 mW over release 1.3's 103.16 mW, which release 1.4's plan set
  as its bound (``block_power_1_4``).
- Global-route R and C miss 5% on 6 of 14 figures (``rc_correlation``).

Chain 0's port reach, listed in release 1.4 (``scan_port_reach``), is met on this layout: every
chain end lies within 123.8 um of its port. The README lists the known weaknesses beside them.

Not run
-------

- ``make model`` on this commit. The protocol models leave out the resets and were not changed.
- An IR sweep over bump landing phases on the routed layout.
- The metal-only ECO's flow at this commit: it is outside the build and runs at commit 7704903.
- A gate-level run of the reset pairs beyond the sign-off's ``gatesim``, which runs every bench
  run on the synthesized and final netlists.
- A simulation of metastability in the FIFO reset's synchronizers.

Release 1.4
===========

Release 1.4 mends three faults that release 1.3 shows at its ports and lays the block out anew
from the RTL. A ``rst_n`` pulse of the minimum four ``clk`` cycles now resets both sides of the
ring FIFO at any phase of ``ring_clk``, a command processor that follows the one resend rule ends
with exactly one applied COMMIT for each draw after ``ring_rst_n``, and the one-layer rate reaches
95% on a long stream. Release 1.2's read fix is part of the RTL, so one layout ships. The clock
stage stitches the scan chains in clock-tree order and repairs hold once, on its trial route.
It was signed off in run r39: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
c8d463c into an empty build folder, followed by ``signoff run --release`` for
``signoff/rop.toml`` on the same build. Releases are named here by their commits: 1.4 is
c8d463c, 1.3 is 7704903, 1.2 is 8942081, 1.1 is 6e4574e, 1.0.1 is 918d8d4 and 1.0 is b3c9ea7.

Four release runs came before r39. r34 (commit 66bd32a, the tree-order chains on release 1.3's
RTL) failed the sign-off's ``rtl`` check, since the clock stage's restitch handed a repair
buffer's logic loads to a new chain end (*r34: release run of 66bd32a, not recorded*). r35
(e1a1eda) and r36 (cf01b7a) failed the crossings check, whose FIFO pointer entry did not yet name
the reset hand-shake's flops as the synchronizers' clears, and r36's metal-only ECO missed setup.
r38 (1822ce7) failed hold in shift mode by 4.8 ps on the hand-shake's answer. Each was mended in
the commit after it, and r39's layout is r38's byte for byte.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rop``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed

The project's own checks (``make checks``) ran once in the same target. Three fail, so the
``make signoff`` target exits with an error after the sign-off passed: ``check-rc`` (8 of 14 R/C
figures outside 5%), ``check-chains`` (chain 0's first flop 182.4 um from ``scan_in[0]``, against
150 um) and ``check-hold-cells`` (2,402 hold cells on data inputs, against release 1.3's 1,933).
The other eleven pass: scan shift with the 32 register-file clock pins, the chain check's two
mutants, the four-state reset check, the SLVT share, stage WNS, the two-lane bench, the
register-file clock gating against release 1.1's read rule, the hand-off views, the spare reach,
the clock estimate and the pins on tracks.

Changes since release 1.3
-------------------------

- RTL: the ``clk`` side holds the ring FIFO's reset until the ``ring_clk`` side has taken it and
  answered through a synchronizer (``rop_resets``); each bank counts its applied COMMITs, which
  the ring side reads through a Gray-coded synchronizer as register COMMITS (0x41); an OPEN taken
  at the input stage offers its load in the same cycle, a load beat is written into the tile
  buffer in the cycle it arrives, and a load passes the store beat ahead of it in the request
  pipeline while that job's store runs. Release 1.2's two patches (the read enable and its
  assertion) are part of ``rtl/``.
- Interface and integration pages: one resend rule after either reset, register COMMITS, when
  the node takes writes again after a reset, and nine points settled (reserved ops and ``hops``,
  ``stat_retire`` for uncovered quads, the L2 latency's edges, writes while the FIFO is held in
  reset, ``quad_ready`` after ``rst_n``, when a store is under way for OPEN_CLEAR, FLUSH over
  another client's writes, the pending command's slot with no slot rendered, and the blend as the
  fixed-function alpha blend).
- Testbench: ``rst_core`` sweeps 56 short ``rst_n`` pulses, ``rst_ring`` places ``ring_rst_n``
  with no regard to the COMMITs and between a COMMIT's acknowledgement and its confirmation,
  ``ring`` checks COMMITS and a test-mode reset, ``commands`` adds pending loads that leave late,
  and the one-layer cases hold 60 visits with the first load beat 32 edges after its request.
- Layout: the clock stage stitches the chains again in clock-tree order and cuts an old link only
  where scan data alone flows; hold is repaired once at the clock stage, on the trial route; the
  B2 gate's trunk is split in two behind an ICGx5; placement aims at 0.75 of the routing
  capacity; the chain limit is the ``ring_clk`` chain's 1,464 flops.
- Constraints and sign-off configuration: bounds and reasons for the new crossings in both
  modes, and crossing entries for the COMMIT counts and the hand-shake.
- Build: one layout is signed off and gives the views. The metal-only ECO's flow, patches and
  configuration stay in the tree outside the build and CI, and run at commit 7704903.
  ``check-gating`` compares the RTL with a copy that has the read fix taken out again.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r29)
     - Release 1.4 (r39)
   * - Setup WNS at SS; hold WNS
     - +30.0 ps; +3.8 ps at FF
     - +28.6 ps; +3.9 ps at FF
   * - Power on the workload at TT: block; register files; clock network
     - 103.16; 71.1; 5.68 mW
     - 103.17; 71.14; 5.89 mW
   * - Standard-cell area; placed cells
     - 8,616.8 um2; 56,624
     - 8,381.6 um2; 52,240
   * - Hold cells in the final netlist; on scan inputs
     - 6,696; 4,717
     - 2,431; 28
   * - Port skew of ``clk`` at the clock stage, SS; at sign-off, SS
     - 24.8 ps; 23.0 ps
     - 22.4 ps; 20.9 ps
   * - Static IR drop
     - 1.15%
     - 1.16%
   * - Sustained rate, two layers; one layer
     - 99.76%; 95.48% (8 visits, first beat 33 edges after its request)
     - 99.76%; 95.43% (60 visits, 32 edges)
   * - Global-route R/C figures outside 5%
     - 5 of 14
     - 8 of 14

Missed targets and open items
-----------------------------

- Project checks: ``check-chains``, ``check-hold-cells`` and ``check-rc`` fail
  (``project_checks_1_4``).
- Chain 0's first flop lies 182.4 um from ``scan_in[0]``, against 150 um
  (``scan_port_reach``).
- 2,402 hold cells pad data inputs, against release 1.3's 1,933 (``hold_cells_classes``).
- Block power is 103.17 mW, 0.01 mW over release 1.3's 103.16 mW, which the plan of the layout
  change set as its bound (``block_power_1_4``).
- Global-route R and C miss 5% on 8 of 14 figures (``rc_correlation``).

The README lists the known weaknesses beside them.

Not run
-------

- ``make model`` on this commit. The protocol models leave out the resets and were not changed.
- An IR sweep over bump landing phases on the routed layout.
- The metal-only ECO's flow at this commit: it is outside the build, and its last run on release
  1.4's layout (r36) missed setup.
- A gate-level run of the new reset and rate tests beyond the sign-off's ``gatesim``, which runs
  every bench run on the synthesized and final netlists.

Release 1.3
===========

Release 1.3 keeps the RTL and the metal-only fix of release 1.2 and rebuilds the layout with a
smaller clock tree whose port skew is judged before the sign-off, clock estimates that agree with
the extraction of the routed layout, and far fewer hold cells at the route stage. It also makes
the hand-off whole: the timing models' input slews, the spare cells' reach and marks after a fix,
and the scan check of the register-file clocks on both layouts, and the final parasitics and
hand-off views carry the kit's via resistance and the sign-off's capacitance. It was signed off
in run r29: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 7704903 into an
empty build folder, followed by ``signoff run --release`` for ``signoff/rop.toml`` and for
``signoff/rop_eco.toml`` on the same build. Releases are named here by their commits: 1.3 is
7704903, 1.2 is 8942081, 1.1 is 6e4574e, 1.0.1 is 918d8d4 and 1.0 is b3c9ea7.

The first release run of 1.3, r24 on commit e292409, signed off the same two layouts, but its
views carried a SPEF without the vias' resistance and its view check missed 2 SDC slack items.
The second, r26 on commit 31ffafc, put the vias' resistance into the final extractions and the
views, and wrote the hand-off SDC for each corner (run r25 traced the cause). Commits ef17b42 to
7704903 change what leaves the flow after the layout: the final SPEF of both layouts is
extracted by OpenROAD, the sign-off's extractor, in place of the layout tool, whose capacitance
read 9.4% higher; the ECO's final database gets back the base's other ``dont_touch`` marks; and
``make check-scan`` also runs on the ECO's netlist (run r28). The final DEF files of r29 are byte
for byte those of r26 and of r25's rebuild of r24's flow, which gave r24's figures.

As in release 1.2, ``rop`` is the base layout and ``rop_eco`` is that layout after the metal-only
ECO on the RTL with the patches of ``eco/``, from which the hand-off views come. The RTL, the
patches, the testbench, the constraints and the sign-off configurations are those of commit
8942081.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rop``
     - ``rop_eco``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed

The project's own checks (``make checks``) ran once in the same target. Nine pass: scan shift with
the 32 register-file clock pins on both layouts' netlists, the four-state reset check, the SLVT
share, stage WNS, the two-lane bench, the register-file clock gating on both RTLs, the hand-off
views, the spare reach on both layouts and the clock estimate. The R/C correlation fails with 5
misses, as listed below, so the ``make signoff`` target exits with an error after both sign-offs
passed.

Changes since release 1.2
-------------------------

- A leaf buffer of the register trees drives at most 32 registers within the tree builder's own
  span, and no wire between two cells of a tree is longer than 60 um, in one call to the builder.
  This replaces the 15 um leaves of release 1.2. The trees have 615 buffers against 1,597.
- The clock stage routes the whole design globally after the tree, judges the port skew of
  ``clk`` over the sign-off's 9,810 port registers at SS and FF and stops above 25 ps, and then
  repairs hold once more on that route. The route stage judges the same figure on the extraction
  of the detailed route and stops above 40 ps (*pileus-ROP flow bring-up*, Clock tree).
- Both stages time their global routes from the kit's extraction rules, a setting of the
  router's own. The correlation factors now serve only the route stage's R/C table, and M2's
  capacitance factor is 1.42 in place of 1.28.
- ``make check-clock-estimate`` compares the clock arrivals of the clock stage and of the global
  route with the route stage's extraction, register by register, and holds the global route to a
  mean within 10 ps and a spread within 20 ps.
- The route stage's hold repair pads only the endpoints under its 6 ps margin. The margins and
  the hold uncertainty are unchanged.
- The views stage moves the slew index of each input's setup and hold tables in the timing
  models to the slew that the sign-off gives the port's wire.
- ``make check-spares`` counts only free spare cells. The base keeps the whole-group rule, and on
  the ECO layout every cell type with no cell spent is held to 20 um. The ECO's final session sets
  the spare gates' ``dont_touch`` marks again, and the finish session counts them in the written
  database.
- ``make check-scan`` also counts the pulses of the 32 register-file clock pins during the shift
  and requires exactly one rising edge per shift clock on each.
- The kit's via resistance goes onto the cut layers before the extractions of the finishing
  stages and of the views, whose parasitics leave the flow; the R/C table keeps an extraction
  without it. The views write each mode's SDC for each corner, in a session of that corner
  alone, from the SPEF of that corner. The hand-off SDC files are ``rop_func_SS.sdc`` and so on,
  in place of one file for each mode.
- The final SPEF of both layouts is extracted from the final DEF by OpenROAD, with the vias'
  resistance (``make spef``, ``make eco-fix``), and the views take the ECO layout's over for each
  corner. It holds the sign-off's totals, 72.42 pF and 18.65 Mohm, where the layout tool's
  extraction held 79.24 pF (*pileus-ROP flow bring-up*, Final parasitics).
- The ECO's edit step lists the base's ``dont_touch`` marks outside the spare groups, and the final
  stage sets them again on the 42 port buffers and the 9 test-enable buffers of the macro gates.
- ``make check-scan`` runs on the final netlists of both layouts.
- The locked testbench is unchanged, and the lock check passes in both configurations.

Main figures
------------

Figures of run r29 are those of ``rop`` and equal ``rop_eco``'s where only one is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r23)
     - 1.3 (r29)
   * - Power on the workload at TT (target at most 103.9 mW)
     - 104.05 mW
     - 103.16 mW
   * - of it in the register files (at most 90 mW); in the clock network (target at most 5.9 mW)
     - 71.1 mW; 6.47 mW
     - 71.1 mW; 5.68 mW
   * - Clock buffers (target at most 800)
     - 1,597
     - 615
   * - Setup WNS, func at SS (target at least +25 ps) / shift at SS
     - +28.6 ps / +3.06 ns
     - +30.0 ps / +3.01 ns
   * - Hold WNS, worst (FF)
     - +4.4 ps
     - +3.8 ps
   * - Port skew of ``clk`` at sign-off, worst corner (at most 45.45 ps)
     - 24.2 ps
     - 23.8 ps
   * - Port skew of ``clk`` at the clock stage / on the route's extraction, SS and FF (at most 25 / 40 ps)
     - not measured / not measured
     - 24.8 and 23.7 ps / 19.3 and 19.4 ps
   * - Global-route clock arrivals against extraction at SS, mean and spread (within 10 and 20 ps)
     - +14.1 ps, 29.7 ps
     - -0.1 ps, 10.1 ps
   * - Hold cells added at the route stage (at most 500)
     - 2,783
     - 13
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 1.16% (8.1 mV)
     - 1.15% (8.1 mV)
   * - Cells after synthesis; cells placed, SLVT share
     - 47,562; 59,215, 10.8%
     - 47,562; 56,624, 11.5%
   * - Farthest row site from a whole free spare group, base (at most 20 um)
     - 18.90 um
     - 18.90 um
   * - ECO: cells added, removed, moved or resized; nets rerouted
     - 0, 0, 0, 0; 4
     - 0, 0, 0, 0; 4
   * - Idle pipeline reads over the 12 bench runs; first-clock reads that serve a quad
     - 0; 91
     - 0; 91, each run equal to release 1.1's
   * - View check: port groups off; SDC slack items off
     - 1 of 52; 0 of 24
     - 0 of 52; 0 of 24, the largest gap 1.26 ps (2 of 24 missed in r24)
   * - Global-route R/C figures outside 5% (target at most 3 of 14)
     - 4 of 14
     - 5 of 14
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20 on each RTL
     - 99.8%, 99.3%; 30 of 30 and 20 of 20 on each RTL

The tables in the hand-off notes and the flow bring-up record come from run r29, the sign-off
tables from the base's report.

Missed targets and open items
-----------------------------

- Project checks: ``check-rc`` fails, with 5 misses where release 1.3 allows at most 3
  (``project_checks_1_3``).
- Global-route R and C against extraction: 5 of 14 figures outside 5% on the base (M3 R +7.5%,
  M3 C +12.1%, M6 R +17.3%, M6 C +14.5%, M7 R +10.5%), each reading high, so no factor of at
  least 1 closes it. The global route lays 13% more wire on M6 than the detailed route, 5% more
  on M3 and 7% more on M7. M2's capacitance, refitted from 1.28 to 1.42, reads -1.2% against
  -10.1% in r23 (``rc_correlation``). In run r30, after the release, a global route held nearer
  the routed layers passed M3 but the router then moved wire from M5 to M3, and M5 missed.

The row ``views_sdc`` of r24 was closed by r26, and release 1.2's rows ``block_power_1_2``,
``views_model`` and ``gating_first_clock_reads`` by r24.

The README lists the known weaknesses beside them.

Not run
-------

- ``make model`` on this commit. The protocol models have not changed since they last ran
  without error.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.
- No second fix was made on the ECO layout, so the restored ``dont_touch`` marks have not yet
  served a fix.

After the release
-----------------

- The base's finishing stage wrote its own timing report (``reports/timing_final.txt`` and the
  log's ``final:`` line) from an extraction that the layout tool does not hand to its timer, so
  in release 1.3 and in every release before it that report was timed with no wires: hold
  -42.7 ps and setup +66.8 ps at SS on r29's base, where the layout tool's extraction gives
  +19.6 and +27.7 ps without the vias. No check, table or document took a figure from it.
  Commit 4762a67 times it on the extraction with the vias and stops the stage if the timer reads
  no wire on a sample of the routed nets; the stage writes its DEF, database and netlist before,
  and they stay byte for byte the same (run r30). The release's layouts, SPEF, views and
  sign-off figures are not touched.
- Run r30 tried two more cures of the R/C misses on release 1.3's clock tree, M3's capacity cut
  by region and layer holds kept to the global route; neither is kept.
- Run r31 built commit 437459e from a fresh clone into an empty build folder with ``make
  signoff``: SIGNOFF PASS for ``rop`` and ``rop_eco``, the final DEF files of both layouts and the
  abstract byte for byte those of r29, and every sign-off figure equal but run times; the own
  checks as in r29. Commit 6894f26 adds ``make check-pin-tracks``, which holds the abstract's
  signal pins on the kit's tracks with the block unflipped; it passes on r31's views.

Release 1.2
===========

Release 1.2 adds groups of spare cells to the layout and makes its first functional fix on them
in the metal and via layers alone. It was signed off in run r23: ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit 8942081 into an empty build folder, followed
by ``signoff run --release`` for ``signoff/rop.toml`` and for ``signoff/rop_eco.toml`` on the same
build. The repository is handed over as its main branch alone, so releases are named here by
their commits: 1.2 is 8942081, 1.1 is 6e4574e, 1.0.1 is 918d8d4 and 1.0 is b3c9ea7. Commits from
8942081 to 654a222 change documents, run records and the open items only.

Release 1.2 has two configurations. ``rop`` is the base layout, the RTL of release 1.1 with the
spare cells. ``rop_eco`` is that layout after the metal-only ECO, on the RTL with the patches of
``eco/``, and the hand-off views come from it.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rop``
     - ``rop_eco``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed

The project's own checks (``make checks``) ran once in the same target. Seven pass: scan shift,
the four-state reset check, the SLVT share, stage WNS, the two-lane bench, the register-file
clock gating on both RTLs and the spare reach. The R/C correlation and the hand-off view check
fail, as listed below, so the ``make signoff`` target exits with an error after both sign-offs
passed.

Run r22, the first release run on commit 1028a8c, was stopped during the sign-off of ``rop``.
A development build of that commit, whose final DEF was byte for byte r22's, had failed the
sign-off's ``clocks`` check on the port skew of ``clk`` (52.7 ps at FF against 45.45 ps, 180 to
221 port registers over). Commit 8942081 bounds the span of a clock leaf's sinks to 15 um, and
r23 measured 24.2 ps (*r23: release run 1.2*, Port skew).

Changes since release 1.1
-------------------------

- The read enable of the pipeline is ``rd_needs_tile && !rd_tile_wait``, so a quad that waits at
  RD for its tile reads no macro (*pileus-ROP specification*, Register-file clock gating). The
  change is a patch to a copy of ``rtl/`` (``make eco-rtl``), with an assertion in ``rop`` that a
  slot that the pipeline owns is read only while it holds the quad's tile READY. ``rtl/`` stays
  at release 1.1 and is the base's RTL.
- The layout carries 60 groups of 15 spare cells, placed as fixed cells before the
  routability-driven placement, one in each pin channel and the rest on a lattice, so that every
  row site has a whole group within 20 um (``make check-spares``). The spare flops are clocked
  from the ``clk`` tree (*pileus-ROP specification*, Spare cells).
- Synthesis keeps the nets between the units and ``quad_ok`` by name, each on a driver of its own,
  and leaves the 27 broadcast nets of more than 16 pins free. The block synthesizes to 47,562
  cells against 44,663 (the sign-off's count).
- The fix is made on the base's final database by ``make eco-fix``: ``pipe_ren`` is driven by
  ``spare_36_and2`` from ``rd_needs_tile`` and ``quad_ok``, the changed nets are routed with every
  other net held, and the result is timed at every mode and corner. The ECO configuration
  ``rop_eco`` freezes the base layers, ports, pins, pin order, outline and clock tree against the
  base, and its goals allow no cell added, removed, moved or resized and exactly 4 nets
  rerouted.
- A leaf buffer of the clock trees takes sinks within 15 um (commit 8942081). The trees have
  1,597 buffers against 615 in release 1.1.
- ``make signoff`` signs off both configurations, and the hand-off views, the picture and the
  view check come from the ECO's layout. ``make check-gating`` runs on both RTLs.
- The locked testbench is unchanged, and the lock check passes in both configurations.

Main figures
------------

Figures of run r23 are those of ``rop_eco``, and equal ``rop``'s where only one is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r20)
     - 1.2 (r23)
   * - Power on the workload at TT (target at most 103.9 mW)
     - 102.9 mW
     - 104.1 mW, **missed**
   * - of it in the register files (target at most 90 mW)
     - 71.1 mW
     - 71.1 mW
   * - Setup WNS, func at SS / shift at SS
     - +35.0 ps / +3.07 ns
     - +28.6 ps / +3.06 ns
   * - Hold WNS, worst (func at FF)
     - +3.0 ps
     - +4.4 ps
   * - Port skew of ``clk``, worst corner (at most 45.45 ps)
     - 26.4 ps
     - 24.2 ps
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 1.16% (8.1 mV)
     - 1.16% (8.1 mV)
   * - Cells after synthesis; cells placed, SLVT share
     - 44,663; 53,685, 12.6%
     - 47,562; 59,215 with 900 spare cells, 10.8%
   * - Die area
     - 23,272.0 um2
     - 23,272.0 um2
   * - Farthest row site from a whole spare group (at most 20 um)
     - no spare cells
     - 18.90 um
   * - ECO: cells added, removed, moved or resized; nets rerouted
     - no ECO
     - 0, 0, 0, 0; 4
   * - Idle pipeline reads over the 12 bench runs; reads in the first clock of READY
     - 13,600; 96
     - 0; 91 (target 96, **missed**)
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
     - 99.8%, 99.3%; 30 of 30 and 20 of 20 on each RTL
   * - Global-route R/C figures outside 5%
     - 3 of 14
     - 4 of 14

The tables in the hand-off notes and the flow bring-up record come from run r23, the sign-off
tables from the base's report.

Missed targets and open items
-----------------------------

- Power on the workload at TT is 104.05 mW in both configurations, 0.15 mW over the release's
  target of 103.9 mW. The clock network draws 6.5 mW against 5.6 mW in release 1.1, with the
  buffers of the 15 um leaves. The sign-off's own limits pass. This stands in ``signoff/pending``
  with the attempts behind it.
- The patched RTL reads in the first clock of READY 91 times over the 12 bench runs, against the
  target of 96. The other 5 reads of release 1.1 were idle reads of slot 0, which the fix removes
  by design. This stands in ``signoff/pending``.
- Global-route R and C against extraction miss 5% on 4 of 14 figures (M2 C -10.1%, M6 R +20.5%,
  M6 C +20.5%, M7 R +15.7%), so the hand-off condition that both flow correlation targets are met
  is not reached. This stands in ``signoff/pending``, and the README says what limits it.
- The check of the hand-off views fails on the ``scan_in`` setup of the SS and TT models, 5.4 and
  5.0 ps below the flat block against 5 ps allowed. The models are pessimistic there. This stands
  in ``signoff/pending``.

The README lists the known weaknesses beside them, among them the reach check that counts a spent
spare group as whole.

Not run
-------

- ``make model`` on this commit. The protocol models have not changed since they last ran
  without error.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.
- No second fix was made on the ECO layout, so no run has used the spares of a database read back
  from the ECO's DEF.

Release 1.1
===========

Release 1.1 gates each of the 32 clock pins of the register files by its own enable. It was
signed off in run r20: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit
6e4574e into an empty build folder, followed by ``signoff run signoff/rop.toml --release`` on the
same build.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
   * - The project's own checks (``make checks``)
     - 7 pass (scan shift, four-state reset check, SLVT share, stage WNS, two-lane bench, register-file clock gating, hand-off views); the R/C correlation fails as listed below, so the ``make signoff`` target exits with an error

Changes since release 1.0.1
---------------------------

- Each register-file clock pin has an ICGx5 of its own in ``rop_sram_128x64``, enabled by its
  port's enable and opened by ``scan_mode`` (*pileus-ROP specification*, Register-file clock
  gating). The read enables stay combinational from RD. An assertion ties each enabled port to
  an open gate in every bench run, and ``make check-gating`` watches the gated clock nets, the
  duty of each pin and the quads that read in the clock in which their slot turns READY (96 in
  the 12 bench runs).
- The macro branch of the ``clk`` tree ends at the gates, which placement puts in their pin
  channels. The clock stage reports the lead at SS and FF and the slew at each macro clock pin at
  TT.
- Every layout stage times a gate's inputs one at a time, as the sign-off does.
- Placement aims at 0.80 of the routing capacity, the route stage frees the delay cells for hold
  repair and holds back 45% of M2, and the gates' test enable has a buffer in each pin channel
  (runs r19 and r20).
- The testbench is unchanged, and the lock check passes.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r18)
     - 1.1 (r20)
   * - Power on the workload at TT (target at most 125 mW)
     - 169.6 mW
     - 102.9 mW
   * - of it in the register files (target at most 90 mW)
     - 137.3 mW
     - 71.1 mW
   * - Setup WNS, func at SS / shift at SS
     - +35.8 ps / +3.11 ns
     - +35.0 ps / +3.07 ns
   * - Hold WNS, worst (func at FF)
     - +2.8 ps
     - +3.0 ps
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 2.07% (14.5 mV)
     - 1.16% (8.1 mV)
   * - Cells placed, SLVT share
     - 53,934, 12.0%
     - 53,685, 12.6%
   * - Die area
     - 23,272.0 um2
     - 23,272.0 um2
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
   * - Global-route R/C figures outside 5%
     - 7 of 14
     - 3 of 14

The tables in the hand-off notes and the flow bring-up record all come from run r20.

Open items
----------

This item is listed in ``signoff/pending`` and is not met in this release:

- Global-route R and C against extraction miss 5% on 3 of 14 figures (M6 R +19.0%, M6 C +17.3%, M7 R +12.2%), so the
  hand-off condition that both flow correlation targets are met is not reached. Three attempts
  have missed it, the best with 3 misses (r11). The README says what limits it.

The README lists the known weaknesses beside it, among them the hold slack of +3.0 ps at FF.

Not run
-------

- ``make model`` on this commit. The protocol models have not changed since they last ran
  without error.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.

Release 1.0.1
=============

Release 1.0.1 hands off the layout of release 1.0 with corrected timing models and a view check
that passes. It was signed off in run r18: ``make signoff`` from a fresh clone of commit 918d8d4
into an empty build folder, followed by ``signoff run signoff/rop.toml --release`` on the same
build. The final DEF and netlist are byte for byte those of release 1.0, so its layout and
sign-off figures hold unchanged.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run --release`` on the same build
     - SIGNOFF PASS, 29 checks passed
   * - The project's own checks (``make checks``)
     - 6 pass; the R/C correlation fails as listed below, so the ``make signoff`` target exits
       with an error

Changes since release 1.0
-------------------------

- The Liberty models of the three corners take each input of a gate on its own, as the
  sign-off's timer does. The SS model's ``quad_ready`` hold moves from 6.2 ps off the flat
  block to 0.3 ps off. The LEF, netlist, SPEF, GDS and the SDC of both modes are unchanged.
- The view check passes on the release layout (62 items). It times the shift-mode SDC with
  copies of the kit's clock-gate libraries whose conditional output arcs are made unconditional,
  and it compares the reset pins' bound over every register that they reach (*r18: release run
  1.0.1*, View check).
- A stage's stamp names its inputs from the top of the checkout, so a clone in another folder no
  longer redoes every stage.

Main figures
------------

All figures are from run r18 and equal r17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18
   * - Setup WNS, func at SS / shift at SS
     - +35.8 ps / +3.11 ns
   * - Hold WNS, worst (func at FF)
     - +2.8 ps
   * - Sustained quad rate, two layers / one layer per tile
     - 99.76% / 95.48% of peak
   * - Static IR drop, worst rail
     - 2.07% (14.5 mV)
   * - Power on the workload at TT
     - 169.6 mW, 137.3 mW of it in the register files
   * - Cells placed, SLVT share
     - 53,934, 12.0%
   * - Coverage, lines and branches; mutants
     - 99.8%, 99.3%; 30 of 30 and 20 of 20
   * - View check: port groups off the flat block by more than 5 ps; SDC WNS off the sign-off
       by more than 2 ps
     - none of 156; none of 24

The tables in the hand-off notes and the flow bring-up record all come from run r18.

Open items
----------

This item is listed in ``signoff/pending`` and is not met in this release:

- Global-route R and C against extraction miss 5% on 7 of 14 figures (M6 R +16.6% the worst), so
  the hand-off condition that both flow correlation targets are met is not reached.

The README lists the known weaknesses beside it, among them the hold slack of +2.8 ps at FF and
the register files' ungated clocks.

Not run
-------

- ``make model`` on this commit. It ran on the pipeline model's own commit with no error, and
  the models have not changed since.
- An IR sweep over bump landing phases on the routed layout. The sign-off measures the centred
  landing only.

Release 1.0
===========

Release 1.0 (run r17 on commit b3c9ea7) had the same layout and the same sign-off
verdicts. Its view check failed on 16 items, the SS model and the shift-mode SDC, which stood as
open items. Changes from the first sign-off to release 1.0:

- The tile handover takes a plain OPEN into the pending place at the input stage, so the
  one-layer rate reaches 95.48% of the peak quad rate (94.2% before). Both rate figures now count
  quads only.
- The bench checks the order of load requests, reaches the C1 race of the link model in the
  credits run, and renders the one-layer tiles in raster order as well.
- An ECO stage between route and finish repairs what would fail sign-off on the routed layout.
- The views are checked against the final database, and the views' netlist and SDC were mended
  on the way.
