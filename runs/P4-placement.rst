Placement with setup repair before legalization (P4)
====================================================

Commit 29e65e3, placed by ``make place`` in a clean clone as CI runs it (the
whole CI script passed there, 8 steps in 43 minutes). Timing is OpenROAD at
SS with placement parasitics, 5% OCV, 10% on the SRAM, 28 ps uncertainty and
ideal clocks, in both modes.

============  ==========  ==========  =========  =========
mode          WNS (ps)    TNS (ps)    P3 WNS     P3 TNS
============  ==========  ==========  =========  =========
``func``      -4.45       -32.7       -177       -35,604
``shift``     0           0           -158
============  ==========  ==========  =========  =========

Synthesis gave 62,598 cells (30,700 um2 with the SRAMs). The floorplan check
passed all 23 items, the core is 538 x 134 um at 44.3% effective utilization
at the floorplan, and SLVT cells are 114 of 65,645 (0.2%). With 15 um
channels the central gap is 150 um, and the way-check, queue and walker fill
it (``doc/images/place.png``).

Two changes closed the gap from P3. The bypass word registers no longer wait
for set compares (commit a6742c3), and the placement stage now repairs setup
on placement parasitics before legalization, which took the R5 paths from
-65 ps to the figures above. The worst path is still in R5, from the
same-set flag of the merge to the new tag words::

  u_waycheck.r4_same_set_r5/QN        75
  place22315/Y (BUFx6f, fanout 30)    143
  _085539_/Y (OR5x1)                  370
  _090774_/Y (AND2x2)                 679
  place15125/Y (BUFx6f, fanout 11)    815
  u_waycheck.r5_tag_word[267]/D       887   slack -4.45

In ``shift`` the scan enable tree, now sized by ``repair_design`` with its
case analysis lifted, meets the one-period bound, and the scan outputs have
4.6 ns to spare.

Not checked here: hold (no tree yet), routing and congestion beyond the
placer's own estimate, and the fast corner.
