Talakmau-LHT interface specification
====================================

Talakmau-LHT is the speculative local branch-history table of the core's
front end. It holds 2,048 rows of 64 bits (four 16-bit local histories) in
eight single-port 256x64 SRAM banks, and an overlay queue of in-flight
speculative updates that lookups search before the banks. This document
states what you see at every port and register, cycle by cycle, and is the
reference for the testbench and for the reference model in ``tb/lht_model.sv``.

The block has one parameter.

============== ======= ===== =================================================
Parameter      Default Range Meaning
============== ======= ===== =================================================
OVERLAY_DEPTH  66      48-80 overlay entries (D below)
============== ======= ===== =================================================

Derived widths: ``TAG_W = $clog2(D) + 1``, ``EPOCH_W = $clog2(4 * D + 1)``
and ``COUNT_W = $clog2(D + 1)``. For D = 66 these are 8, 9 and 7.

Conventions
-----------

Cycles are cycles of ``clk`` unless ``hclk`` is named. "In cycle t" means the
values on the ports between two rising edges. A transfer on a valid/ready
port happens in the cycle in which both are 1, and its effect is in the
registers after the rising edge that ends that cycle. Every output is driven
from a register, except where a table says otherwise, and the five readies
also fall with ``rst_n`` (see Resets). A row is opaque to the block: it
stores and returns 64 bits and never looks inside them.

Ports
-----

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

============= === ========================================================
Port          Dir Description
============= === ========================================================
clk           in  core clock, 1.111 ns
rst_n         in  core reset, active low, asserted asynchronously
============= === ========================================================

Lookup pipes (north edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of ``lk0_`` and ``lk1_`` has these signals.

===================== ====== ==============================================
Port                  Dir    Description
===================== ====== ==============================================
lkN_req_valid         in     a lookup is offered
lkN_req_ready         out    the pipe takes a lookup in this cycle
lkN_req_addr[42:0]    in     fetch-block address, virtual address bits 47:5
lkN_rsp_valid         out    a response is on the port (no ready)
lkN_rsp_row[63:0]     out    the row
lkN_rsp_hit           out    1 if the row came from the overlay
lkN_rsp_tag[TAG_W-1]  out    tag of the overlay entry on a hit, else 0
lkN_rsp_index[10:0]   out    the hashed row index of the lookup
===================== ====== ==============================================

Update ports (north edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of ``up0_`` and ``up1_`` has these signals.

===================== ====== ==============================================
Port                  Dir    Description
===================== ====== ==============================================
upN_valid             in     a speculative update is offered
upN_ready             out    the port takes an update in this cycle
upN_index[10:0]       in     row index
upN_row[63:0]         in     the whole updated row
upN_epoch[EPOCH_W-1]  in     the predictor's epoch when the update was made
upN_tag[TAG_W-1:0]    out    tag that an update taken in this cycle gets
===================== ====== ==============================================

Branch-unit ports (south edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= === ==================================================
Port                    Dir Description
======================= === ==================================================
mp_valid                in  mispredict
mp_tag[TAG_W-1:0]       in  entry of the mispredicted branch
mp_row[63:0]            in  corrected row for that entry
rt_valid                in  retire the oldest speculative entry
rt_two                  in  with rt_valid, retire the second oldest as well
bu_ready                out the block acts on mp\_ and rt\_ in this cycle,
                            1 in every cycle in which the core is ready
bu_oldest_tag[TAG_W-1]  out tag of the oldest speculative entry
bu_inflight[COUNT_W-1]  out number of speculative entries
======================= === ==================================================

AHB-Lite slave (west edge, hclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === =======================================================
Port                Dir Description
=================== === =======================================================
hclk                in  fabric clock, 2.5 ns, asynchronous to clk
ahb_hresetn         in  fabric reset, active low, may assert asynchronously,
                        released in step with hclk
ahb_hsel            in  slave select
ahb_haddr[11:0]     in  byte address
ahb_htrans[1:0]     in  transfer type
ahb_hwrite          in  1 for a write
ahb_hsize[2:0]      in  transfer size, only 3'b010 (word) is legal
ahb_hburst[2:0]     in  burst type, ignored
ahb_hprot[3:0]      in  protection, ignored
ahb_hwdata[31:0]    in  write data, in the data phase
ahb_hready          in  previous transfer has ended
ahb_hrdata[31:0]    out read data
ahb_hreadyout       out this slave's transfer ends in this cycle
ahb_hresp           out 1 for ERROR
=================== === =======================================================

Scan (east edge)
~~~~~~~~~~~~~~~~

=================== === ===================================================
Port                Dir Description
=================== === ===================================================
scan_en             in  shift enable, 0 in functional mode
scan_mode           in  test mode, 0 in functional mode
scan_in[8:0]        in  chain inputs, chains 0-7 on clk, chain 8 on hclk
scan_out[8:0]       out chain outputs, 0 in the RTL (chains are stitched in
                        the layout)
=================== === ===================================================

Row index and banks
-------------------

The row index of an address ``a[42:0]`` is the XOR of its 11-bit slices, the
top slice padded with zeros::

  index = a[10:0] ^ a[21:11] ^ a[32:22] ^ {1'b0, a[42:33]}

Bits ``index[2:0]`` select the bank and ``index[10:3]`` the word in it.
An update and a mispredict name rows by index directly.

Overlay queue
-------------

The overlay is a circular queue of D entries in allocation order. A tag is
``{wrap, slot}``, with ``slot`` in 0 to D-1 in the low ``TAG_W - 1`` bits and
a wrap bit above it that toggles each time the slot passes D-1. Three
pointers in tag form divide the queue.

============== ==========================================================
Pointer        Meaning
============== ==========================================================
head           oldest valid entry (oldest retired, if any)
retire         oldest speculative entry (``bu_oldest_tag``)
alloc          next free slot (``up0_tag``)
============== ==========================================================

Entries from head up to retire are retired and wait to drain. Entries from
retire up to alloc are speculative. The rest are free. ``occupancy`` is the
number of valid entries (retired and speculative) and ``bu_inflight`` the
number of speculative ones. Distances between pointers are taken modulo 2D
on the position ``wrap * D + slot``.

A tag whose slot is D or more names no entry.

Epoch
~~~~~

The block holds an epoch of EPOCH_W bits, 0 after a core reset, and adds one
(modulo ``2**EPOCH_W``) on each accepted mispredict. The predictor keeps its
own epoch, also 0 after reset, and adds one each time a redirect reaches it.
An update whose ``upN_epoch`` differs from the block's epoch in the cycle of
its transfer is dropped and counted as squashed.

The width makes a wrap impossible. While the predictor's epoch lags the
block's, every update that it sends is dropped, so no entry is allocated.
Every further mispredict then names the same entry as the one before or an
older one. An entry is named at most once for each of the four branches of
its fetch block, whose histories share its row, so at most 4D mispredicts can
be accepted before the predictor catches up, and EPOCH_W bits count 4D + 1
values.

Update ports
~~~~~~~~~~~~

``up0_ready`` and ``up1_ready`` are always equal. They are 1 in a cycle when
the block is ready (see Resets) and at least two slots are free at the start
of the cycle. A pair of updates is therefore taken together or not at all.

``up0_tag`` is the alloc pointer and ``up1_tag`` the tag after it, both
from registers, whatever the valids are.

In a cycle with a transfer, the updates are handled in this order.

1. If a mispredict is accepted in the same cycle, both updates are dropped
   and counted as squashed.
2. Port 0's update is allocated at ``up0_tag`` when ``up0_epoch`` equals the
   block's epoch, and dropped and counted as squashed otherwise.
3. Port 1's update is allocated at ``up1_tag`` only when port 0's was
   allocated in the same cycle and ``up1_epoch`` equals the block's epoch.
   Otherwise it is dropped and counted as squashed.
4. ``up1_valid`` without ``up0_valid`` is a protocol error. The update is
   dropped, counted as squashed, and sets error bit 2.

The predictor must give both updates of a cycle the same epoch, fixed when
each was first offered, and must offer port 1 only together with port 0.
Two updates to the same row in one cycle are both allocated, port 1's being
the younger.

Mispredict
~~~~~~~~~~

``mp_valid`` with ``bu_ready`` is accepted when ``mp_tag`` names a
speculative entry at the start of the cycle. Then, at the end of the cycle:

- that entry's row becomes ``mp_row`` and its index is unchanged,
- every younger entry is squashed, and alloc becomes ``mp_tag + 1``,
- the updates of the same cycle are dropped (see above),
- the epoch adds one,
- the squashed counter adds the squashed entries and dropped updates.

The branch unit names an entry at most once for each branch of its fetch
block, four times at most, the younger branches first. A mispredict whose
tag names no speculative entry (a slot of D or more, a retired entry or a
free slot) is ignored and sets error bit 0. The updates of
that cycle are then handled as if no mispredict were present. The branch unit
must never name a squashed entry. It flushes its own younger branches on a
mispredict, so a tag that was squashed and later reused names a new entry.

Retirement
~~~~~~~~~~

``rt_valid`` with ``bu_ready`` retires the oldest one entry, or two with
``rt_two``, of the entries that were speculative at the start of the cycle
and are left after any mispredict of the same cycle. Updates taken in the
same cycle are never retired in it. If fewer are speculative, only those are retired and error bit 1 is
set. Retirement moves the retire pointer only; the entry stays valid and
visible to lookups until it drains.

Drain
~~~~~

The two oldest entries that were retired at the start of the cycle are the
drain candidates (drain 0 at head, drain 1 after it). A drain writes the entry's whole row to its bank at the
entry's index. The entry leaves the overlay at the clock edge at which the
bank captures the write, never earlier. Drain 1 writes only in a cycle in
which drain 0 writes, so entries leave in age order. Two drains to one bank
therefore go in age order, one per cycle.

Lookups
-------

The pipe takes the address on the port in the cycle of the transfer. A
lookup that has not been taken may be withdrawn or changed.

A lookup taken in cycle t enters its pipe's two-entry input buffer. It is at
the head of the pipe in cycle t+1 if the pipe has nothing older waiting. At
the head it arbitrates for its bank (``index[2:0]``). In the cycle s in which
it wins (its search cycle) it searches the overlay and the bank reads the
row. The response is on the port in cycle s+2.

Returned row
~~~~~~~~~~~~

The response carries the row of the youngest valid overlay entry with the
lookup's index in cycle s, with ``rsp_hit`` 1 and that entry's tag. Without
such an entry it carries the bank's row after every write made up to the end
of cycle s-1, with ``rsp_hit`` 0 and ``rsp_tag`` 0. This means:

- an update or a mispredict taken in cycle s-1 or earlier is seen; one taken
  in cycle s is not,
- a lookup taken in cycle t sees every update taken up to cycle t, because
  its search cycle is t+1 at the earliest.

With the overlay search disabled (CTRL bit 2 = 0) every lookup returns the
bank's row with ``rsp_hit`` 0 and ``rsp_tag`` 0. A lookup takes SEARCH_EN in
its search cycle, so a write to CTRL acts on every lookup that searches after
the core clock edge at which the write is made.

Latency
~~~~~~~

Each pipe returns its responses in request order. For the k-th lookup taken
by a pipe in cycle ``t_k``, with search cycle ``s_k``:

  s_k = max(t_k + 1, s_(k-1) + 1) + w_k

where ``w_k`` is 1 if it lost its bank once and 0 otherwise (it never loses
twice). The response is in cycle ``s_k + 2``. A lookup that neither waited
nor queued behind one that did returns in cycle ``t_k + 3``, a latency of 3.

``lkN_req_ready`` is 1 in a cycle when, at the start of that cycle, the
pipe is enabled (CTRL bit N), the block is ready, the pipe holds at most one
lookup that has not won its bank (its head), and for pipe 1 no drain hold is
in force (see Bank arbitration). A lookup that loses its bank therefore
costs its pipe one cycle of ready when a second lookup is already queued
behind it. A write to CTRL acts on the readies from the cycle after the core
clock edge at which it is made. A pipe that is disabled finishes the lookups
that it holds.

Bank arbitration
----------------

Each bank takes one access a cycle. The candidates are the two lookups at
the heads of their pipes and the two drain candidates. The mark is the HWM
register, and the block is above the mark when ``occupancy > HWM`` at the
start of the cycle. Each bank grants in this order.

1. A lookup that lost in the previous cycle wins against everything. Two
   such lookups never want the same bank.
2. At or below the mark, lookups win over drains, and lookup 0 over
   lookup 1.
3. Above the mark, a drain wins over a single lookup that has not waited.
   If both lookups want the drain's bank and neither has waited, lookup 0
   wins, and lookup 1 and the drain wait. Two lookups on a bank without a
   drain go to lookup 0 whatever the mark.
4. Drain 0 goes before drain 1, and drain 1 is considered only in a cycle in
   which drain 0 is granted.

A lookup that loses searches the overlay again in the next cycle, together
with its bank read, and wins then. No lookup waits more than one cycle.

Drain hold. Two lookup streams on one bank above the mark could keep drain 0
from its bank for good. ``lk1_req_ready`` is therefore 0 in every cycle
before which, in each of the two previous cycles, the block was above the
mark and drain 0 existed without being granted. Pipe 1 then empties, and
drain 0 wins against the next new lookup 0 by rule 3.

Each cycle, the conflict counter adds the number of lookups that lost their
bank (0, 1 or 2).

Sustained rate
~~~~~~~~~~~~~~

With the two lookups and the two drains on four different banks, the block
takes two lookups, two updates and two retirements in every cycle, with the
queue full. The workload run measures 6 operations a cycle.

Requests that meet
------------------

================================================== ===========================
Case                                               Outcome
================================================== ===========================
lookup and update on one row, same cycle t         the lookup sees the update
lookup searching in s, update taken in s           not seen
lookup that loses its bank to the drain of its row searches in the next cycle
                                                   without the drained entry
                                                   and reads the bank with
                                                   its row
two updates to one row, same cycle                 port 1's row is the younger
mispredict and updates, same cycle                 updates dropped
illegal mispredict and updates, same cycle         updates handled normally
mispredict and retirement, same cycle              mispredict first, then
                                                   retirement of what is left
mispredict naming the oldest speculative entry     entry kept and rewritten,
                                                   all younger squashed
two lookups on one bank, neither waited            lookup 0 wins
two drains on one bank                             drain 0 first
lookup and drain on one bank                       rules 1 to 3
two pipes looking up one row                       searched in the order of
                                                   rules 1 to 3 (lookup 0
                                                   first unless lookup 1
                                                   waited), each returning
                                                   the youngest entry of its
                                                   own search cycle
update ready and slots freed in the same cycle     ready follows the count at
                                                   the start of the next cycle
================================================== ===========================

Control registers
-----------------

The registers sit in the core domain and are reached from the AHB-Lite
slave across the bridge. Only word accesses are legal. ``haddr[1:0]`` is
ignored.

======= ========== ====== =========== =====================================
Offset  Name       Access Reset       Fields
======= ========== ====== =========== =====================================
0x000   CTRL       RW     0x0000001F  0 LK0_EN, 1 LK1_EN, 2 SEARCH_EN,
                                      3 CONFLICT_CNT_EN, 4 SQUASH_CNT_EN
0x004   HWM        RW     D - 8       7:0 high-water mark, at most D - 2
0x008   ERROR      RW1C   0           0 BAD_MP_TAG, 1 OVER_RETIRE,
                                      2 UP1_ALONE
0x00C   CONFLICTS  RW     0           31:0 bank conflicts, saturating
0x010   SQUASHED   RW     0           31:0 squashed entries and dropped
                                      updates, saturating
0x014   STATUS     RO     see fields  7:0 D, 15:8 occupancy,
                                      23:16 bu_inflight
======= ========== ====== =========== =====================================

Unused bits read 0. A write to HWM stores bits 7:0 of the written value, or
D - 2 where they are more than D - 2, so that the queue is above the mark
whenever the update readies are low and the drain hold can act. The counters
add the events of cycle t at the end of cycle t+1, counted when their enable
was 1 in cycle t. A write to CONFLICTS or SQUASHED loads the written value,
and the events that would have been added at the same edge are lost. The
counter then counts on from the written value. A counter stops at
0xFFFFFFFF. A counter with its enable at 0 does not count, and a write still
loads it. An error bit is set in the
cycle of its event and cleared by writing 1 to it; an event in the same
cycle as the clearing write wins. Other offsets below 0x1000 read 0 and
ignore writes, with an OKAY response.

AHB-Lite slave
--------------

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` all 1. IDLE and BUSY transfers get a zero-wait OKAY.

- An access with ``ahb_hsize`` other than word gets an ERROR response and has
  no effect.
- While the core is not ready (see Resets), every access gets an ERROR
  response.
- Otherwise the slave inserts wait states (``ahb_hreadyout`` 0), passes the
  access across the bridge, and ends it with OKAY when the acknowledgement
  returns. A read returns the register's value at the core clock edge at
  which the access is made.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, the second with both 1. An OKAY response has ``ahb_hresp``
0. Outside its own data phases the slave drives ``ahb_hreadyout`` 1 and
``ahb_hresp`` 0. With the core ready, a served access has at most 16 hclk
cycles of data phase, or 22 if its address phase falls in the first six hclk
cycles after ``ahb_hresetn`` rises.

The bridge is one four-phase request and acknowledgement. The address,
write data and direction that it holds have no reset and load only when a
new request rises while the acknowledgement is low, so they never change
while the core side samples them.

Resets
------

The core is ready when ``rst_n`` has been released through its two-stage
synchronizer and the clearing sweep has ended. While it is not ready,
``lk0_req_ready``, ``lk1_req_ready``, ``up0_ready``, ``up1_ready`` and
``bu_ready`` are 0, and the ``mp_`` and ``rt_`` inputs are ignored. A
response already on its port when ``rst_n`` falls stays there until the next
``clk`` edge. After that edge no ``rsp_valid`` is 1 until the core is ready.

Each of these five readies is gated by the output of the synchronizer, which
``rst_n`` clears at once. A ready therefore falls as soon as ``rst_n`` falls,
also within a cycle, and no port takes a transfer at the ``clk`` edge that
resets the logic behind it.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low empties the overlay and the pipes, returns every register and
counter to its reset value, sets the epoch to 0 and drops every ready. From
the first ``clk`` edge of a core reset until an update is taken, ``up0_tag``
is 0, ``up1_tag`` 1, ``bu_oldest_tag`` 0 and ``bu_inflight`` 0. On release,
all eight banks write zeros to words 0 to 255, one word a cycle for 256
cycles, and the core is ready after that. Lookups in flight when the reset
asserts are lost, and their responses never appear.

The core-ready bit crosses to the fabric side through a two-stage
synchronizer. While it reads 0 there, every AHB-Lite access gets an ERROR
response, and an access that is waiting when it falls ends with ERROR.
After the reset, the core side acts only on a request that rises while it
is ready, so a request left high from before the reset is not served.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` low for one or more hclk cycles resets the slave and its
side of the bridge, with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 during the
reset. Core traffic and the core registers are not affected. An access that
the core side has already started is finished there, and its acknowledgement
falls when the request falls. Its result is not returned.

An access in the first hclk cycle after ``ahb_hresetn`` rises is served.
The slave keeps the bridge request low for six hclk cycles after the reset,
holding such an access in wait states, so that an acknowledgement of an
access from before the reset has risen and fallen before a new request
rises. A served access whose address phase falls in these six cycles has at
most 22 hclk cycles of data phase.

Error bits
----------

===== ============ ===========================================================
Bit   Name         Set by
===== ============ ===========================================================
0     BAD_MP_TAG   a mispredict whose tag names no speculative entry
1     OVER_RETIRE  a retirement of more entries than are speculative
2     UP1_ALONE    ``up1_valid`` taken without ``up0_valid``
===== ============ ===========================================================

Scan and test mode
------------------

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` 1
the core reset synchronizer is bypassed, so ``rst_n`` acts directly, and
every bank's chip enable is 0. With ``scan_en`` 1 every clock gate is open.
