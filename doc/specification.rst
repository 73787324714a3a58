Merced-HN specification
=======================

Merced-HN is the coherent home node of the safety MCU interconnect. Four
caching requesters (two lockstep CPU pairs on ports 0 and 1, the DMA engine on
port 2 and the safety island on port 3) send it their requests. The home node
orders every access to one 64-byte line, snoops the four caches on a shared
snoop bus, moves whole lines through an SRAM data buffer, and reads and writes
memory through a 128-bit AXI4 master that runs on its own clock. It is one flat
level, ``merced_hn``, on IHP SG13G2 at 133 MHz (``clk_core``, 7.5 ns), with
about 31,000 standard cells and eight SRAM macros.

What can be seen at the pins is defined in the Merced-HN interface, and what
the chip must provide around the block is in the Merced-HN integration notes.


Design overview
---------------

A request takes the following path. It arrives on a port's ``rxreq`` channel
and waits in that port's input queue. Once a cycle a round-robin arbiter picks
one queue head, and in the next cycle the tracker compares its line address
with every entry (32 at the planned depth), decides whether to accept or retry it, and writes the new
entry. A coherent request is then broadcast on the snoop bus. The snoop unit
collects one response from each requester, and a requester that held the line
dirty also sends the line on the shared forwarded-data channel. Data of every
kind (write data from a requester, forwarded lines, memory read data) are
written into the data buffer, and from there they go out to a requester on
``txdat`` or to memory on the AXI W channel. Memory commands cross to
``clk_mem`` through asynchronous FIFOs.

The tracker is the centre of the design. It holds, for every entry, the line
address, the requester, its TxnID, the state of the transaction and a link to
the entry ahead of it on the same line. Addresses are kept in flops and
compared in full (``addr[39:6]``), so requests to one line run strictly one
after another in the order the arbiter picked them, while requests to
different lines run in any order.

========================  ===============  ===========================================================
Module                    Instance         Job
========================  ===============  ===========================================================
``hn_port`` (four)        ``u_port0..3``   Link layer of one requester, with input queues for ``rxreq``,
                                           ``rxrsp`` and ``rxdat``, the response queue and output
                                           registers for ``txrsp`` and ``txdat``, credit counters
``hn_req_arb``                             P1, round-robin pick of one request a cycle
``hn_tracker``            ``u_tracker``    P2, the transaction table, address compare, allocation
``hn_retry``                               Quotas, RetryAck counts, protocol credit grants
``hn_config``                              Quota and timeout registers, written by CfgWrite
``hn_snoop``              ``u_snoop``      Snoop issue, response collection, timeout, failed marks
``hn_ctx``                ``u_ctx``        The two context macros and their access arbitration
``hn_databuf``            ``u_databuf``    The six buffer macros, write queues, masked merge
``hn_rsp``                                 Read-out scheduling, parity check, ``txdat`` and W beats
``hn_mem_issue``                           AR and AW issue, write order, re-issue after a memory reset
``hn_axi_bridge``         ``u_axi``        Core side, five asynchronous FIFOs, AXI4 master
``hn_sram_*``,                             Wrappers for the kit's SRAMs, clock gate, synchronizers
``hn_clock_gate``,
``hn_sync``,
``hn_reset_sync``
========================  ===============  ===========================================================


Request pipeline
----------------

The pipeline is five stages long. A request sampled at the pins at edge n
reaches the snoop bus at edge n+4, and every stage takes one cycle.

=====  ===========================================================  ============
Stage  Work                                                         Registered
=====  ===========================================================  ============
P0     Flit written into the port's ``rxreq`` queue at the pins     n
P1     Round-robin pick among the four queue heads                  n+1
P2     Full compare with every entry, retry decision, allocation,   n+2
       entry written
P3     Snoop selection, context write                               n+3
P4     Snoop flit on the north pins, sampled by the requesters      n+4
=====  ===========================================================  ============

In P3 the snoop of the entry allocated in P2 leaves from the tracker's
registered copy of the request. Entries that wait to snoop, behind a finished
predecessor or a busy snoop bus, are picked round robin a cycle ahead, so
under contention a snoop can leave a cycle later than n+4. The round register
holds only that pick, and the address and opcode are read through it when
the snoop leaves. An entry that waits to snoop keeps both unchanged.

P2 is the critical stage and must not be split, because its result (the
entry and the quota counts) is what the next request in P2 depends on. To fit
it in 7.5 ns we compute most of its inputs a cycle early. In the cycle before
P2 the tracker registers:

- the three lowest entries that are free and not reserved,
- each requester's quota flag at its count, at its count plus one and at its
  count plus two (the count includes reservations),
- the previous cycle's two decisions, which entry P2 allocated and for whom,
  and which entry the grant reserved and for whom.

P2 then removes from the three candidates any entry that the previous cycle
took, and selects each quota flag by how many of the previous cycle's
decisions went to that requester. What is left inside P2 is the compare, a
32-input OR, the decision and the write-enable fan-out. For example, when
entry 31 is the only free one and two requests arrive back to back, the first
takes entry 31 in cycle t. In cycle t+1 the registered list still shows entry
31 as free, but it is removed because it equals the previous allocation, so
the second request is retried. Without this correction both would take entry
31 (design review, R1).

Because the list is one cycle old, an entry that completes in cycle t is not
a candidate before cycle t+2. This costs at most one cycle of extra retry
after the tracker has been full, and it never lets an entry be taken twice.

Comp, DBIDResp and CompDBIDResp of the entries leave through one selector for
each port, two cycles after the entry asks. The selector registers only its
pick, and the flit is read through the registered pick into the response
register in the next cycle. Both entries in flight are left out of the next
pick. Entries that ask to write memory join the write
order ring through a register, and the memory issue reads the entry's fields
a cycle after it takes a ring slot, so AW and W can leave up to two cycles
later than the entry's request to write. Neither timing is fixed at the pins,
and the order of writes is unchanged.

Entries that are done retire one a cycle, lowest index first, and the choice
is registered. Each entry keeps its done flag in a register of its own, loaded
from the flags' next values, so the choice starts at a register and not at the
entry's state. The chosen entry retires at the next edge, and P2 may allocate
it at that same edge, so the free list and the quota counts see it a cycle
earlier than its own flags do. The grant decision and the quota flags count
an entry that retires at the next edge as gone already, which keeps the
six-cycle bound of the interface for a requester that drops below its quota.

A request that matches one or more entries is allocated an entry linked
behind the youngest of them and waits until that entry completes. It starts
in the cycle in which that entry retires, which is at least one cycle after
the entry is done. An entry that was busy in P2 cannot retire in P3, so the
link found in P2 always reaches a live entry (an assertion in the RTL checks
this). An entry
that completes in the P2 cycle is left out of the compare, so that no
request links behind an entry that has already gone (R8). If it did, the new
entry would wait for a completion that has happened, and the line would hang
without an error.

Retry, quotas and grants
~~~~~~~~~~~~~~~~~~~~~~~~

A first-try request is retried (RetryAck) when no unreserved entry is free or
when its requester holds its quota of entries and reservations. The home node
counts the RetryAcks it has sent each requester and not yet answered, in 13
bits, so that all 4,096 txnids of a requester can wait for a grant.

Grants are decided every cycle, not only when an entry frees (R2). When an
unreserved entry is free, it is reserved for the next requester in
round-robin order that has a retried request outstanding and is below its
quota, and that requester gets PCrdGrant. The request that comes back with
``allow_retry`` = 0 always allocates its reserved entry. A grant is an
allocation in its own right. It takes the first of the corrected candidates
ahead of P2 in the same cycle, and it counts as a previous decision in the
next cycle. This is what keeps a grant and a new request from taking one
entry (second reading, case C3).

The three candidates and the flags at count plus two cover the previous
cycle's two decisions. When the grant of a cycle goes to the requester whose
own first-try request is in P2 in that same cycle, that request would be a
third decision for one requester, so it is retried. Seen at the pins this is a
RetryAck in the cycle of the requester's PCrdGrant, which the interface allows.

The round-robin order lets at most three grants to other requesters pass
before a requester below its quota gets its own. Quotas may add up to more than the
tracker holds, which is the normal setting (6 each at 24 entries).

RetryAck, and the Comp of a packet that takes no entry, are registered after
P2 and reach the port's response queue one cycle later. Each port keeps a
response queue for ``txrsp``. A port takes part in P1 only while its queue has
room for a RetryAck for each of its requests in P1, in P2 and in that
register, so a retry never waits for a ``txrsp`` credit and no request flit is
lost (R5). The retry counts take a RetryAck from the register, so that no
PCrdGrant can pass the RetryAck it answers. Every request flit is therefore consumed in the cycle after it
reaches the head of the arbiter, whether it is accepted or retried.

Configuration packets (CfgWrite) go through P1 and P2 like other requests but
take no entry. They are accepted from port 3 only and act on every request
picked after them.


Protocol
--------

Requesters hold a line in I, SC, UC or UD. There is no shared-dirty state, so
a dirty line that is snooped to shared must be written back by the home node.
The interface, section Transactions, gives the outcome of every request at the
pins. Here we explain the orderings behind it.

Normal operation
~~~~~~~~~~~~~~~~

Every coherent request (ReadShared, ReadUnique, CleanUnique, WriteUniqueFull,
WriteUniquePtl) is snooped to all four requesters, the requester included, so
every snoop collects exactly four responses. The snoop TxnID is the entry
index. A snooper with a dirty copy answers on its own response channel and
sends the line on the shared ``snp_rxdat`` channel. The four beats of that
line may arrive before or after the response and may be separated by other
lines' beats. The snoop is finished when all four responses are in and, if a
response announced a dirty line, all four beats of it have been written to
the buffer. The home node reads memory only after that, and only when no line
was forwarded. It never reads speculatively.

A read keeps its entry until CompAck arrives. This orders the requester's
receipt of its data before the next snoop of the line, because the next entry
on the line cannot snoop before the requester has acknowledged.

A forwarded line goes to the requester as its beats are written, whether or
not the other responses are in. Only the owner of a UD line forwards, so the
granted state is known at the first beat (SC for ReadShared, UD for
ReadUnique). The entry expects CompAck from that beat on and takes it before
the snoop is finished, but is freed only after both.

An entry that writes memory keeps its entry, and the same-line chain behind
it, until BRESP arrives, because AXI4 does not order a later read against an
earlier write with another ID (R7). This includes the write-back of a dirty
line that was snooped to shared and the write-back of CleanUnique (below). Its
buffer slot is kept until the last W beat has been read out.

Partial writes and the byte mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For WriteUniquePtl the home node sends DBIDResp only after the snoop is
finished, that is, after every forwarded beat has been written, as the entry's
data-valid bits show (R6). The forwarded line is therefore in the buffer with
every byte before the requester's bytes are written over it with their byte
enables, and memory gets the whole merged line with all 64 strobes.

The entry keeps a full-line flag in flops. A forwarded line sets it, the
requester's merge keeps it, and allocation clears it. When the flag is clear,
the byte mask in context macro B is written per beat, all 16 bits of the beat
at once, so no bit left by an earlier user of the row survives. Memory then
gets exactly the bytes that the requester enabled (C2). For example, entry 4
last served a WriteUniqueFull. A WriteUniquePtl of bytes 8 to 11 then gets
entry 4 with no dirty copy anywhere. Its four beats overwrite the 64 mask bits
with ones at bytes 8 to 11 only, and ``axi_wstrb`` carries exactly those
bytes.

CleanUnique and WriteBackFull
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CleanUnique can meet a dirty line. Two requesters hold a line in SC and both
send CleanUnique. The first one wins, its snoop invalidates the second, and
it stores and holds the line UD. The second one's snoop then gets the dirty
line forwarded. The home node writes that line back and answers Comp with UC.
The second requester knows that it was invalidated while it waited, stays in
I and sends CompAck. The entry is freed at CompAck and not before BRESP (C1).
Dropping the forwarded line here would lose the first requester's store.

A WriteBackFull needs no snoop. If an earlier entry snoops the writer first,
the writer answers as from UD and forwards the line, then sends its
CopyBackWrData with resp I, and the home node writes nothing for it.

Snoop timeout
~~~~~~~~~~~~~

When the snoop timeout expires before the snoop is finished, the requester
gets its completion at once with NDERR and ``err_snoop_timeout`` is raised.
The entry and its line stay blocked until every response and every announced
beat has arrived, and a dirty line that arrives late is written to memory
(R3). Freeing the entry at the timeout would let the next request to the line
snoop while the late snooper still owns the line, so its dirty data would be
dropped and memory read stale.

Every requester that had not answered is marked failed until ``rst_core_n``.
Later snoops leave it out, so its snoop credits are no longer needed and one
silent requester cannot stall snoops to every other line (C5). Once a
requester has its completion, the entry no longer counts against its quota. A
requester that never answers keeps its line blocked, and only that line.

We no longer keep a failed requester's copies coherent, so it must get no new
copy and no line it may hold dirty may be overwritten. Its ReadShared,
ReadUnique and CleanUnique are refused where the entry would ask to snoop: the
entry ends as after a timeout, with NDERR and no snoop. The entry reads the
failed marks of the cycle before for this, because the snoop pick reads those
of its own cycle and may already hold the entry, and the P2 copy of the
request leaves out the snoop of such a request. A read or WriteUnique snooped
without a failed requester that finds no dirty line completes with NDERR
instead of reading memory or taking data, because the failed requester may
hold the only dirty copy.

A failed requester still answers snoops that leave it out. An entry that
snooped without a failed requester waits for its answer, without a flag, until
the answer comes or the snoop timeout passes, and takes its forwarded beats in
that time, because the line may be the only dirty copy. The entry is held
until then but stops counting against its requester's quota. A
``pass_dirty`` or beat that comes before the decision makes the line the
forwarded one, and a beat in the cycle of the decision puts the decision off
by a cycle, because that beat may already stream out to the requester. One
that comes later collects the entry again, marked timed out, so the requester
keeps its completion and the line goes to memory.

A snoop is known only by its entry index, so an answer that comes after the
wait could be taken for the index's next snoop. When the wait ends
unanswered, the entry marks that requester as lapsed on its index. Its
responses and beats with that index are then dropped with ``err_protocol``
until ``rst_core_n``, and the index's later snoops take nothing from it. A
forwarded beat carries its sender in ``srcid``, which is how the data buffer
tells whose beat it is.

A read's own requester answers its snoop as any other snooper when it cannot
tell the snoop is its own. After a forwarded line has reached it and it has
stored into the line, it passes the line back. Those beats go to the entry's
inbound slot, which a read does not otherwise use, never stream out to the
requester, and are written to memory once the snoop completes. A forwarded
beat that its entry already holds is dropped with ``err_protocol``, so a
line's four beats go out once.

Memory reset
~~~~~~~~~~~~

``rst_mem_n`` resets the memory side alone. Reads that had gone toward memory
complete with CompData NDERR. Writes keep their entries and buffer lines and
are issued again, in their order, once the memory side is out of reset,
because a write-back may hold the only copy of a dirty line (R4). New memory
work waits for the memory side. The AXI subordinate must be reset with it, as
the integration notes say (C6).


Model checking
--------------

The message-level protocol and the tracker pipeline were model-checked in
Murphi (Rumur) before the tracker RTL was written. ``make model`` runs
``model/run_models.sh``, which checks every model with all fixes in and then
once with each fix switched off. A switch off must give a counterexample,
which shows that the check can fail and that the fix is what holds the
property. Each counterexample is also a directed test of the testbench (see
the design review).

Message model
~~~~~~~~~~~~~

``model/hn_messages.m`` models one line, which is the smallest size at which
every request collides. It has the requesters with their states, the home
node's entries with their per-entry transaction flow, the snoops to every
requester, responses and forwarded beats as separate messages that can arrive
in any order, the requester's write data, CompAck, and an AXI memory that
serves reads and writes in any order and answers writes with BRESP. A message
that a state does not expect is an error. It checks:

- single owner (at most one requester in UC or UD, and then every other one in
  I or, if it is failed, in SC),
- data (every valid copy except a failed requester's SC copy holds the latest
  write, and memory holds it when the home node is idle and no cache holds the
  line dirty),
- order (the line is worked on by one entry at a time, oldest first),
- deadlock freedom (from every state the home node can drain to idle).

A failed requester's SC copy is left out of the first two checks. The home
node no longer invalidates it, so it can be stale beside another requester's
UC or UD copy. It can only be dropped, because the requester's reads and
CleanUnique are refused. Its UC and UD copies are checked like any other.

To keep the state space small we made these choices:

- A requester has at most one transaction in the home node, so the entry
  index is the requester index.
- A line is two halves, each a beat, which is the smallest split that shows a
  partial write. Data are tracked as freshness. A copy is fresh while it holds
  the latest write, and every write makes all other copies stale.
- The snoop timeout may expire at any moment while a snoop is unfinished.
  This covers every timeout value, including one lowered while the snoop is
  out. A requester may also be marked failed at any moment by a snoop of
  another line, so it can be marked while it holds the line in any state.
- A failed requester goes on storing, sending requests and answering the
  snoops that leave it out. Such an answer reaches the home node at once and
  only while the entry lives, because the interface requires it before the
  entry completes. A WriteUnique refused for want of a dirty line frees its
  entry at the refusal, so in the model no answer follows it.
- A forwarded line goes to the requester once the snoop is finished. The
  reference model covers the beats that leave before the responses.
- A memory reset drops every memory command in flight at once.
- ReadNoSnp and WriteNoSnp are left out. They are not snooped and do not take
  part in coherence.
- Link credits, retries and grants, configuration packets, parity, AXI error
  responses and ``rst_core_n`` are left out. The pipeline model covers retries
  and grants, and the testbench covers the rest.

The model with timeout and memory reset runs with three requesters. With four
requesters it passes too, but only without the timeout and the memory reset,
and so without failed requesters, because the full model runs longer than
five minutes.

Pipeline model
~~~~~~~~~~~~~~

``model/hn_pipeline.m`` fires one rule per ``clk_core`` cycle. Each cycle
takes as free inputs which request flits arrive at each port and which
entries complete. It contains the queue heads, the P1 register, the tracker
table with links and reservations, the registered free list and quota flags,
the previous cycle's decisions, the retry counts, the credits held by each
requester and both round-robin pointers. It models only the stalls and
bypasses that this section and the section Request pipeline describe. It
checks that no entry is taken twice, that entries plus reservations never
exceed a quota, that every request sent with a credit allocates, that no
request links behind a completed entry, that a waiting requester sees at most
one grant to each other requester, and that the tracker drains once new
requests stop.

It runs with three entries, two requesters with quotas of 1 and 2 (3 in all,
as many as the entries), and one line. One line makes every request link, and
the allocation logic does not depend on addresses. The quota of 1 gives the
case of R2, and the quota of 2 lets a requester below its quota send twice in
a row (R1). The model leaves out the response queues and their RetryAck room
(R5), configuration packets, and entries that stop counting against a quota
after a snoop timeout. With two lines in place of one it passes too, in about
13 minutes, which is too long for ``make model``.

Results
~~~~~~~

The table lists a run of ``model/run_models.sh``. The passing variants run on
two threads, and the variants that must fail run on one, so that their
counterexamples repeat exactly.

=================  ======================  ==========  =====  ==================================================
Variant            Fix switched off        States      Time   Result
=================  ======================  ==========  =====  ==================================================
messages           none (3 requesters)     1,722,823   223 s  pass
messages, 4 req.   none, no timeout or     1,172,321   278 s  pass
                   memory reset
messages           FIX_R3                  1,641       0 s    order violated
messages           FIX_R4                  2,824       0 s    memory stale with no dirty cache
messages           FIX_R6                  22,435      2 s    forwarded beat for an entry that does not expect it
messages           FIX_R7                  22,109      2 s    order violated
messages           FIX_C1                  42,045      3 s    memory stale with no dirty cache
messages           FIX_C2                  22,991      2 s    memory stale with no dirty cache
pipeline           none                    128,076     54 s   pass
pipeline           FIX_R1                  72          0 s    entry taken twice
pipeline           FIX_R2A (every cycle)   146,834     77 s   does not drain once requests stop
pipeline           FIX_R2B (quota)         634         0 s    quota exceeded
pipeline           FIX_R8                  73          0 s    request linked behind a completed entry
pipeline           FIX_C3                  1,453       0 s    entry taken twice
=================  ======================  ==========  =====  ==================================================

The counterexamples, in short:

- FIX_R3. A ReadShared times out before any response and the entry is freed.
  The next ReadShared to the line snoops while the first snoop is still out.
- FIX_R4. A WriteUniqueFull has its AXI write out when ``rst_mem_n`` is
  asserted. The write is dropped and completed with an error, so memory never
  gets the bytes.
- FIX_R6. A requester holds the line UD and another sends WriteUniqueFull.
  DBIDResp goes out after the four responses but before the forwarded beats.
  The merged line is written and the entry completes, and the old beats then
  arrive. Had they arrived before the W read-out, they would have overwritten
  the requester's bytes.
- FIX_R7. Requester 1 holds the line UD, and requester 2's ReadShared gets the
  forwarded line while the write-back is issued. The entry is freed at
  CompAck, and requester 0's ReadShared starts on the line before BRESP.
- FIX_C1. A requester holds the line UD after a store. Another requester's
  CleanUnique, queued since it was SC, snoops it and gets the dirty line,
  which is dropped.
- FIX_C2. A requester holds the line UD. WriteUniquePtl of the first half
  takes the forwarded line, but the strobes carry only the requester's half.
- FIX_R1. Two requests of requester 1 reach P2 in consecutive cycles and both
  take entry 0.
- FIX_R2A. Requester 0 (quota 1) has its second request in P2 in the cycle its
  only entry completes, so it is retried on the old flags. Grants go out only
  on frees, so once other traffic stops no grant comes.
- FIX_R2B. Requester 0 at its quota of 1 has a retried request and is granted
  a free entry, so it holds two.
- FIX_R8. Requester 1's second request is in P2 in the cycle its first, entry
  0 on the same line, completes. It links behind entry 0 and never starts.
- FIX_C3. Requester 0 (quota 1) is retried in the cycle its only entry frees.
  In the next cycle the grant reserves a free entry for it, chosen from the
  table as it stands, while requester 1's request in P2 takes the same entry
  from the registered list.

The models did not find a fault beyond those of the design review and the
second reading. With failed requesters that go on storing, requesting and
answering snoops that leave them out, the message model finds no lost store,
no second owner and no stale copy outside a failed requester's SC copy under
the rules of the interface, section Snoop timeout. Writing them and the reference model decided four details that
the RTL follows:

- a grant is an allocation ahead of P2 in the same cycle,
- a first-try request is retried when its own requester gets a grant in that
  cycle,
- an entry freed in cycle t becomes a candidate in cycle t+2,
- a snoop timeout compares the elapsed count with the register's current
  value.

Reference model
~~~~~~~~~~~~~~~

``model/hn_ref.py`` is a transaction-level model of the home node as the
interface defines it, in Python with the standard library only. It takes the
flits that reach the home node (requests, snoop responses, forwarded and
written data, CompAck, AXI read data and write responses, resets, and ticks
of time for the timeout) and produces what the home node sends. It allocates
the lowest free unreserved entry. A testbench should not rely on that choice
and should take the entry index from ``dbid``. It keeps the order of the
outputs, not their cycles. Forwarded beats go to the requester in order as
they arrive, so a CompData output carries the beats sent together in its
``beats`` field, and it can come before the last snoop response.

Its self-test, ``python3 model/hn_ref.py --selftest``, replays the traces
``tests/cases/model_*.trace``. A trace is a list of input lines and
``expect`` lines. Each ``expect`` takes the oldest output on its channel and
compares the fields it names, and every output must be expected. For example:

.. code-block:: text

   req 0 ReadShared txnid=5 addr=0x1000
   expect snoop op=SnpShared txnid=0 addr=40 awaited=0,1,2,3
   snoop_rsp 0 entry=0 resp=I
   ...
   expect ar id=0 addr=1000
   rdata id=0 line=11
   expect txdat 0 txnid=5 dbid=0 resp=SC err=OK line=11

A line value such as ``33/0-3=ab`` means every byte 0x33 except bytes 0 to 3,
which are 0xab. To show that the comparison can fail, the self-test replays
every trace a second time with its first expectation changed and requires a
mismatch. The fourteen traces cover clean and forwarded reads, forwarded
beats ahead of the responses and cut off by the timeout, the write-back
order, the WriteUniquePtl merge, CleanUnique with a dirty line, retry and
grants with a full tracker, the snoop timeout, the refused requests of a
failed requester, its dirty line taken in time and late, the refused
WriteUnique, the memory reset, WriteBackFull with invalid data, and the error
flags.


Memories
--------

The design uses eight single-port SRAM macros of the kit.

================================  =====  ============  ==================================================
Macro                             Count  Size (um)     Use
================================  =====  ============  ==================================================
RM_IHPSG13_1P_256x48_c2_bm_bist   6      596 x 119     Data buffer, two banks, each three macros wide
RM_IHPSG13_1P_64x64_c2_bm_bist    2      784 x 64      Context. Macro A holds request attributes, macro B
                                                       the byte mask of the entry's inbound line
================================  =====  ============  ==================================================

Data buffer
~~~~~~~~~~~

A bank is three macros side by side, 144 bits wide (128 data bits and 16
parity bits). Each entry owns an inbound line (from a requester or from
memory) and an outbound line, so a bank has 4 x ``TRACKER_DEPTH`` rows. The
bank is beat bit 0, and the row is {entry, inbound/outbound slot, beat bit 1}.
At 48 entries this is 192 of the 256 rows.

The buffer takes one write beat and one read beat every cycle, because a line
moves in beat order and consecutive beats fall on different banks. The beat of
the cycle is chosen from the heads of the source queues (forwarded data, the
AXI R register and the four ports' write data) into a write stage, and only
for a bank whose queue will have room in the next cycle. In the next cycle the
staged beat is checked against its entry, written or queued, and reported to
the entry, so no entry or macro input waits on the choice itself. The choice
sees each bank's room from registers and from the row compares of the
registered read command, never from the read decision. The write stage loads
only the control fields. The 144 data bits are taken in the write cycle by a
registered one-hot pick from the source queues, which still show the payload
of the head they gave up in the previous cycle. A beat from memory waits for
room in both banks, because its beat number is known late. When a
write and a read meet on one bank, the read goes first and the write waits in
a two-entry queue of that bank. A read that finds its beat in the queue takes
it from there. Two entries are enough, because the next write beat goes to
the other bank and the waiting beat is written in the following cycle.

Beats are written with bit masks (a byte enable covers its 8 data bits and
its parity bit), which is how partial writes are merged. Parity is carried
unchanged from the source to the destination and checked at every read-out,
on every byte for a line going to a requester and on the written bytes for a
line going to memory (R9). The unwritten bytes of a partial line hold whatever
the SRAM held, including random data after power-up.

Context macros
~~~~~~~~~~~~~~

Macro A is written at allocation, for requests that move data only (reads,
writes and write-backs, not CleanUnique, Evict or CfgWrite), and read once
when the entry issues to memory. Requester, TxnID, state and every other
field that a completion needs stay in tracker flops, so no response waits for
a context read (R12). Macro B is written with each write beat of a partial
line and read once before the memory write. Full lines do not use it, since
the full-line flag stands for the mask.

Each macro has one port, and its writes take priority. Macro B is written a
cycle after the buffer has checked the beat against its entry, from
registers, so a read of macro B is granted within two cycles. Its reads still find
free cycles, because memory-bound transactions finish no faster than AXI
carries them. The R and W channels each move one beat per ``clk_mem`` cycle,
which is at most 0.19 lines per ``clk_core`` cycle each way. A memory-bound
line costs macro A one write and one read, so macro A is busy in at most 75%
of the cycles over any stretch longer than it takes to fill the tracker, and
in a burst of allocations the memory reads wait at most as many cycles as the
tracker has entries. Dataless requests, such as CleanUnique at full rate,
leave both macros idle (C4).

SRAM timing
~~~~~~~~~~~

The macros' clock-to-output time at the slow corner is 5.5 ns (5.57 ns for
the largest load in the kit's Liberty). Every macro output therefore goes
straight into a flop beside its pins, and the data move on in the next cycle.

The input hold times are large. At the slow corner, with 0.19 ns of clock
slew and 0.11 ns of signal slew, they are 1.04 ns on data and mask, 0.92 ns
on address and 0.45 ns on the enables. They rise with the clock slew, to
1.09 ns (data) and 1.06 ns (address) at 0.35 ns. At the fast corner they are
0.39 ns and 0.38 ns.
A flop beside the pins launches in about 0.3 to 0.45 ns at the slow corner,
so every input would miss hold by about 0.7 ns (R11).

We therefore place one delay cell (``sg13g2_dlygate4sd3_1``, about 0.55 to
0.75 ns at the slow corner at channel loads) on every macro input, in the pin
channel. The hold step then adds a second one wherever placed timing still
fails at either corner. With 107 inputs on each buffer macro and 137 on each
context macro this is 916 cells, about 15,000 um2. The setup side can afford
them, because the enables need 0.97 ns of setup and the data and address
inputs less than zero, which leaves more than 5 ns of the period for the
logic before the delay cell. The fallback is to launch the macro inputs on the
falling edge, which gives 3.75 ns of hold margin but halves the time for the
logic that drives the inputs.


Clocks
------

============  ======  ==================================
Clock         Period  Drives
============  ======  ==================================
``clk_core``  7.5 ns  Everything but the memory side
``clk_mem``   10 ns   Memory side of the bridge
============  ======  ==================================

The clocks are asynchronous to each other. ``clk_mem`` clocks only the memory
side of the five FIFOs and the AXI master. Every crossing is inside the
bridge. The FIFO pointers cross in Gray code through two-flop synchronizers,
and so do the two flags of the reset handshake (the memory side's ready and
the core side's waiting), the reset levels and the memory side's AXI failure
flag. That flag is set as a B or R beat that is not OKAY is accepted at the
pins and is reset by the core reset alone, so ``err_axi`` never waits for the
beat to leave its FIFO. Each crossing is bounded by ``set_max_delay`` of one
``clk_core`` period (7.5 ns) with hold ignored, and FIFO rows are read in the
other domain only under a synchronized pointer. The R and B words leave the
core end of their FIFOs into a core register through the read mux alone, so a
FIFO row reaches a ``clk_core`` flop well within that bound. In shift mode both clocks run
at 40 ns (25 MHz).

The FIFO depths follow from the pointer round trip, which is about three
cycles of each clock (two synchronizer flops and one register), about 53 ns.

======  =====  ====================================================================
FIFO    Depth  Reason
======  =====  ====================================================================
AW, AR  4      One command a line, and a line takes four ``clk_mem`` cycles on its
               data channel. Two commands cover the round trip, four leave margin
W       8      The memory side drains one beat every 10 ns, about five over the
               round trip, so eight keep W streaming behind a backlog
R       8      Filled every 10 ns and emptied every 7.5 ns, so it fills only when
               the core side stalls, and then holds two lines
B       4      One response a line
======  =====  ====================================================================

Registers are clock-gated with the kit's integrated gate ``sg13g2_slgcp_1``
behind ``hn_clock_gate``, for wide registers that load rarely (entry fields,
queue slots, FIFO rows). Its scan enable input is driven by ``scan_en``, so
every gated flop is clocked while shifting.

Each clock has a tree of ``sg13g2_buf_8`` leaves and branches (at most eight
sinks a buffer, the kit's fanout limit) for its registers and clock gates. The
SRAM clock pins are not left to the tree builder, which put them on one tree
with the clock gates and drew its wires across the macro column. Each SRAM
clock pin has a buffer of its own beside the pin, fed from the register-tree
net nearest to it, so that the SRAM is clocked with the registers around it
and its clock wire stays in its pin channel (runs P13 and R5: the
SRAM clocks on the routed estimate spread 0.33 ns instead of 1.56 ns).

The builder holds its leaves to eight sinks but not its inner levels, and
each of ports 1 and 3's txdat trees had two buffers that drove 16. The
clock-tree stage gives such a buffer copies on the same input net and shares
out its loads, so every sink keeps the same number of stages from the root
(run P15, run T1). A buffer that drives sinks shares them out by pin channel
and by the area outside the column as well, and each copy stands at the
centre of its share, so that no leaf net leaves a channel. Inner nets are
shared out by position, with the copies beside their driver. The split adds
loads to the net above, so it repeats up the tree until no clock net has more
than eight (run E13: 135 copies, clock nets that leave a channel down from 114
to 54).

A gate whose registers lie in several channels, or across 1,000 um of the
tracker, would otherwise drive one tree over all of them and sit 1.6 ns ahead
of its registers, which its enable path pays. Before the placement repairs,
such a gate gets a copy for every 400 um square that holds eight or more of its
registers, placed among them and wired to the gate's clock, enable and scan
enable, so every copy passes the same edges (run P14: 146 copies of 73 gates,
setup after the tree -1.33 ns instead of -2.42 ns before repair). The
registers in a pin channel get a copy of their own whatever their number,
because a gated net between two channels has to leave by the mouths and turn
round the macros. On E7's placement 38 gated nets joined a channel to
somewhere else, and 17 did with the channel copies, each of them through one
or two registers at a channel's edge (run record P18).

The tree builder puts a buffer every 300 um along its long branches. Between
two such buffers the wire adds about 4 ps at the layer RC, so the tree's
delay is in its buffers, and fewer of them give a shorter and less variable
insertion delay. Against 100 um, E7's register tree lost eight of its 17
buffers on the longest path, the latest clock pin came 0.7 ns earlier at the
slow corner (4.01 ns), and the tree's hold repair needed 3,200 buffers
instead of 3,936 (run T2). The inner buffers then drive more than eight, and
get the copies above (110 on that placement).

Stage margins
~~~~~~~~~~~~~

The flow predicts the routed slack at every stage. The margin is 8% of the
period at placement (0.6 ns at ``clk_core``, 0.8 ns at ``clk_mem``) and 4%
after the clock tree (0.3 ns and 0.4 ns). On the 500 worst endpoints the
routed slack must be no worse than each stage's estimate less its margin. A
path that closes at placement with less than 0.6 ns is therefore not closed
yet.

Port budgets
~~~~~~~~~~~~

The far side of each interface takes the stated part of the period, so the
home node keeps the rest for its own input or output path, less the setup
uncertainty.

==========================  =========  =================  =============
Ports                       Clock      External delay     Left inside
==========================  =========  =================  =============
``rn*`` (request ports)     clk_core   4.1 ns             3.175 ns
``snp_*`` (snoop bus)       clk_core   3.4 ns             3.875 ns
``axi_*``                   clk_mem    4.0 ns             5.7 ns
``err_*``                   clk_core   4.1 ns (output)    3.175 ns
==========================  =========  =================  =============

3.175 ns must hold the clock insertion delay to the port flop, its
clock-to-output time (about 0.45 ns at the slow corner) and the wire to the
pin. Every input therefore goes straight into a flop and every output comes
straight from one, and the port flops sit beside their pins. The budgets are
measured against the mean clock arrival at the port registers.


Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain (``hn_reset_sync``). In test mode the
synchronizers are bypassed, so the raw pin drives the flops.

``rst_core_n`` is the interconnect reset. It resets the core side and, with
it, the requesters' link layers. While it is low no credit is given, no flit
is taken and every ``flitv`` is low. The memory side is not reset. It finishes
any write burst that it has started with zero strobes, accepts and drops R and
B for every transaction still outstanding, and issues nothing new until they
are all answered. The memory side learns of the core reset through its own
copy of ``rst_core_n``, synchronized into ``clk_mem`` with asynchronous
assertion, so a pulse of any length is seen there.

``rst_mem_n`` resets the memory side alone. While it is low the AXI master
drives every valid and ready low. The core side sees the memory side's ready
flag fall, completes the reads that had gone toward memory with NDERR, keeps
the writes and issues them again afterwards. The ready flag rises again only
after the core side has answered the handshake, so the core side cannot miss a
short memory reset. A FIFO is emptied at both ends when either reset is
asserted.

Inside the core side the synchronized reset is copied into 16 region flops
(a port, the tracker, a quarter of its entries, the data buffer and so on),
each clocked by ``clk_core`` and bypassed by a mux to ``core_rst_n`` in test
mode. The release of a region must reach all of its flops within one period,
less the recovery time (0.48 ns at the slow corner) and the clock skew, and
the data buffer's region alone has 1,593 flops. The flow therefore builds a
release tree on every net that drives more than eight reset pins, from the
global placement and before any repair. The loads are split by position into
groups of at most eight, the kit's fanout limit, with an ``sg13g2_buf_2`` at
the centre of each group, and the groups are gathered the same way, with
``sg13g2_buf_8``, up to one root buffer beside the region's mux. Every flop of
a region is then the same number of stages from its region flop (four for the
data buffer, three or four elsewhere). The tree's nets and buffers are marked
dont_touch in the database, so the repairs of the placement and clock-tree
stages keep them as built. The routing stage takes the marks off, so that its
repairs, the antenna diodes and the ECO stage can reach the tree's nets.
Removal at the fast corner is the closer check,
because the data buffer's gated registers are clocked up to 1.25 ns after
their region flop there, while the tree itself takes about 0.6 ns.

Minimum length
~~~~~~~~~~~~~~

The interface asks for each reset to be held for at least 4 cycles of
``clk_core`` and 4 of ``clk_mem`` with both clocks running, which is 40 ns in
functional mode and 160 ns in shift mode. We derive it from what must see the
reset level itself rather than a stretched copy of it.

- In functional mode each domain catches the other's reset with an
  asynchronous assert, so the design by itself needs no minimum.
- In test mode the synchronizers are bypassed. The memory side's copy of
  ``rst_core_n`` then reaches a two-flop synchronizer directly, which must
  sample it low at one ``clk_mem`` edge at least, so the pulse must be longer
  than one ``clk_mem`` period (40 ns in shift).
- The requesters' link layers reset with ``rst_core_n``. We assume a
  two-flop synchronizer and one register stage there, as in our own design.
  Allowing one more cycle for the edge at which the pulse begins, that gives
  four cycles of the clock that the reset must clear.

Four cycles of each clock covers all three with margin, and the testbench
tests both resets at exactly that length, alone and together. After release
the core side is out of reset three ``clk_core`` edges later (two
synchronizer stages and one stage of the reset fanout) and returns its
credits one a cycle, so a request may arrive in the cycle after the first
credit has been sampled.


Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` and its variants). There are
eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 25 MHz with
``scan_en`` and ``test_mode`` high. No chain mixes the two clocks, no chain
ends on the first stage of a synchronizer, and the chain lengths within one
clock domain differ by at most 10%. The flow stitches the chains after global
placement, and ``scan_out`` is driven low in the RTL until then.

The chain order follows the clock tree. Within a domain the flops are grouped
by the net on their clock pin at stitching time, which is a clock gate's
output or, for ungated flops, the root clock. Each group is split again by pin
channel and by 400 um square, in the same way as the placement stage copies a
clock gate, so that a later copy takes whole groups. The groups are visited in
serpentine order of their centres, the flops of each group in serpentine order
by location, and the result is cut into chains of equal length. We do this
because the gated branches reach their flops up to about 1 ns apart, and a
shift path from an early branch into a late one misses hold (run R6: 503
endpoints at the slow corner, -0.83 ns, at scan inputs behind the data
buffer's gated clocks). The root clock's flops cover the whole core, so they
are cut into squares like any other group and stitched among the gated groups
around them rather than in one pass across the die. On run E7's placement 377
of the 17,860 shift paths join two clock nets (11,989 with a single order by
location), and 393 after the gates are copied. The price is scan wire, 730 mm
against 347 mm, because the groups of one register file overlap on the die and
each is swept on its own.

About 11,000 flops are in ``clk_core`` and 2,000 in ``clk_mem`` (estimates
from the size table). We plan seven chains in ``clk_core`` and one in
``clk_mem``, each of about 1,600 to 2,000 flops. The flow sets the split from
the synthesized netlist's counts. One shift of the longest chain then takes
about 80 us.

In test mode the reset synchronizers are bypassed, so the tester controls the
reset of every flop directly. The clock gates pass the clock whenever
``scan_en`` is high.


Throughput and latency
----------------------

Snoop latency
~~~~~~~~~~~~~

A request sampled at edge n is in the ``rxreq`` queue at n (P0). The arbiter
registers it at n+1 (P1), the tracker writes its entry at n+2 (P2), and the
snoop selection loads the snoop flit into its output register at n+3 (P3),
because the new entry goes straight out when the snoop bus is idle. The
requesters sample the flit at n+4 (P4). The requirement is at most 5, so one
cycle is spare.

Forward latency
~~~~~~~~~~~~~~~

A forwarded beat sampled on ``snp_rxdat`` at edge m, before or after the
snoop responses, is chosen for the buffer's write stage at m+1, written into
its bank at m+2 and read at m+3.
The macro output is captured in the flop beside the macro at m+4, and the
beat is driven onto ``txdat`` from its output register at m+5. The requester
samples it at m+6, which is the requirement, so no cycle is spare. The read at
m+3 cannot collide with a write of the same line, because the next beat of the
line goes to the other bank.

Sustained rates
~~~~~~~~~~~~~~~

P1 picks one request and P2 decides on one request every cycle, and neither
waits for anything but the four queue heads. With dataless requests to
distinct lines from all four ports, every request is accepted without a retry
as long as entries free as fast as they are taken. A dataless request lives
from P2 until its completion or CompAck, 10 to 15 cycles when the requesters
answer at once, so 10 to 15 of the 24 entries are in use, and each requester
holds 3 or 4 of its quota of 6. No request is retried, and one is accepted
every cycle.

ReadUnique to lines that another requester holds dirty moves one beat in
(forwarded) and one beat out (``txdat``) every cycle, because each beat's
write and read fall on alternate banks.

Queue depths
~~~~~~~~~~~~

Each receive queue has 4 slots, and the home node gives 4 link credits on each
channel after reset. The depth comes from the credit round trip. When P1 takes
a queue head at edge e, ``lcrdv`` is driven from a register during the next
cycle and sampled by the requester at e+1. The requester can send the next
flit from its output register at e+2, and we sample it at e+3. Four slots keep
one flit a cycle flowing from a port that is picked every cycle.


Floorplan
---------

Outline
~~~~~~~

We size the outline from area. About 13,000 scan flops (63.5 um2 each),
17,000 other cells and 7,500 buffers, hold delay cells and tie cells make
about 1,100,000 um2 of standard cells. The macros add 526,000 um2 (six of
70,850 um2 and two of 50,490 um2). At 56% utilization the core needs

   (1,100,000 + 526,000) / 0.56 = 2,904,000 um2,

which at 1.4:1 is about 1,440 um wide and 2,016 um high. The request ports go
on the long west edge, so the die is taller than wide. We round this up to a
first outline of about 1,470 by 2,060 um, which leaves about 4% for the error
of the estimate and the core margin. Utilization is the standard-cell area
without fill plus the macro area, over the core, on the final layout. These
figures are estimates from the size table and the macros' abstract views. The
floorplan script sizes the outline from the synthesized area, with an
allowance for the cells that later stages add, and the outline is set again
at RTL freeze from the measured area.

Regions
~~~~~~~

The floorplan follows the data flow. Requests enter on the west, snoops leave
on the north, memory traffic leaves on the east, and everything passes the
data buffer in the middle.

===========================  ===============================================================
Region                       Place
===========================  ===============================================================
Ports                        West strip, about 0.2 of the width. Each port sits in the
                             quarter of the height beside its pins, port 0 at the north
Snoop unit                   North band under the snoop pins
Tracker, arbiter, retry,     Centre, between the snoop band and the macro column
config
Macro column                 Centre, from the south edge up to about 0.58 of the height
AXI bridge                   East strip, about 0.2 of the width, FIFOs and memory side
                             beside the AXI pins
Clock, reset, scan, errors   South edge, ``clk_core`` beside the port strip, ``clk_mem``
                             under the AXI strip
===========================  ===============================================================

The floorplan below is drawn on the outline frozen with the RTL (section RTL
freeze): a core of 1,802 by 2,525 um in a die of 1,814 by 2,540 um.

The macro column is a stack of facing pairs. The macros have their signal pins
on one long edge, so the lower macro of each pair is mirrored about the x axis
and both face one pin channel. At the bottom the two context macros face each
other (channel 0). Above them three pairs of buffer macros face each other,
bank 0 below and bank 1 above in each pair, and channel k + 1 holds bits 48k
to 48k+47 of both banks. The column rises from the south edge of the core to
0.58 of its height, 1,465 um. Of that, the macros take 841 um and the three
gaps between the backs of the pairs 23 um, which leaves four channels of
147 um.

The macros are not rotated, so their Metal4 supply pins stay upright and the
Metal5 straps cross them. The macros block Metal1 to Metal4, and the global
router gives no upright capacity over them. A net with pins in two channels,
or in a channel and above the column, must therefore leave by a channel mouth
and turn round the column, and one that is routed across a macro shorts. A
strip of 100 um on each side of the buffer macros is kept free of cells, so
that such nets find upright tracks beside the column (run P14). Above the top
end of each strip, a band 80 um high and 50 um wider than the strip on each
side is kept free of cells too, because the nets that leave the strips for the
logic above turn there (run R16).

Pin channels
~~~~~~~~~~~~

The column does not route yet. The netlist as the global placer leaves it
routes with an overflow of 106, but the repairs after placement brought it to
2,129 and the clock tree to 5,520 (E4, run P15). Most of it lies over the
macros, on about 110 nets with pins on two sides of a macro: repair_design's
wire and fanout buffers, the data buffer's gated clock trees and a few logic
nets. In E4's placement the channels held about 2,500 cells each, and 583
nets had pins in two or more channels.

We tried to make every channel self-contained. The flow can hold each channel
to the cells that serve its own two macros (settings ``CHANNEL_DEPTH``,
``CONTEXT_CHANNEL_DEPTH``, ``CHANNEL_MARGIN``), found by walking the netlist
from the macro pins through nets of at most 16 loads. A cell within the depth
of one channel joins it unless another channel reaches it within two more
nets. Before global placement the members are held in their channels, which
are blocked for every other cell, and afterwards each channel is an exclusive
region. A cell that a later stage adds joins a channel only when it stands in
it and every load it drives lies in it.

The rule moves the data buffer's shared logic (bank addresses and enables,
write selects, read muxes and parity) out of the column, and every one of its
nets then has to enter a channel through a mouth or cross the column. A mouth
carries only Metal3 and Metal5, the two horizontal layers. The table counts
the nets that leave each channel of candidate C by the mouth that faces the
middle of their pins outside it, on its globally placed database, against the
tracks of each mouth after the global router's adjustment of 0.5 on Metal3
and 0.15 on Metal5. The flow prints the same table for every run that uses
the rule (report channel_groups.txt).

=========  ========  ===========  ===========  ======================  ===========
Channel    Rows      Nets, west   Nets, east   Tracks in each mouth    Usable in
           (um)      mouth        mouth        (Metal3, Metal5)        each mouth
=========  ========  ===========  ===========  ======================  ===========
0          193       251          522          460, 460                621
1          117       250          219          280, 280                378
2          117       249          219          280, 280                378
3          121       328          171          289, 289                390
=========  ========  ===========  ===========  ======================  ===========

Each mouth holds its own nets, but the nets between the western and the
eastern shared logic and the buffers that the repairs put on the straight line
across the column do not fit. Global routing of the candidates overflowed
by 14,700 to 54,000 against E4's 2,129 to 5,520, and placement lost 1.4 to
6 ns of setup, so the rule is off and the column is as in E4 (run P15).

Two other floorplans were tried at global route (run record P18). With the
column against the east edge of the core (setting ``MACRO_COLUMN_SIDE``), the
core west of it is one region, but every channel then leaves by its west
mouth alone, and the cells that serve a channel are placed straight above it:
overflow after placement was 12,148. A column raised to 0.66 of the core gave
channels of 200 um, which drew more logic into them, and 5,087. Macros along
the core's edges were not tried, because the north and south edges offer
3,604 um for 5,148 um of long sides, and a rotated macro would turn its
Metal4 supply pins along the Metal5 straps.

The cause that could be removed lies in the repairs. repair_design puts its
wire buffers on the straight line between a driver and its loads, and where
that line crosses the column the legaliser drops them into a channel. In
E11's placement 189 wire buffers stood in channels with no pin neighbour
there. Before every legalisation the flow moves each cell that has no pin
neighbour in its channel or on the channel's macros to the nearest place
beside the column, outside the strips, or above it (setting
``CHANNEL_PASS_CLEAR``). Clock-tree cells stay. On E11's placement this moved
217 cells and took overflow from 2,368 to 705 with setup unchanged (run E12).

Pins and layers
~~~~~~~~~~~~~~~

==========================================  =======  ===================
Pins                                        Edge     Layers
==========================================  =======  ===================
``rn0_`` to ``rn3_``, port 0 at the north   West     Metal3
``snp_``                                    North    Metal2, Metal4
``axi_``                                    East     Metal3
``clk_``, ``rst_``, ``scan_``,              South    Metal2, Metal4
``test_mode``, ``err_``
==========================================  =======  ===================

The four request ports have about 2,000 pins, one port in each quarter of
the west edge. The flow can put them on Metal3 and Metal5 in turn over a part
of the edge (settings ``PIN_WEST_LAYERS`` and ``PORT_PIN_SPAN``), so that the
request arbiter's gather of the four ports' flits, which E4's worst path ran
through (run P14), is shorter. The candidates of run P15 put them in the
north half, a pin every three tracks on each layer, but they were judged only
together with the channel rule.

Signals route on Metal2 to Metal5, with Metal1 inside the cells. The power
grid is Metal1 rails along the rows, TopMetal1 straps across the die, which
are the block's supply pins (``VDD`` and ``VSS``), and Metal5 straps over the
macros, which cross the macros' upright Metal4 supply pins. The rails climb to
TopMetal1 through via stacks. Metal5 straps along the rails would leave rows
without a via stack, so outside the macros Metal5 is left to signals. Nothing
is drawn on TopMetal2, which belongs to the chip.


Sizes
-----

==========================================  ============  ============
Unit                                        Cells (est.)  Flops (est.)
==========================================  ============  ============
Four ports                                  7,600         4,400
Tracker at 32 entries, arbiter, retry,      10,700        3,300
config
Snoop unit                                  1,400         450
Data buffer and context control             3,800         1,300
Responses                                   1,200         250
AXI bridge                                  5,500         3,300
Total                                       30,200        13,000
==========================================  ============  ============

The instance count is that of the synthesized netlist without buffers and tie
cells (the sign-off figure ``logic_cells``). Clock-tree, fanout and hold
buffers, the SRAM hold delay cells and the tie cells come later. They are
about 7,500 more (R10), and they count in the area and the outline but not in
the 31,000. The fanout trees alone are large, because IHP's fanout limit of 8
needs about 5,600 buffers for the clock, scan-enable and reset nets of 13,000
flops.

The plan expected the tracker depth to move the count by about 330 cells and
100 flops an entry, and ``TRACKER_DEPTH`` to be set within 24 to 48 from the
first synthesis so as to come nearest 31,000 instances. The per-cycle rates do
not change with the depth.

The first synthesis of the full design measured far more. At 32 entries it
gave 79,104 logic cells and 16,902 flops (run S1), and after the first round
of area work 72,687 at 32 entries and 61,992 at 24 (run S2). An entry costs
about 1,100 cells, more than three times the estimate, because each entry
decodes the shared event buses itself. The depth that comes nearest 31,000 is
therefore the smallest allowed, and ``TRACKER_DEPTH`` is 24, which gives a
default quota of 6 for each requester. The outline is set from the measured
area, so it is larger than the plan's first outline (run P2).

The frozen RTL's 68,074 logic cells at a depth of 24 are the corrected planned
size. The plan's 31,000 assumed about 330 cells an entry, and the measured
entry is about 1,100 cells because each entry decodes the shared event buses
itself. No cell is added or removed to move the count.

The timing work since then has added registers in front of every broadcast,
and the netlist of commit a9883cb has 68,086 logic cells and 1,339,206 um2 of
cell area (run P9).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 801e459. From there an RTL change needs a reason
from a report, a review or a failing test, and the run record that gives it.
The frozen RTL synthesizes to 68,074 logic cells and 1,346,100 um2 of cell
area, 1,605,133 um2 once every flop is a scan flop (run R3). Scan, the clock
tree, repair and the SRAM hold cells added 23% more up to global routing
(run P10), so the outline allows 25%. With the 829 SRAM hold cells and
526,078 um2 of macros, 56% utilization gives a core of 1,802 by 2,525 um and a
die of 1,814 by 2,540 um, which is the outline of every run from R3 on.

Later RTL changes mend defects found by driving the pins, each with a test
that fails without its mend (design review, C7 and C8). The mended RTL
synthesizes to 74,048 logic cells and 1,419,984 um2 of cell area (run R15).
Sized from that area the die would exceed the sign-off goal of 4,620,000 um2,
so the core keeps the frozen outline (``FROZEN_CORE``) and the planned
utilization rises to 58.2%.

A depth of 24 to 48 keeps the sizes above valid. The entry index needs 6 bits
(AXI IDs and dbid), the buffer needs at most 192 of its 256 rows, and the
context macros at most 48 of their 64 rows.


Technology set-up
-----------------

Every stage of the flow reads one technology set-up, which
``flow/tech/generate.py`` writes into build/tech from the installed kit at
the start of each build. It reads the kit's technology and cell LEF, the
standard-cell Liberty of three corners and the views of the two SRAM macros,
and it copies none of them into the repository. The set-up only takes cells
out of use. The LEF, GDS, SRAM views and extraction rules are used as the kit
ships them, so the kit's DRC and LVS decks and its extraction rules apply
unchanged. The set-up tightens no limit itself. The one tighter limit of the
flow, the 1.0 ns slew of the placement repair, is a flow setting of that
stage.

=========================  ==============================================  ===========================================
Part                       What the set-up does                            Why
=========================  ==============================================  ===========================================
Standard-cell Liberty      Copies each corner's file and marks 11 more     No latch may come out of synthesis, and
                           cells ``dont_use``: five latches and six        the design has no shared bus. A diff
                           tri-state drivers                               against the kit shows only the 11 added
                                                                           ``dont_use : true`` lines
Don't-use list             Names 16 cells for synthesis and for            The kit's Liberty already marks five of
                           ``set_dont_use`` in every stage                 them (``sg13g2_sdfbbp_1``, both clock
                                                                           gates, ``sg13g2_sighold``, the diode)
SRAM Liberty and LEF       Used as the kit ships them                      The design takes the macros as they are
Corners                    slow 1.08 V 125 C, typ 1.20 V 25 C and fast     The kit's SRAM views exist only at
                           1.32 V -40 C for the cells; the SRAMs' fast     -55 C at the fast supply, so the fast
                           view is at 1.32 V -55 C                         corner pairs the nearest two views
Routing tracks             Preferred-direction tracks at the kit's pitch   The router's grid, not a rule. The kit's
                           and offset (0.48 um on the vertical Metal2 and  spacing rules are checked on every wire
                           Metal4, 0.42 um on the horizontal Metal1,       as before
                           Metal3 and Metal5). The other direction takes
                           the other orientation's pitch, so every lower
                           metal shares one grid with the 0.48 um site
Layer RC                   ``set_layer_rc`` from flow/tech/layer_rc.tsv,   Estimates before extraction only. The
                           and Metal2 to Metal3 for signal estimates,      correlation with the extraction is a
                           Metal4 to Metal5 for clocks                     committed report of its own
Cell roles                 Clock-tree, root, hold, tie, fill and scan      Each entry with its reason in
                           flop lists                                      ``flow/tech/cell_lists.py``
=========================  ==============================================  ===========================================

The generator fails when a kit file is missing, when a listed cell is not in
a corner's Liberty, when a fill cell has no LEF and when the vertical track
pitch differs from the site width.

Two lists state a plan rather than bind a tool. The hold list is not passed
to the hold repair of the clock-tree stage, which chooses among all usable
buffers and delay cells (in run E4 it used 3,395 ``sg13g2_dlygate4sd3_1``
and one ``sg13g2_buf_1``), and the SRAM input hold step takes its cell from
``HOLD_CELL``. The clock-tree builder keeps to its list for the tree
buffers, but it adds balancing loads of its own choice (run E4: 1,238
inverters and 142 buffers on the clock nets, with their outputs left open).


Sign-off targets
----------------

===============================================  ===========================================
Target                                           Value
===============================================  ===========================================
``clk_core``                                     133 MHz at slow, 1.08 V, 125 C, with OCV,
                                                 hold also at fast
``clk_mem``                                      100 MHz, asynchronous to ``clk_core``
Scan shift                                       25 MHz
Setup uncertainty                                225 ps (core), 300 ps (memory)
Hold uncertainty                                 50 ps
OCV                                              5% early and late on cells and nets
Input and output delay                           By port group, in section Port budgets
Modes                                            ``func`` and ``shift``
Outline                                          Rectangle, 1.4:1, taller than wide
Utilization                                      56%
Signal layers                                    Metal1 to Metal5
Grid                                             Metal5 and TopMetal1, nothing on TopMetal2
Static IR drop                                   3% per rail
Layer RC                                         Pre-route values within 5% of extraction on
                                                 every layer
Net delay                                        Estimated delay of the 1,000 longest nets
                                                 within 5% of extracted on average, 10% on
                                                 95% of them
Stage margins                                    8% of the period at placement, 4% after the
                                                 clock tree
Snoop latency (``snoop_latency``)                at most 5 cycles
Forward latency (``forward_latency``)            at most 6 cycles
Requests (``req_per_kcycle``)                    at least 995 per 1,000 cycles
Beats (``beats_per_kcycle``)                     at least 995 per 1,000 cycles
Logic cells                                      about 31,000 without buffers and ties
===============================================  ===========================================

The sign-off command measures timing, IR drop, layers and the bench figures.
Utilization, skew and insertion delay, the layer RC correlation and the stage
margins are measured by the project's own scripts.
