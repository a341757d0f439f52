Clock tree trials (C1)
======================

These trials built the ``clk`` tree on the placement of run P4 (commit
29e65e3) and read it at SS with placement parasitics, 5% OCV and the ``func`` SDC read again
after the tree, before any timing repair. Each was a plain OpenROAD session
that ran ``flow/pre_cts.tcl`` as it stood, ``clock_tree_synthesis`` with the
flow's arguments and ``estimate_parasitics -placement``. Latencies are rising
arrivals at the register clock pins (5th, 50th and 95th percentile).

Buffer flavor
-------------

The first trees used the RVT ``BUFx12``, since RVT is the first flavor named.
Each stage took 40 to 50 ps, and the register tree was eight buffers deep
below two port buffers, about 530 ps to the ingress registers. With the LVT
``BUFx12`` the same tree took about 90 ps less and spread less (5th to 95th
percentile 36 ps against 53 ps). ``-balance_levels`` changed nothing. The
flow now names ``BUFx12_ASAP7_75t_L`` in ``CTS_BUF_LIST``, with clock wires
estimated on M5.

Clock gate enables
------------------

On the LVT tree the worst setup path ended at an update-queue entry's clock
gate, -224 ps before repair::

  u_waycheck.r5_write_macro[1]/CLK    447 (launch clock)
  ... ten gates, the last an INVx1 of 154 ps
  u_update_queue.g_entry[12].u_gate.gate_cell/ENA    1290
  gate_cell/CLK (capture clock)       1180 - 943 = 237
  library setup time                  98

The tree builder puts the 40 clock gates on a tree of their own near the
root, so each gate is clocked about 200 ps ahead of the registers that
launch its enable, and the gates with 270 to 480 registers below them needed
165 to 198 ps of buffers underneath. Only the 16 entry gates of the update
queue and two bank write gates missed. Two changes followed:

* RTL: the queue's free entry for the next push is now a register, loaded
  with the lowest free entry of the next cycle's state, so each entry gate's
  enable is the two push flags and that register. The new placement (P5)
  had a worst slack of -4.4 ps with ideal clocks.
* Flow: ``flow/pre_cts.tcl`` clones every gate that drives more than 32
  registers, one clone for each group of up to 32 registers near each other.
  The 40 gates became 262, and a gate's own subtree fell from about 190 ps to
  95 ps.

With the clones, the tree was balanced: ungated registers 475, 484 and
497 ps, gated registers 465, 490 and 502 ps, and the gates themselves 371 to
415 ps.

Moving each gate onto a register tree buffer whose arrival matched its
subtree was tried first, on the tree without clones. It loaded the upper
buffers with long wires, and the registers that drive the SRAMs moved from
about 450 to 600 to 690 ps. That was dropped.

SRAM clock pins
---------------

The SRAM clock pins sit at the north edge of the macro row, at least 84 um
from any register, and each has 25 fF. The plan hangs them on the register
tree about 40 ps ahead of the registers that drive them. Four ways of doing
that after the tree was built were tried, on the tree with clones:

=========================================================  ===================  ============================
SRAM clock source                                          SRAM arrival (ps)    registers (ps)
=========================================================  ===================  ============================
the tree buffer nearest in arrival and place, directly     437 to 669           468 to 482 (drivers)
one buffer per bank at its pins, fed from such a buffer    461 to 660           473 to 479
one buffer per SRAM at its pin                             418 to 670           468 to 482
one buffer per SRAM beside its tree buffer                 418 to 961           468 to 482
a second tree for the SRAM pins alone                      515 to 780           about 480
=========================================================  ===================  ============================

None came near a 40 ps lead: every tap of the right arrival lies 100 to
300 um from the pins, and its wire slows both the SRAM and the tap's own
registers. The flow therefore leaves the SRAM clock pins on the net for the
tree builder, which gives them a macro tree of their own and balances it
against the registers. In the trial that put the SRAMs at 528 to 617 ps
against registers at 590 to 612 ps, so the lead ranged from -17 to +72 ps,
and the registers' insertion delay rose from about 487 to 600 ps. The flow's
own tree on placement P5 is in run R1.
