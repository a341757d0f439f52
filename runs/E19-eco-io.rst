I/O ECO on R14 (E19)
====================

``make eco_io`` ran the I/O ECO (``flow/eco_io.tcl``) on R14's final
database and SPEF, first on 4 threads beside SO14. The script moved the 75
probe pins to the north edge from x 444.4 to 487.1 um, east of the east
fifth's edge at 428.9 um, in the frozen bus order on M5, as on R12 (E13).
Its repair, limited to the cones of the lookup and probe ports (617
cells, 620 nets), inserted 164 buffers on 98 nets and resized 7 cells::

  [INFO FLW-0953] Repair added 164 cells and resized 7
  [INFO FLW-0954] Cells added or changed: 171 (0 of them moved) of 83669 frozen cells besides fill, 0.20%

Port paths with the revision's constraints (lookup at 50%, 471.5 ps),
worst slack per group in ps, and the distance from each pin to its
register:

=========  ===  ============  ===============  ==============  ==========
interface  dir  frozen,       pins moved,      after repair,   distance
                extracted     estimates        global routes   (um)
=========  ===  ============  ===============  ==============  ==========
lookup     in   +39.3         +33.9            +36.4           52.9
lookup     out  +174.7        +111.7           +174.1          71.7
probe      in   +57.8         -100.2 (5)       +35.3           422.9
probe      out  +217.5        -88.7 (1)        +5.1            384.6
=========  ===  ============  ===============  ==============  ==========

The lookup ports keep their pins, so the 471.5 ps budget leaves 36.4 ps at
the input registers and 174.1 ps at the outputs. The probe pins moved 423
um from their registers, which needs the 164 buffers, and the probe output
paths keep 5.1 ps. FF hold after global routing is at least +27.2 ps in
every group; on the frozen database, with its own pins, four probe inputs
missed hold at FF by up to 6.5 ps.

The first detailed route kept the frozen wires of every untouched net, as
E13 did. At 40% of its first pass the router stopped::

  [ERROR DRT-1231] Pin u_update_queue.g_entry\[9\].presence_word\[20\]$_DFF_P_/SE does not have access point

That flop and its neighbours were not touched by the ECO (no added cell
stands in its row within 2 um). The router had ripped up a frozen net
around a violation and found no access point left for its pin. The
public report of the same error (OpenROAD issue 6344) shows the pin access
step finding a point that the router then cannot use. Rather than route
around it by changing settings, the script now routes every signal net
again before the detailed router, as the timing ECO does (commit
2c5c1d5). The ECO's rules freeze the cells, their places, the pins and the
clock tree's cells, not the wires, and a full route is what left R12's
timing ECO clean (E18), where a partial one did not (E14).

The second run (8 threads) took the same edits, removed 76,319 wires and
routed the whole design again. Global routing ended without overflow.
The router then ended without a violation after seven passes (25,117,
3,656, 2,691, 39, 7, 7, 0) in 54 minutes, and the final stage wrote the
revision's GDS. With extracted parasitics (``make eco_ports``) every port
path meets: lookup in +54.4 ps and out +218.6 ps at SS, probe in +9.9 ps
and out +26.4 ps, FF hold at least +16.7 ps.

The whole sign-off run of the revision (SO14eco, ``-j 10``) passes the
frozen comparison (ports, clock tree, logic, outline, pin order, pins and
placement against R14), equivalence with R14's final netlist, the bench on
the netlist, power, IR, mutants, the RTL comparison, and routing, DRC and
LVS, whose pending rows are removed. ``make eco_checks`` passes: 0.20% of
the frozen instances added (164), the 75 probe pins east of 428.890 um,
SLVT 3.05%, and each bad case fails. What stays open is the frozen
revision's timing and electrical misses: setup at SS -204.2 ps on 1,689
endpoints, worst in the bypass tag word select (R14's own path), hold at
FF -66.5 ps on 271, slew over 320 ps on 294 pins, and clock-pin slew at TT
up to 192.7 ps. The full route moved the frozen paths by the spread that
R13 and R14 showed between two routes of one placement.
