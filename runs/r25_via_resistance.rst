===================================================
r25: via resistance and the hand-off SDC per corner
===================================================

Run r25 holds the development runs between release run r24 and the release run r26. They trace
the two SDC slack items of the view check that r24 missed (``views_sdc`` in ``signoff/pending``)
and test the cure.

Rebuild of r24
==============

Commit 16ec596, whose flow is that of r24's commit e292409, was built into an empty build folder
(``make synth place equiv gds``, then ``make eco-synth eco-fix views``), and the ECO layout was
signed off for slack alone (``signoff run -j 6 signoff/rop_eco.toml --only slack``, 5 minutes,
SIGNOFF PARTIAL as ``--only`` gives). The rebuild gave r24's figures: the same R/C table to the
last digit, the same sign-off slack (output setup 154.12 ps at SS in the functional mode), and
``make check-views`` missed the same 2 SDC items (156.44 against 154.12 ps, and 3010.65 against
3012.97 ps in the shift mode).

Reference pin
=============

The sign-off writes the constraints as it applied them for each mode and corner
(``timing/MODE/CORNER/effective.sdc`` in its output folder). For ``clk`` it named
``u_tiles.u_xfer.data_addr[1]`` at SS, a register of ``u_front.g_lane[2]`` at TT and
``u_tiles.u_xfer.data_addr[0]`` at FF. The hand-off SDC named
``u_tiles.u_rsp_fifo.g_entry[6].value[86]`` for all three, the register nearest the mean at all
corners at once. With the sign-off's SS register put into the hand-off SDC by hand, the check's
session gave 154.117 ps, the sign-off's figure. The two registers' ``clk`` arrivals at SS on the
sign-off's parasitics, early and late:

::

    u_tiles.u_rsp_fifo.g_entry[6].value[86]  257.31 : 305.64
    u_tiles.u_xfer.data_addr[1]              260.58 : 303.32

Their midpoints, by which ``at_mean_arrival`` ranks the registers, lie 0.47 ps apart, and their late
arrivals, which the output setup check takes, 2.32 ps apart: the gap of the failed item. A timing
session of the sign-off's kind (OpenROAD, the kit's libraries with the clock-gate copies, the sign-
off's SS parasitics, the functional constraints) chose ``data_addr[1]`` as well; the 12 registers
nearest the mean lay within 0.006 ps of the mean. So any session whose arrivals differ from the
sign-off's by a few femtoseconds may take another register, and a register's late arrival can differ
from another's by a few ps at the same midpoint.

Via resistance
==============

The same session on the views' own SS parasitics put the mean arrival of ``clk`` at 273.28 ps
against 281.95 ps on the sign-off's. The two SPEF files, totals over all nets:

::

    SPEF                                           R (Mohm)   C (pF)
    sign-off, SS                                    18.65      72.42
    views of the rebuild, SS                         9.00      79.25
    layout tool, kit's via resistance on the cuts   18.32      79.25
    OpenROAD from the final DEF, the same vias      18.65      72.42

Neither the kit's extraction rules nor its technology LEF hold a via resistance, and the sign-off
puts one on each cut layer before it extracts. The flow's extractions gave every via 0 ohm. With
the kit's set-up values (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) the
layout tool's total resistance lies 1.8% under the sign-off's. Its capacitance stays 9.4% over
the sign-off's on the same rules and layout, which the vias don't explain; OpenROAD's extractor
with the same vias gives the sign-off's totals exactly.

Vias from the first stage
=========================

With the via resistance put on the cut layers as each stage loads its design, the clock stage
stopped on its own port-skew check:

::

    port_skew_clk_ss_ps 42.3 at u_back.g_lane[0].u_lane.b2_base[1]$_DFF_P_/CLK (9810 port registers, mean arrival 280.7, limit 25)
    port_skew_clk_ff_ps 38.2 at u_back.g_lane[0].u_lane.b2_base[1]$_DFF_P_/CLK (9810 port registers, mean arrival 170.1, limit 25)

The tree builder and its settings were made for an estimate without vias, and r24's tree, built
so, measured 23.0 ps at sign-off with them. This was not taken further in the release's time.

Vias in the final extractions, SDC per corner
=============================================

The working tree of commit 31ffafc puts the vias on the cut layers only before the extractions
whose parasitics leave the flow: the finishing stage's final SPEF (the R/C table keeps an
extraction without them, since the estimate holds the vias apart), the ECO's final SPEF and the
views. The views write the SDC of each mode for each corner in a session of that corner alone,
which reads the SPEF that the corner's model session wrote. Built into a second empty folder:

- The base's and the ECO's final DEF are byte for byte those of the rebuild, and the R/C table
  has the same figures.
- ``make check-views`` against the rebuild's slack sign-off passes: 0 of 52 port groups off at
  every corner, and all 24 SDC slack items within 2 ps, the largest gap 1.25 ps (setup at TT in
  both modes, 160.78 against 159.53 ps in the functional mode). The SS items read 154.32 against
  154.12 ps and 3012.76 against 3012.97 ps.
- The via step stops the stage when the kit's set-up lacks a via between two signal layers: on a
  copy of the set-up without its V3 line it failed with "the kit's set-up gives none for V3".
  Its first version also failed on the real set-up, for V0 below M1, which no signal route uses;
  the rule now asks only for vias between two routing layers.

The route stage without vias
============================

The stages up to routing still estimate and extract without the vias. On the layout of the
second build, whose route stage database is r24's, an extraction of the detailed route with the
vias on the cut layers (a session of the route stage's set-up, outside the flow) gave:

::

    port_skew_clk_ss_ps 23.8 at u_back.g_lane[0].u_lane.b2_negative[0]$_DFF_P_/CLK (9810 port registers, mean arrival 282.5, limit 40)
    port_skew_clk_ff_ps 24.2 at u_back.g_lane[0].u_lane.b2_negative[0]$_DFF_P_/CLK (9810 port registers, mean arrival 173.1, limit 40)

against 19.3 and 19.4 ps (mean 273.2 ps at SS) from the route stage's own extraction, and 23.0
and 23.8 ps at sign-off on the same register. Taken as the reference of
``scripts/clock_correlation.py``, that extraction puts the global route's clock arrivals 9.4 ps
early on average with a spread of 6.8 ps (the trial route 9.6 and 6.6 ps, the placement estimate
8.8 and 39.0 ps early), where the route stage's own extraction gives -0.1 and 10.1 ps. The
check's limit on the mean is 10 ps.

On the clock stage's final database of the same build (r24's tree), the stage's trial route
priced with the vias on the cut layers read a port skew of 28.6 ps at SS and 27.5 ps at FF at
``u_back.g_lane[1].u_lane.b2_depth[22]`` (mean 281.9 ps at SS), and 25.0 and 23.8 ps without
them (mean 273.0 ps); the sign-off gave that tree 23.0 and 23.8 ps. With the vias the trial
route is closer to the sign-off's mean arrival and 5.6 ps pessimistic on the worst register, and
the stage's stop of 25 ps would end the flow on the tree that signs off.
