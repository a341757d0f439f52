I/O ECO trial on R6's final database (E1)
=============================================

The I/O ECO (``flow/eco_io.tcl``, ``make eco_io``) ran on a copy of run
R6's final database (``6_final.odb`` with its ``6_final.spef``), taken into
its own work folder, with ``make eco_io
ECO_WORK=/var/cache/hepatica/build/eco_trial ECO_ROUTE_PASSES=1`` on 4
threads. The ECO's func SDC (``eco/sf_slice_eco.func.sdc``) sources the
working tree's ``flow/sf_slice.common.sdc``, which already held the
ring crossing bounds that start at the registers (committed since as
8ff38d9). The lookup and probe budgets do not depend on them. The script ran twice to the same edits. The first run
was stopped in the detailed router at 20 GB. The second run, with the
database written after global routing and the port paths read on
global-routing estimates, was stopped once that database was written. No
routed ECO database, final stage or GDS exists, so every figure after the
edits rests on estimates. After those two runs the script's input variable was
renamed ``ECO_FROZEN_ODB`` (it was ``ECO_ODB``, which ``eco/eco.mk`` uses
for the ECO's own database), and the repeater spacing that ran (100 um)
was written in as a plain value. The script as it now stands then ran
again into a second work folder (``ECO_WORK=.../eco_trial2``, the same R6
files) and gave the same pin order, edits and slack to the database after
global routing, where it was stopped. A run between those, whose script
was edited while it ran, stopped with a Tcl parse error, because OpenROAD
seems to read its main script a command at a time (not looked into further).

Pins and edits
--------------

The 75 probe pins keep the frozen bus order (``probe_req_valid``,
``probe_req_data[0..47]``, ``probe_req_credit``, ``probe_rsp_valid``,
``probe_rsp_data[0..23]``) on M5 at 0.576 um pitch, centred over the
westmost free channel top of the east fifth (x 460.2 to 475.3 um). They
now span x 446.412 to 489.036 um at y 138.144 um, east of the 434.074 um
that 80% of the die width gives. The order is written to
``probe_pin_order.tsv`` in the ECO's results folder.

From the script's log:

::

  [INFO RSZ-0037] Found 82 long wires.
  [INFO RSZ-0038] Inserted 159 buffers in 82 nets.
  [INFO FLW-0953] Repair added 159 cells and resized 12
  max displacement           13.0 u
  [INFO FLW-0954] Cells added or changed: 171 (0 of them moved) of 79487 frozen cells besides fill, 0.22%
  [INFO FLW-0955] Nets rerouted: 253, wires removed: 94

``repair_design -max_wire_length 100``, limited by dont_touch to the port
paths of both interfaces, put 159 buffers on 82 nets (77 BUFx16f_R,
51 BUFx12f_R, 28 BUFx6f_L, 3 BUFx4f_L). ``repair_timing -setup`` then
swapped 12 hold cells on ``probe_rsp_data`` (HB4xp67_R) for BUFx4_SL. The
longer wires give those inputs their hold delay now (101.1 ps at FF
afterwards, on estimates). The legalization moved only those 171 cells,
by 13.0 um at most, with every other cell LOCKED. Of the new buffers, 72
stand in the central gap (63 of them at its north end), 61 at the top of
the channel at x 363 to 378 um and 26 at the top of the one at x 412 to
427 um. None went into the free channel tops of the east fifth (x 460 to
475 and 509 to 524 um), because the resizer put each net's first cell 59 to
107 um west of its pin (median 91.5 um), at x 343 to 425 um.

Port paths
----------

Setup at SS and hold at FF, with the ECO's func SDC (lookup 50%, probe
45%), and the longest Manhattan distance from a pin to its port register:

==============  ===============  ===============  ===============  ===============
ports           frozen, SPEF     frozen, GRT est  ECO, GRT est     distance (um)
==============  ===============  ===============  ===============  ===============
lookup in       91.9 / 25.5      81.0 / 27.4      81.0 / 27.4      17.4 -> 17.4
lookup out      215.7 / 37.4     191.7 / 39.3     191.7 / 39.3     61.5 -> 61.5
probe in        104.1 / 19.2     103.5 / 19.9     25.9 / 101.1     165.4 -> 361.8
probe out       230.0 / 51.9     221.2 / 55.9     36.9 / 147.3     131.0 -> 327.5
==============  ===============  ===============  ===============  ===============

Slack in ps, setup at SS / hold at FF. With the frozen func SDC (lookup
40%) the frozen database read 186.2 and 310.0 ps of setup on the lookup
inputs and outputs, so the 50% budget costs 94.3 ps, and the lookup paths
need no change. With the pins moved and before any repair, the probe
inputs read -162.0 ps at SS on placement estimates (13 of 26 endpoints)
and the outputs 17.4 ps; after the repair, 26.0 and 67.9 ps.

Detailed routing
----------------

The router ran with ``-droute_end_iter 0`` over the whole die, with R6's
wires in place and the 253 changed nets without wires: pin access took 16
minutes and track assignment one, and the first pass then
reached 10% after 4:47 at 13.9 GB. Its memory grew by about a gigabyte a
minute after that, and the run was stopped by hand at 20.0 GB, before the
router reported 20%. It had reported no violation by then. The 31,530
violations of R6's own route stay under the ECO.

Sign-off on the edited database
-------------------------------

The ECO's database after global routing was linked in as
``eco/6_final.odb`` of a work folder beside R6's, for ``signoff run
signoff/sf_slice_eco.toml -D work=/var/cache/hepatica/build/eco_trial_grt
--only lock,design,logic -j 4``:

=============  ========  ===================================================
check          verdict   figure
=============  ========  ===================================================
lock, design   pass
size           pass      synth_cells 70,719 (R6's final netlist)
structure      pass      the two listed unread inputs
equiv          pass      6 of 6 items against R6's final netlist, 124 s
crossings      pass      8 of 8
frozen         pass      8 of 8: ports, clock_tree, logic, outline, pin_order,
                         pins and placement unchanged but for the 75 probe
                         pins that ``except`` allows; cells_added 159,
                         cells_resized 12, cells_moved 0, cells_removed 0,
                         nets_rerouted 94
rtl            fail      2,235 of 10,144 registers and 24 SRAM inputs differ
=============  ========  ===================================================

``rtl`` compares with the RTL of the working tree, which has moved on
since R6 (commits 9349025 and 7d9a22f, the merged read words and the
registered drain choice), so R6's layout, and any ECO on it, is older than
the RTL. ``equiv`` shows that the ECO itself changed no function. An
earlier run with ``--only lock,design,frozen`` failed only on a second
``except`` entry, ``FILLER_*``, that matched no change, since the check
does not count fill; the entry was removed.

The project's own checks on the same database (``make eco_checks``):
``check_eco_share`` 0.20% (159 added, 0 moved or removed, 12 resized, of
79,487 instances besides fill), ``check_probe_pins`` all 75 ports east of
434.074 um on the north edge, ``check_vt`` SLVT 2.33%. Each bad case
failed as it must (4.61%, probe_req_data[0] at x 271.296 um, SLVT 37.33%).

Not run
-------

The detailed route past its first tenth, the fill, the final stage, the
GDS, and so the extracted timing of the ECO (``make eco_ports`` stopped
on the missing ``eco/6_final.odb`` after its frozen half), the rest of the
sign-off run and ``check_clock`` on the ECO database.
