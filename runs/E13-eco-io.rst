I/O ECO on R12's routed database (E13)
======================================

``make eco_io ECO_CORES=4`` ran the I/O ECO (``flow/eco_io.tcl``) on R12's
final database and SPEF, beside the whole sign-off run SO12. It is the
first run of the ECO on a route without violations. The script moved the
75 probe pins to the north edge from x 444.4 to 487.1 um (the die is
536.1 um wide, so its east fifth starts at 428.9 um), in the frozen bus
order, on M5.

Port paths with the ECO's constraints (lookup at 50%, 472 ps), worst slack
per group, and the distance from each pin to its register:

=========  =====  ============  ==============  ==========  ==========
interface  dir    frozen,       after repair,   after GRT,  distance
                  SPEF          estimates       estimates   (um)
=========  =====  ============  ==============  ==========  ==========
lookup     in     +42.2 ps      +2.6 ps         +51.7 ps    52.9
lookup     out    +232.7 ps     +210.9 ps       +205.9 ps   71.7
probe      in     +92.5 ps      -16.4 ps (1)    +50.4 ps    422.9
probe      out    +245.6 ps     +50.6 ps        0.0 ps      384.6
=========  =====  ============  ==============  ==========  ==========

The first column is the frozen database with its SPEF and its own pins
(probe pins up to 225 um from their registers there), the others have the
pins moved. FF hold after global routing is at least +25.9 ps in every
group. The repair inside the
ECO's scope (617 cells, 620 nets) inserted 164 buffers on 98 long wires
and resized 16 cells::

  [INFO FLW-0954] Cells added or changed: 180 (2 of them moved) of 83096 frozen cells besides fill, 0.22%
  [INFO FLW-0955] Nets rerouted: 280, wires removed: 116

The setup repair ran 852 moves over 414 failing endpoints without
improving the worst, -80.5 ps with placement estimates, which is the
frozen design's own worst with the same estimates (E12 read it on R12's
tree database), and stopped with RSZ-0062.

The ECO's detailed route then visited the whole die on 4 threads at 20 GB.
Its first pass had reached 80% with 1,451 violations after 16 minutes when
the session's runs were stopped, so no routed ECO database, final stage,
GDS or sign-off run of ``sf_slice_eco`` exists yet.
