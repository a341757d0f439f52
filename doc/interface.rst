Slice interface
===============

The slice answers lookups from the home node, sends presence probes to the
agents through the snoop network, and takes register accesses from a
daisy-chained register ring. This page states everything that can be seen at
the ports and registers. A testbench written from it alone must be able to
predict every output, except where it says that the order is free.

Agents are numbered 0 to 5 (CPU clusters 0 to 3, GPU 4, NPU 5). Line
addresses are 36 bits (a 42-bit physical address with 64-byte lines). Four
slices are interleaved on the low line bits:

===========  ============  =====================================
field        line bits     use
===========  ============  =====================================
slice        ``[1:0]``     which slice (the ``SLICE_ID`` register)
bank         ``[3:2]``     set bank inside the slice
set          ``[11:4]``    256 sets per bank
tag          ``[35:12]``   24 bits, stored in the way
===========  ============  =====================================

The slice holds 4 banks x 256 sets x ``WAYS`` ways (12 ways as built), so
12,288 lines. Ways are numbered 0 to ``WAYS`` - 1.

Ports
-----

All ports but the ring and scan ports are timed on ``clk``. Bit 0 is the
least significant bit of every bus.

=====================  ===  =====  =========  ==================================================
port                   dir  width  clock      function
=====================  ===  =====  =========  ==================================================
``clk``                in   1                 main clock, 943 ps
``rst_n``              in   1      async      main reset, active low
``ring_clk``           in   1                 register ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``         in   1      async      ring reset, active low
``lookup_req_valid``   in   1      clk        lookup request offered
``lookup_req_ready``   out  1      clk        the slice takes a request in this cycle
``lookup_req_data``    in   56     clk        lookup request
``lookup_rsp_valid``   out  1      clk        lookup result valid (no ready)
``lookup_rsp_data``    out  64     clk        lookup result
``probe_req_valid``    out  1      clk        probe sent in this cycle (one probe per cycle)
``probe_req_data``     out  48     clk        probe
``probe_req_credit``   in   1      clk        one probe credit returned in this cycle
``probe_rsp_valid``    in   1      clk        probe response in this cycle (no ready)
``probe_rsp_data``     in   24     clk        probe response
``ring_in_valid``      in   1      ring_clk   ring flit in
``ring_in_data``       in   16     ring_clk   ring flit
``ring_out_valid``     out  1      ring_clk   ring flit out
``ring_out_data``      out  16     ring_clk   ring flit
``scan_en``            in   1                 scan shift enable, 0 in functional mode
``scan_in``            in   16                scan chain inputs
``scan_out``           out  16                scan chain outputs
=====================  ===  =====  =========  ==================================================

Both revisions of the block, the frozen ``sf_slice`` and the I/O ECO
revision ``sf_slice_eco``, have these ports with the same names, widths,
clocks and behaviour, and the same cell name. They differ only where the
ports stand and in the lookup ports' budgets:

================================  ==========================  ==========================
                                  ``sf_slice``                ``sf_slice_eco``
================================  ==========================  ==========================
``lookup_*`` input and output     40% of ``clk`` (377.2 ps)   50% of ``clk`` (471.5 ps)
delay, func mode
``probe_req_*``, ``probe_rsp_*``  middle of the north edge    east fifth of the north
pins                                                          edge, x 444.444 to
                                                              487.068 um, the same order
every other pin                   as in the integration       the same
                                  notes
================================  ==========================  ==========================

The integration notes list the pins of both revisions in edge order, with
layer and pitch.

A lookup request is transferred in a cycle in which ``lookup_req_valid`` and
``lookup_req_ready`` are both 1. ``lookup_req_ready`` does not depend on
``lookup_req_valid`` in the same cycle. The requester may drop or change a
request that was not taken.

Lookup request
~~~~~~~~~~~~~~

=============  ========  =============================================
field          bits      meaning
=============  ========  =============================================
``line``       [35:0]    line address (slice bits are not checked)
``agent``      [38:36]   requesting agent, 0 to 5
``opcode``     [41:39]   operation, table below
``txn_id``     [55:42]   returned in the result
=============  ========  =============================================

======  ================  ====================================================================
code    operation         effect on the line's entry
======  ================  ====================================================================
0       ``read_shared``   hit: add the agent, clear unique. Miss: allocate, sharers = {agent}, unique 0
1       ``read_unique``   hit: sharers = {agent}, unique 1. Miss: allocate, sharers = {agent}, unique 1
2       ``evict``         hit: remove the agent. A way whose last sharer leaves is freed. Miss: nothing
3       ``query``         nothing
4 to 7  (error)           nothing, status ``error``
======  ================  ====================================================================

A request with agent 6 or 7 is answered with status ``error`` and changes
nothing, whatever its opcode. On an ``evict`` hit, unique stays as it was while
sharers remain.

Lookup result
~~~~~~~~~~~~~

``lookup_rsp_valid`` is 1 for exactly one cycle for each request taken, and
results come back in the order in which requests were taken. The result of the
request taken in cycle *t* is valid in cycle *t* + 6, always (the requirement
is 7 at most). There is no back-pressure on results.

==================  ========  ==============================================================
field               bits      meaning
==================  ========  ==============================================================
``victim_sharers``  [5:0]     sharers of the victim line (back-invalidation request)
``victim_tag``      [29:6]    tag of the victim line, in the same set
``victim_valid``    [30]      1: the home node must back-invalidate the victim line
``unique``          [31]      unique bit of the line after the operation
``way``             [35:32]   way of the hit, or of the allocation; 0 otherwise
``sharers_after``   [41:36]   sharers of the line after the operation
``sharers_before``  [47:42]   sharers of the line before the operation
``status``          [49:48]   0 hit, 1 miss, 2 uncorrectable, 3 error
``txn_id``          [63:50]   from the request
==================  ========  ==============================================================

For status ``miss`` on a ``read_shared`` or ``read_unique``, a way was
allocated: ``way`` names it, ``sharers_before`` is 0, ``sharers_after`` is the
agent's bit. If the allocation displaced a line that still had sharers,
``victim_valid`` is 1 and the victim fields give that line, which the slice no
longer records. For ``evict`` and ``query`` misses, every field but
``txn_id`` and ``status`` is 0. For status ``error`` every other field is 0.
``unique``, ``victim_valid``, ``victim_tag`` and ``victim_sharers`` are 0
wherever this page does not give them a value.

Status ``uncorrectable`` means that a tag word of the set had a double-bit
error. The slice writes the uncorrectable ways of the lowest tag macro that
holds one as invalid, and later operations on the set find any others. It
changes nothing else, reports ``sharers_before`` and ``sharers_after`` as all
six agents (``6'h3f``), and logs the first such way (the lowest, where one
operation finds several) in ``ERR_LOG``. The lost line's address is not
known, so recovery (a flush of the agents) is for system software.

Victim choice
~~~~~~~~~~~~~

A miss that allocates takes, in this order:

1. the lowest-numbered way that is invalid, or valid with no sharers;
2. otherwise, starting at the bank's round-robin pointer and counting up
   modulo ``WAYS``, the first way with no probe pending;
3. otherwise the way at the pointer.

Cases 2 and 3 set the bank's pointer to the way after the chosen one. Each of
the four banks has its own pointer, 0 after reset. The victim fields are given
for cases 2 and 3 (``victim_valid`` 1).

Probe
~~~~~

A probe asks one agent whether it holds a line. ``probe_req_valid`` is 1 for
one cycle for each probe, and a probe is sent only while the slice holds a
credit. After ``rst_n`` the slice holds 8 credits, and each cycle with
``probe_req_credit`` at 1 returns one. A credit returned in cycle *c* can
send a probe in cycle *c* + 3 at the earliest. The network must return
exactly one credit for each probe and must never hold more than 8.

=============  ========  ================================================
field          bits      meaning
=============  ========  ================================================
``line``       [35:0]    line address, slice bits from ``SLICE_ID``
``sequence``   [40:36]   sequence number of the probe-table entry: 0 after ``rst_n`` and incremented, modulo 32, at every allocation of the entry, so its first probe carries 1
``agent``      [43:41]   agent to probe
``probe_id``   [47:44]   probe-table entry, 0 to 15
=============  ========  ================================================

Probe response
~~~~~~~~~~~~~~

=============  ========  ======================================================
field          bits      meaning
=============  ========  ======================================================
``check``      [10:0]    the probe's ``line[22:12]`` (the low tag bits)
``sequence``   [15:11]   the probe's ``sequence``
``present``    [16]      1: the agent holds the line or has a request for it
``agent``      [19:17]   the probe's ``agent``
``probe_id``   [23:20]   the probe's ``probe_id``
=============  ========  ======================================================

A response is taken only if it names a live probe: the entry ``probe_id`` has
been sent on ``probe_req`` (a probe that still waits in the slice for
``DRAIN`` or a credit is not sent), has not been answered, and holds the
same ``agent``, ``sequence`` and ``check``. Any other response is dropped and counted in
``RSP_DROPPED``. At most 16 probes are ever outstanding, so the slice never
needs to refuse a live response.

Network and agent rules
~~~~~~~~~~~~~~~~~~~~~~~

* An agent must answer ``present`` = 1 for a line that it holds or has a
  read outstanding for at the home node (an outstanding evict does not
  count). Otherwise a probe can overtake
  the data of a fill, and the slice would drop a sharer that is about to
  hold the line.
* The network answers each probe once, within 512 ``clk`` cycles of the
  probe. ``DRAIN`` must stay above this time.
* The network's credit state and the slice's are reset together by
  ``rst_n``.

Home node rules
~~~~~~~~~~~~~~~

* After a result with ``victim_valid`` 1, the home node must hold every
  request for the victim line, including results for that line that are
  already on their way, until the back-invalidation and any data that it
  returns have completed. A request for the victim line taken in the cycle
  after the allocation is answered ``miss``, because the slice no longer
  records the line, although an agent may still hold it dirty until the
  back-invalidation completes.
* A back-invalidation of the victim line to an agent must not overtake
  that agent's own fill of the line. It is sent only after any fill to that
  agent has been delivered.
* The hold applies to requests whose results come after the result that
  displaced the line. A request whose result came before it completes
  normally, or the two would wait for each other.
* The home node keeps at most one request per line open, from its lookup
  until its fill has been delivered. Otherwise a second agent's
  ``read_unique`` can take the line between the first agent's lookup and its
  fill, and the first agent ends up holding a line that the slice does not
  list.
* Dirty data of an explicit ``evict`` reaches memory before the evict's
  lookup is sent.
* Results for ``uncorrectable`` must be handled as if every agent held the
  line.

Walker
------

When enabled, the walker steps through the 1,024 sets (bank-major order
inside each set index: set 0 of banks 0 to 3, then set 1, and so on) and
probes the recorded sharers of each valid way that has no probe pending. A
probe round on a way sets the way's pending bit. When every probe of the round
has been answered, the slice clears each agent that answered absent, unless
that agent filled the line meanwhile or the way no longer holds the line, then
clears the pending bit, and frees the way if no sharer remains. Lookups take
priority: the walker only uses cycles in which no lookup is offered, and under
a sustained load it waits.

A fill is a ``read_shared`` or ``read_unique`` hit by an agent whose probe on
that way is outstanding or answered but not yet applied. A fill always wins
over an absent answer, whichever comes first. A way reused by an allocation
while its probes are outstanding drops their answers.

A probe round takes one probe-table entry for each sharer of the way, and
starts only when an entry is free for every one of them and no entry is left
from an earlier round of the way (answered or not). Otherwise the walker stays
at the set and starts the round once a clear has released entries. Every
recorded sharer of a way that the scan finds valid with no probe pending is
therefore probed in that sweep, unless a lookup changes the way first or
the set holds an uncorrectable tag word (the mark then only repairs the
set), and a sweep takes longer while the table is full or credits are held
back.

The walker starts only when ``CTRL.walk_enable`` is 1, ``SLICE_ID`` has been
written since ``rst_n``, and the reset sweep has ended. Probes leave only when
``DRAIN`` cycles have passed since ``rst_n``. Each finished sweep increments
``SWEEPS``.

Register ring
-------------

The ring carries 16-bit flits. A packet is two flits on consecutive cycles of
``ring_clk``, with ``ring_*_valid`` at 1 for both: a header, then data.

==========  ========  ===================================================
field       bits      meaning
==========  ========  ===================================================
address     [7:0]     register address
hop         [12:8]    for requests: nodes still to pass
error       [13]      responses: the access failed
write       [14]      1 write, 0 read
response    [15]      0 request, 1 response
==========  ========  ===================================================

The data flit is the write data of a write request, and the read data (0 for
writes and errors) of a response. A node takes a request whose hop is 0, and
forwards any other request with hop reduced by 1. Responses pass unchanged.
The slice forwards passing packets with a latency of at least one cycle, in
order, and inserts its own response between packets, never inside one. The
ring master must keep at most one request outstanding for each node, and
leave at least one idle cycle between packets.

The slice answers a request for itself with a response packet carrying the
same address and write bit. An unmapped address, a write to a read-only
register, or an access during a reset (see Reset) is answered with error
set and changes nothing. While
``ring_rst_n`` is asserted the ring node forwards nothing and answers nothing,
and a request that it had taken is lost (the master times out).

Registers
~~~~~~~~~

All registers are 16 bits, in the ``clk`` domain, reset by ``rst_n``.
Reserved bits read 0, and writes to them are ignored.
Counters saturate at ``16'hffff``, are read-only, and are cleared by
``rst_n`` only.

=======  ==================  ====  ============================================================
addr     name                type  fields
=======  ==================  ====  ============================================================
0x00     ``CTRL``            rw    [0] walk_enable (reset 0)
0x01     ``SLICE_ID``        rw    [1:0] slice id (reset 0); [15] reads 1 once written. Changed only while ``walk_enable`` is 0 and no probe-table entry is in use
0x02     ``WALK_GAP``        rw    [15:0] idle cycles between set scans (reset 0), a new value also applies to the gap under way
0x03     ``DRAIN``           rw    [15:0] no probe leaves until ``DRAIN`` cycles have passed since ``rst_n`` (reset 1024)
0x04     ``ERR_INJECT``      rw    error injection, below (reset 0)
0x08     ``STATUS``          ro    [0] reset sweep done, [1] walker running (``walk_enable`` 1, ``SLICE_ID`` written since ``rst_n``, reset sweep done), [5:2] probe credits held, [10:6] probe-table entries in use
0x09     ``ERR_LOG``         ro    [14] valid, [13:12] bank, [11:4] set, [3:0] way of the first uncorrectable tag word
0x10     ``CORRECTED``       ro    operations that corrected at least one tag bit
0x11     ``UNCORRECTABLE``   ro    operations that found a double-bit tag error or a presence parity error
0x12     ``RSP_DROPPED``     ro    probe responses dropped
0x13     ``PROBES``          ro    probes sent
0x14     ``CLEARED``         ro    sharer bits cleared by the walker
0x15     ``FREED``           ro    ways freed by the walker
0x16     ``SWEEPS``          ro    finished sweeps
=======  ==================  ====  ============================================================

``ERR_INJECT`` flips stored bits for testing the error paths. When bit [15]
(arm) is 1, the next update that writes the target macro of way [12:9] (0 to
``WAYS`` - 1; a larger number never matches, and arm stays set) stores
that way's word with bit [8:4] inverted, and with the next bit (modulo the
word width) inverted too when [13] (double) is 1. Bit [14] selects the target:
0 the way's 32-bit tag word, 1 its 8-bit presence byte (bit numbers 0 to 7).
Arm returns to 0 once the flip has been written. The flipped word is seen by
operations that read the set after the write reaches the macro.

Stored words
~~~~~~~~~~~~

The way's tag word and presence byte are what ``ERR_INJECT`` addresses.

=========  ========  =================================================
word       bits      meaning
=========  ========  =================================================
tag        [23:0]    tag
tag        [24]      valid
tag        [25]      unique
tag        [30:26]   Hamming check bits over [25:0]
tag        [31]      overall parity over [30:0]
presence   [5:0]     sharers, bit *a* for agent *a*
presence   [6]       probe pending
presence   [7]       parity, even over the byte
=========  ========  =================================================

A single-bit error in a tag word is corrected for the operation that reads it,
counted in ``CORRECTED``, and written back by that operation. A double-bit
error is reported as ``uncorrectable`` (see the result). A presence byte with
bad parity is rewritten with all six agents as sharers and no probe pending,
and counted in ``UNCORRECTABLE``. The operation that finds it reports and
acts on the repaired byte (``sharers_before`` ``6'h3f``, no probe pending).
The walker then prunes the agents that do not hold the line.

Reset
-----

``rst_n`` and ``ring_rst_n`` may be asserted at any time, alone or together,
asynchronously. Each takes effect within two cycles of its clock and is
released on its clock two cycles after the pin rises.

While ``rst_n`` is asserted and during the reset sweep that follows it
(256 cycles), ``lookup_req_ready`` and ``probe_req_valid`` are 0,
``lookup_rsp_valid`` is 0, and probe responses and credits are ignored.
Register accesses that reach the ``clk`` domain while ``rst_n`` is asserted,
or within 16 ``clk`` cycles after it is released, complete with error and
change nothing. Later ones, the reset sweep included, are done normally, so a
write sent just before ``rst_n`` may take effect after it. An OK response
means that it was done, possibly before the reset, which then undid it. A lookup or walker operation in flight
when ``rst_n`` is asserted gives no result. After it, the filter is empty,
every register holds its reset value, and the slice holds 8 credits. The system
must therefore reset or flush the agents' caches together with the slice. The
first lookup can be taken in the first cycle in which ``lookup_req_ready`` is
1, which is the 259th cycle after the one in which ``rst_n`` rises.

While ``ring_rst_n`` is asserted, the ring node forwards nothing and the
register values are kept. A register access that was in progress is either
completed in the ``clk`` domain or not done at all, and no access is made that
the master did not send. The first packet after ``ring_rst_n`` is released is
handled normally.

Ordering
--------

Requests can meet on one line, one set, one probe-table entry or one
register. The outcome in each case:

* Lookups to one line or one set take effect in the order in which they were
  taken, one per cycle, and each sees the effect of all earlier ones, however
  close together they are.
* A walker operation (a probe round's start or its clear) takes effect in the
  same order as the lookups around it. The cycle in which a walker operation
  enters cannot be seen from the ports, so the order between a lookup and the
  walker is free within the rules above (a fill always wins over an absent
  answer). The order in which rounds start and are applied, against each
  other, is free.
* A probe response and a lookup for the same line: the lookup's fill spares
  the agent whether it comes before or after the response.
* A register write takes effect in the ``clk`` domain before its response
  leaves the ring node. Its effect on the walker starts within a few cycles.
* A credit returned in the cycle in which a probe is sent is counted.
