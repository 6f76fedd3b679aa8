==========================================
r34: release run of 66bd32a, not recorded
==========================================

Run r34 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` from a fresh clone of commit
66bd32a (the clock stage's stitch in tree order and its one hold repair, run r33) into an empty
build folder. Its layouts were those of the development run r33 byte for byte.

The sign-off of the base failed its ``rtl`` check: 36 registers
(``u_front.g_lane[0..3].u_lane.f2_range[6..15]``) and 4 register-file inputs
(``u_tile_buffer.u_slot{0,1}_{c3,z3}.u_macro/wdata_in[2]``) differed from the RTL. Release 1.3's
layouts had passed the same check with the same RTL, so the layout had changed the logic. The
equivalence job of the project on the final netlist ended with no answer after 12 minutes. The
run was stopped there, and nothing of it was recorded as a release.

Cause
=====

The cause was found on a development layout of release 1.4 (see run r39's record), which failed
the sign-off's ``equiv`` check in the same way (``wdata_in[37]`` of four register files). Written out after each
step of the clock stage, the netlist passed the check up to the tree and its gated trunks and
failed from the restitch of the scan chains on. The restitch took the last flop of each old chain
and cut its link to ``scan_out`` at the first buffer that led there. On that chain the link ran
through ``rebuffer2084``, a repair buffer on the flop's output that also drove the response
FIFO's read mux, and the cut handed the mux's two inputs to the chain's new last flop:

::

    before the restitch:  rebuffer2084/A on _004657_ (u_tiles.u_rsp_fifo.g_entry[7].value[37]/QN)
    after the restitch:   rebuffer2084/A on _011162_ (u_resets.u_core.second/QN)

The r34 points fit this cause, but its layout was not traced.

Fix
===

Commit d37a860: the restitch cuts the old link only at a buffer whose output feeds the
``scan_out`` port alone, through buffers and inverters, and goes on behind any buffer with other
loads. The netlist after the restitch then passes the ``equiv`` check, and run r39's final
netlist passes both ``equiv`` and ``rtl``.

Not done
========

The r34 layout was not rebuilt with the fix, since the RTL of release 1.4 changed after it.
