Global routing without -allow_congestion (R10, G17, G18)
========================================================

R10 rebuilt commit 07d6156 from synthesis on 8 threads: P10's floorplan and
density without padding, the trunk tree with repair_design before the setup
repair, and global routing without ``-allow_congestion`` and without the
flow's repair. Global placement took 14.4 minutes (P11 with padding: 38.8).
The tree stage took 17.4 minutes at 2.5 GB. Its setup repair started at
-205.9 ps on 1,396 endpoints and ended at -28.1 ps on 147, worst at
``u_waycheck.r4_tag_word[53]``, and repair_design put 95 buffers on 27 nets.
Hold repair put 1,539 buffers and left -8.2 ps at
``u_bank_2.write_address[6]/SI`` before the delay chains.

Global routing stopped after ten rounds, a drop of the trunk's rule and ten
more::

  M6              1189181        460160           38.70%             4 /  0 / 277
  M7              1194328         75137            6.29%             0 /  0 /  0
  Total          7085591       2182914           30.81%             6 /  0 / 279
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
  [ERROR GRT-0116] Global routing finished with congestion.

The last report named five gcells, four at x 342 to 345 um and y 108 um,
where bank 2's tag write data turn into the SRAM's pins east of the gap,
and one at x 267 um and y 35 um. The overflow was all on M6, with M7 at
6%. Two probes took R10's tree database on 4 threads each. G17 allowed 30
rounds and G18 also kept 15% of M6 back instead of the platform's 25%.

===============================  ==========  ==========  ==========
                                 R10         G17         G18
===============================  ==========  ==========  ==========
rounds allowed                   10          30          30
M6 held back                     25%         25%         15%
gcells over after five rounds    66          209         7
gcells over after ten rounds     4           9           7
total overflow at the end        279         0           0
rounds run                       10 + 10     13          10
antenna violations               not read    0           0
time (min)                       10.5        13.7        10.3
===============================  ==========  ==========  ==========

G18 has the wider margin, so both settings go into the flow.
No detailed route of it was started, since the router's first pass takes
about 84 minutes (R8) and the machine's session ended first.
