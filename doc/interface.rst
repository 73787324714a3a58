Merced-HN interface
===================

Merced-HN is the home node of the safety MCU interconnect. Four caching
requesters send it requests, it orders every access to one 64-byte line,
snoops the caches on a shared snoop bus, and reads and writes memory through a
128-bit AXI4 master. This page gives everything that can be seen at the pins,
fully enough to build a testbench from it. All names are from the home node's
side: ``rx`` channels come in, ``tx`` channels go out.

The top module is ``merced_hn`` with one parameter, ``TRACKER_DEPTH``
(default 24, allowed 24 to 48). Everything except the AXI port, ``clk_mem``
and ``rst_mem_n`` is in the ``clk_core`` domain.

Ports
-----

Requester ports
~~~~~~~~~~~~~~~

Requester ``n`` (0 to 3) has the prefix ``rn<n>_``. Ports 0 and 1 are the
two lockstep CPU pairs, port 2 is the DMA engine and port 3 the safety island.

======================  ===  =====  ==========================================
Signal                  Dir  Width  Meaning
======================  ===  =====  ==========================================
rn<n>_rxreq_flitv       in   1      request flit valid
rn<n>_rxreq_flit        in   66     request flit
rn<n>_rxreq_lcrdv       out  1      request link credit returned
rn<n>_txrsp_flitv       out  1      response flit valid
rn<n>_txrsp_flit        out  27     response flit
rn<n>_txrsp_lcrdv       in   1      response link credit from the requester
rn<n>_rxrsp_flitv       in   1      response flit valid (CompAck)
rn<n>_rxrsp_flit        in   27     response flit
rn<n>_rxrsp_lcrdv       out  1      response link credit returned
rn<n>_rxdat_flitv       in   1      write data flit valid
rn<n>_rxdat_flit        in   182    write data flit
rn<n>_rxdat_lcrdv       out  1      write data link credit returned
rn<n>_txdat_flitv       out  1      read data flit valid
rn<n>_txdat_flit        out  169    read data flit
rn<n>_txdat_lcrdv       in   1      read data link credit from the requester
======================  ===  =====  ==========================================

Snoop bus
~~~~~~~~~

The snoop channel is one broadcast to all four requesters. Each requester has
its own snoop response channel, and forwarded lines share one data channel.

=======================  ===  =====  =========================================
Signal                   Dir  Width  Meaning
=======================  ===  =====  =========================================
snp_txsnp_flitv          out  1      snoop flit valid, seen by all requesters
snp_txsnp_flit           out  42     snoop flit
snp_txsnp_lcrdv          in   4      snoop link credit, bit k from requester k
snp_rxrsp<k>_flitv       in   1      snoop response valid from requester k
snp_rxrsp<k>_flit        in   9      snoop response flit
snp_rxrsp<k>_lcrdv       out  1      snoop response link credit to requester k
snp_rxdat_flitv          in   1      forwarded data flit valid
snp_rxdat_flit           in   154    forwarded data flit
snp_rxdat_lcrdv          out  1      forwarded data link credit
=======================  ===  =====  =========================================

``<k>`` is 0 to 3. Forwarded data credits are shared: every requester sees
``snp_rxdat_lcrdv``, and the snooper that forwards a line must hold a credit
for each beat. The testbench's requester models hold one pool for the shared
channel and grant it in round-robin order.

AXI4 master
~~~~~~~~~~~

All AXI signals are synchronous to ``clk_mem``. Unlisted AXI4 signals are not
present (AxLOCK, AxQOS, AxREGION are taken as zero by the subordinate).

===============  ===  =====  ================================================
Signal           Dir  Width  Meaning
===============  ===  =====  ================================================
axi_awvalid      out  1
axi_awready      in   1
axi_awid         out  6      tracker entry index
axi_awaddr       out  40     line address, bits 5:0 zero
axi_awlen        out  8      always 3 (four beats)
axi_awsize       out  3      always 4 (16 bytes)
axi_awburst      out  2      always 1 (INCR)
axi_awcache      out  4      from the request's memory attributes
axi_awprot       out  3      from the request's protection field
axi_wvalid       out  1
axi_wready       in   1
axi_wdata        out  128
axi_wstrb        out  16
axi_wlast        out  1
axi_wuser        out  16     byte parity of ``axi_wdata``
axi_bvalid       in   1
axi_bready       out  1
axi_bid          in   6
axi_bresp        in   2
axi_arvalid      out  1
axi_arready      in   1
axi_arid         out  6      tracker entry index
axi_araddr       out  40     line address, bits 5:0 zero
axi_arlen        out  8      always 3
axi_arsize       out  3      always 4
axi_arburst      out  2      always 1
axi_arcache      out  4
axi_arprot       out  3
axi_rvalid       in   1
axi_rready       out  1
axi_rid          in   6
axi_rdata        in   128
axi_rresp        in   2
axi_rlast        in   1
axi_ruser        in   16     byte parity of ``axi_rdata``
===============  ===  =====  ================================================

Clocks, resets, test and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===============================================
Signal             Dir  Width  Meaning
=================  ===  =====  ===============================================
clk_core           in   1      core clock, 133 MHz (7.5 ns)
clk_mem            in   1      memory clock, 100 MHz (10 ns), asynchronous
rst_core_n         in   1      interconnect reset, active low
rst_mem_n          in   1      memory-side reset, active low
scan_en            in   1      scan shift enable
test_mode          in   1      test mode: reset synchronizers bypassed
scan_in            in   8      scan chain inputs
scan_out           out  8      scan chain outputs
err_snoop_timeout  out  1      sticky: a snoop timed out
err_parity         out  1      sticky: parity error at a buffer read-out
err_axi            out  1      sticky: an AXI response was not OKAY
err_protocol       out  1      sticky: a flit broke the rules below
=================  ===  =====  ===============================================

The error flags are registered in ``clk_core``, set for the rest of the
session once raised, and cleared only by ``rst_core_n``. ``err_axi`` is
raised at most 8 ``clk_core`` cycles after the failing B or R beat has been
accepted at the pins, however long the beat then waits inside the home
node.

In functional mode ``scan_en`` and ``test_mode`` are held low. ``scan_out``
is driven low in the RTL and connected to the chains by the flow.

Link layer
----------

Every channel is a flit channel with link credits, in the CHI manner. A sender
may send a flit (``flitv`` high for one cycle) only while it holds a credit for
that channel, and each flit uses one credit. The receiver returns a credit by
raising ``lcrdv`` for one cycle. A credit counter saturates at 15, and a sender
never holds more than 15 credits on one channel.

The home node's receive queues, and so the credits that it gives after reset,
are:

=========================  =======
Channel                    Credits
=========================  =======
rn<n>_rxreq                4
rn<n>_rxrsp                4
rn<n>_rxdat                4
snp_rxrsp<k>               4
snp_rxdat                  4
=========================  =======

After ``rst_core_n`` is released the home node returns these credits at one a
cycle on each channel. It takes a flit only when it gave a credit for it. A
flit that arrives without a credit is dropped and raises ``err_protocol``.

Write data beats that wait in several ports' ``rxdat`` queues are taken in
round-robin order, and the credit of a beat is returned when it is taken. Once
the oldest beat in a port's ``rxdat`` queue has waited four cycles since it was
sampled, at most 12 beats of other ports (three queues of four) are taken
before it.

The home node starts with no credits on ``txrsp``, ``txdat`` and ``txsnp``.
A requester gives between 1 and 15 credits on each. For the snoop channel the
home node counts each requester's credits apart and sends a snoop only while
it holds one from every requester that is not marked failed (see Snoop
timeout), spending one from each.

A response or data beat that waits for one requester's ``txrsp`` or
``txdat`` credit holds back a response or beat to another requester by at
most two cycles, and only in the cycles around that requester's credit
running out or coming back.

While ``rst_core_n`` is asserted the home node gives no credit, takes no flit
and drives every ``flitv`` low. A requester's link layer resets with
``rst_core_n`` and forgets the credits it held.

Flit formats
------------

Bit 0 is the least significant. Fields not listed do not exist.

Request flit (66 bits)
~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
5:0        opcode       see Request opcodes
17:6       txnid        the requester's transaction ID, returned in responses
57:18      addr         physical address. Bits 5:0 are zero except in
                        CfgWrite
58         allow_retry  1 for a first try, 0 for a request sent with a
                        protocol credit (PCrdGrant)
62:59      memattr      memory attributes, passed to AxCACHE
65:63      prot         protection, passed to AxPROT
=========  ===========  ======================================================

Response flit (27 bits)
~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
3:0        opcode       see Response opcodes
15:4       txnid        the request's txnid (for CompAck: the DBID)
21:16      dbid         tracker entry index given by the home node
24:22      resp         granted state: 0 I, 1 SC, 2 UC, 3 UD
26:25      resp_err     0 OK, 2 DERR (data error), 3 NDERR (non-data error)
=========  ===========  ======================================================

Read data flit, ``txdat`` (169 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
127:0      data         16 bytes of the line
143:128    parity       byte parity: bit i is the XOR of data byte i
145:144    dataid       beat number within the line (0 to 3)
157:146    txnid        the request's txnid
163:158    dbid         tracker entry index, to be sent back in CompAck
166:164    resp         granted state (as in the response flit)
168:167    resp_err     0 OK, 2 DERR, 3 NDERR
=========  ===========  ======================================================

All data flits are CompData. Beats of one line are sent in order 0 to 3, and
beats of different lines to one port may interleave.

Write data flit, ``rxdat`` (182 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
127:0      data
143:128    parity       byte parity, even (XOR of the byte)
159:144    be           byte enables
161:160    dataid       beat number
173:162    txnid        the DBID from DBIDResp or CompDBIDResp (bits 11:6 zero)
176:174    opcode       1 NonCopyBackWrData, 2 CopyBackWrData
179:177    resp         CopyBackWrData: 3 UD (valid line) or 0 I (no data)
181:180    resp_err     0 OK. Any other value marks the beat poisoned
=========  ===========  ======================================================

Each write sends exactly four beats, 0 to 3 in order. For Full writes and
WriteBackFull every byte enable is set. A poisoned beat is written to memory
with its parity inverted on every byte, so that the error stays visible.

Snoop flit, ``snp_txsnp`` (42 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
1:0        opcode       1 SnpShared, 2 SnpUnique
7:2        txnid        tracker entry index
41:8       addr         line address, addr[39:6]
=========  ===========  ======================================================

Snoop response flit, ``snp_rxrsp<k>`` (9 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
5:0        txnid        the snoop's txnid
7:6        resp         final state of the snooper: 0 I, 1 SC
8          pass_dirty   1 when the snooper held the line dirty and sends it
                        on ``snp_rxdat``
=========  ===========  ======================================================

Forwarded data flit, ``snp_rxdat`` (154 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
127:0      data
143:128    parity       byte parity
145:144    dataid       beat number, 0 to 3 in order
151:146    txnid        the snoop's txnid
153:152    srcid        forwarding requester
=========  ===========  ======================================================

The four beats of a forwarded line may be separated by other lines' beats and
may arrive before or after the snooper's response, in any cycle after the
snoop was sampled.

Opcodes
-------

Request opcodes
~~~~~~~~~~~~~~~

======  =================  =================================================
Value   Name               Meaning
======  =================  =================================================
0x01    ReadNoSnp          non-coherent read of a line
0x02    ReadShared         read, requester ends in SC
0x03    ReadUnique         read, requester ends in UC or UD
0x04    CleanUnique        upgrade from SC without data, requester ends in UC
0x05    Evict              requester drops a clean line
0x06    WriteNoSnpFull     non-coherent write of a whole line
0x07    WriteNoSnpPtl      non-coherent write of the enabled bytes
0x08    WriteUniqueFull    coherent write of a whole line by a requester
                           that does not hold it
0x09    WriteUniquePtl     as WriteUniqueFull, enabled bytes only
0x0A    WriteBackFull      requester writes back a UD line and ends in I
0x3F    CfgWrite           configuration packet, see Configuration
======  =================  =================================================

Any other opcode is completed with Comp and NDERR, takes no entry and raises
``err_protocol``.

Response opcodes
~~~~~~~~~~~~~~~~

======  =============  ===========  ============================================
Value   Name           Channel      Meaning
======  =============  ===========  ============================================
1       RetryAck       txrsp        request not accepted, wait for PCrdGrant
2       PCrdGrant      txrsp        one protocol credit for a retried request
3       Comp           txrsp        completion
4       DBIDResp       txrsp        buffer ready, send the write data to dbid
5       CompDBIDResp   txrsp        Comp and DBIDResp in one flit
6       CompAck        rxrsp        requester has seen the completion
======  =============  ===========  ============================================

RetryAck carries the txnid of the retried request and dbid 0. PCrdGrant
carries txnid 0 and dbid 0. Other responses carry the request's txnid and
its entry index in dbid. Fields that a response does not use are zero.

Transactions
------------

Every request is sampled at the pins, picked in round-robin order among the
four ports, and then either accepted into a tracker entry or retried, in the
order picked. Accepted requests to the same line (equal ``addr[39:6]``) run
one after the other in that order. A request waits until the entry ahead of
it on its line has completed. Requests to different lines run in any order.

Each coherent request (ReadShared, ReadUnique, CleanUnique, WriteUniqueFull,
WriteUniquePtl) is snooped to all four requesters, the one that sent it
included. A sender that can tell a snoop is its own may answer it with its
present state (I or SC), no data and no change of state. Otherwise it answers
as any other snooper, and a CleanUnique whose SC copy it so invalidated ends
in I, as below. Every other requester
answers with its final state and passes a dirty line when it held one.
``pass_dirty`` is legal only from a requester that held the line UD.

===================  ==========  ====================  ========================  =====================
Request              Snoop       To the requester      Memory                    Entry freed
===================  ==========  ====================  ========================  =====================
ReadNoSnp            none        CompData x4, resp I   AXI read                  after the last
                                                                                 CompData beat
ReadShared           SnpShared   CompData x4, resp SC  AXI read if no line was   at CompAck, and not
                                                       forwarded. A forwarded    before BRESP of the
                                                       dirty line is written     write-back
                                                       back
ReadUnique           SnpUnique   CompData x4, resp UD  AXI read if no line was   at CompAck
                                 if a dirty line was   forwarded
                                 forwarded, else UC
CleanUnique          SnpUnique   Comp, resp UC         a forwarded dirty line    at CompAck, and not
                                                       is written back           before BRESP of the
                                                                                 write-back
Evict                none        Comp, resp I          none                      when Comp is sent
WriteNoSnpFull/Ptl   none        DBIDResp, then Comp   AXI write with the byte   when Comp is sent
                                 after BRESP           enables as strobes
WriteUniqueFull/Ptl  SnpUnique   DBIDResp, then Comp   AXI write: all bytes if   when Comp is sent
                                 after BRESP           a dirty line was
                                                       forwarded or Full, else
                                                       the enabled bytes
WriteBackFull        none        CompDBIDResp          AXI write of the line if  at BRESP, or when the
                                                       the data is UD, nothing   last beat arrives
                                                       if it is I                marked I
===================  ==========  ====================  ========================  =====================

The home node reads memory only after all four snoop responses have arrived
and none of them passed a dirty line. It never reads memory speculatively.

When a snooped dirty line is forwarded:

- For ReadShared the snooper ends in SC, the line goes to the requester in
  SC, and the home node writes it back, because there is no shared-dirty
  state.
- For ReadUnique the snooper ends in I and the line goes to the requester in
  UD. Memory is not written.
- For CleanUnique the home node writes the line back and the requester gets
  Comp with UC. A requester whose SC copy was invalidated by a snoop while its
  CleanUnique waited knows that it no longer holds the data. It stays in I
  after the Comp and sends CompAck, then ReadUnique if it still needs the
  line.
- For WriteUniqueFull and WriteUniquePtl the forwarded line is written into
  the buffer first with every byte, and DBIDResp is sent only after all four
  responses are in and every forwarded beat has been written. The requester's
  beats are then written over it with their byte enables, and memory gets the
  whole merged line.

Without a forwarded line, WriteUniquePtl and WriteNoSnpPtl write only the
enabled bytes to memory (``axi_wstrb`` equals the union of the byte enables of
each beat). A byte that no beat enabled is never written, and its parity is
never checked.

A WriteBackFull needs no snoop. The requester may be snooped for the same line
by an earlier entry while its WriteBack waits. It then answers the snoop as
from UD (forwarding the line) and later sends its CopyBackWrData with resp I,
and the home node writes nothing for it.

A ReadShared or ReadUnique whose sender answers its own snoop as any other
snooper, after its forwarded line has arrived, passes that line back: its
response carries ``pass_dirty`` and its beats carry its own ``srcid``. Such
beats are kept apart from the forwarded line, never go to the requester, and
are taken while the entry collects its snoop responses. The entry completes
once their four beats are in, writes the line passed back to memory with every
byte (for ReadShared in place of the forwarded line), and is freed at CompAck
and not before BRESP of that write. The requester gets its four CompData beats
and no more. A line passed back when no line was forwarded is written to
memory the same way, and the read then completes with zero data, NDERR and
resp I, without a memory read.

A read completes at the requester only with CompAck. A ReadNoSnp needs no
CompAck. A forwarded line is sent to the requester as its beats arrive, so
its CompAck can come before every snoop response is in, and the entry is then
freed only once they are. An entry that writes memory keeps its line blocked
until BRESP arrives, because AXI4 does not order a later read against an
earlier write.

Corner cases
~~~~~~~~~~~~

- A CleanUnique that writes back a forwarded line uses its own request's
  memory attributes.
- When the snoop timeout expires after some beats of a line were already sent
  to the requester, the remaining beats go out with zero data, NDERR and
  resp I. A requester that already had all four beats gets nothing more and
  keeps the state they granted.
- When ``rst_mem_n`` cuts off a read after some R beats have arrived, the
  beats not yet sent go out with resp I, those that arrived with their data
  and their own error field, the missing ones with zero data and NDERR. Here
  a beat has arrived when it has reached the data buffer; a beat accepted at
  the AXI pins can still be lost in the bridge's FIFO. Beats sent before the
  core side sees the reset keep their granted state. At least one beat of a
  cut read is NDERR, and no beat with data follows an NDERR beat.
- Writes issued again after ``rst_mem_n`` keep the order of their first AW.
  A write whose BRESP has reached the core side is not issued again. A BRESP
  accepted at the pins less than two ``clk_mem`` and four ``clk_core`` cycles
  before ``rst_mem_n`` is asserted can be lost, and its write is then issued
  again.
- A CopyBackWrData line is written to memory when any of its beats carries
  resp UD.

Data order and latency
~~~~~~~~~~~~~~~~~~~~~~

CompData beats of one line leave in order 0 to 3. Without contention:

- a request sampled at edge n of ``clk_core`` gives a snoop flit that the
  requesters sample at edge n+4 (the requirement is at most 5);
- a forwarded beat sampled on ``snp_rxdat`` at edge m is sampled by its
  requester on ``txdat`` at edge m+6, whether or not the snoop responses are
  in (the requirement is at most 6).

Sustained rates:

- one request accepted every cycle, over 4,000 cycles, when all four
  requesters keep dataless requests to distinct lines ready and answer snoops
  at once (``req_per_kcycle`` at least 995);
- one beat into and one beat out of the data buffer every cycle for ReadUnique
  to lines that another requester holds dirty (``beats_per_kcycle`` at least
  995).

Retry, quotas and protocol credits
----------------------------------

Each requester has a quota, the largest number of entries it may hold. Entries
reserved for it by a grant count against the quota.

A request with ``allow_retry`` = 1 is retried with RetryAck when no
unreserved entry is free, or when its requester holds its quota of entries
and reservations. The home node counts the RetryAcks it has sent to each
requester and not yet answered with PCrdGrant, up to 4,096 for each
requester (one for every txnid).

Every cycle, when an unreserved entry is free, the home node reserves it for
the next requester in round-robin order that has a retried request
outstanding and is below its quota, and sends that requester PCrdGrant. The
requester then sends one retried request again with ``allow_retry`` = 0, and
that request always allocates the reserved entry. A requester below its quota
therefore waits for at most three grants to other requesters.

The decision uses the state of the cycle before it. A request can therefore
be retried in the cycle after an entry frees, and in the cycle in which its
requester receives PCrdGrant.

An entry that completes is seen by the grant decision some cycles later. A
requester therefore counts as below its quota, for the bound of three grants,
from the sixth cycle after the event that completed its entry was sampled at
the pins or sent (the CompAck or, when it came later, the last snoop response
sampled, the last CompData beat or the Comp
sent, or for a WriteBackFull that writes nothing because its data is marked
I, the last CopyBackWrData beat sampled), and a raised quota counts from the sixth cycle after the Comp of the
CfgWrite that raised it.

A request with ``allow_retry`` = 0 from a requester that holds no
reservation raises ``err_protocol`` and is handled as if ``allow_retry`` were
1.

Each port has a response queue. A port's request is picked only while its
queue has room for a RetryAck for every request of that port already in the
pipeline, so a RetryAck or configuration Comp never waits for a ``txrsp``
credit in the pipeline.

Configuration
-------------

A configuration packet is a request with opcode CfgWrite. It takes no entry
and passes through the pipeline in order with the other requests.

===========  ==========================================================
Field        Meaning
===========  ==========================================================
addr[3:0]    register: 0 to 3 quota of requester 0 to 3, 4 snoop timeout
addr[31:16]  value
===========  ==========================================================

=========  ===================  ============  =================================
Register   Reset value          Range         Meaning
=========  ===================  ============  =================================
0 to 3     TRACKER_DEPTH / 4    1 to DEPTH    quota of requester 0 to 3
4          1024                 0 to 65535    snoop timeout in clk_core cycles,
                                              0 turns the timeout off
=========  ===================  ============  =================================

A CfgWrite from port 3 with a legal register and value is applied and
completed with Comp, OK. It acts on every request that is picked after it.
From ports 0 to 2, or with a register above 4 or a value out of range, it is
completed with Comp, NDERR, changes nothing, and raises ``err_protocol``. A
quota lowered below a requester's present count takes effect as its entries
complete.

Snoop timeout
-------------

The timeout counts from the cycle the snoop is sent. The entries are scanned
for expiry two at a time, so a snoop with timeout T expires between T and
T + TRACKER_DEPTH / 2 + 2 cycles after it was sent, never before T. A response
counts as arrived at the edge after it is sampled, and a forwarded beat when it
is written into the buffer, two or more edges after it is sampled (more while
the buffer's write port is busy). When the snoop expires before all four
responses and every announced forwarded beat have arrived, the requester's
completion with NDERR is queued at once and leaves like any other response,
and ``err_snoop_timeout`` is raised. A snoop that expires after its answers
were sampled still raises ``err_snoop_timeout``. Beats already sent keep their
data, a dirty line is written to memory, and only requesters whose responses
had not been counted are marked failed. For a read this is four CompData beats with zero data (fewer when
forwarded beats have already gone out, see Corner cases), for CleanUnique a
Comp, and for WriteUniqueFull or WriteUniquePtl a Comp in place of the
DBIDResp, after which the requester sends no data. The requester ends in I,
except as given in Corner cases. The entry and its line stay blocked until
every response and every announced forwarded beat has arrived, and a dirty
line that arrives late is written to memory. Once the requester has its completion, the entry no longer
counts against the requester's quota.

Every requester that has not answered a timed-out snoop is marked failed until
``rst_core_n``, at the edge at which the expiry raises ``err_snoop_timeout``.
Snoops sent after that leave it out: its snoop credits are not needed and no
response is awaited from it. Its responses to snoops sent before it was marked
are still taken. The home node no longer keeps a failed requester's copies
coherent, so the following rules apply from then on.

ReadShared, ReadUnique and CleanUnique from a failed requester get no snoop and
no memory access. A read gets four CompData beats with zero data, NDERR and
resp I, a CleanUnique gets Comp with NDERR and resp I, and the requester ends
in I. This holds for every such request whose snoop has not been sent when the
requester is marked (for a request sampled at edge n that waits for no other
entry, a mark at edge n+1 or earlier). Its other requests, WriteUniqueFull and
WriteUniquePtl included, are handled as usual. A WriteBackFull of a line that
it held dirty before it was marked carries the only copy of that line.

ReadShared, ReadUnique, WriteUniqueFull and WriteUniquePtl snooped without a
failed requester, that find no dirty line, complete with NDERR and neither read
nor write memory, because the failed requester may hold the only dirty copy of
the line. A read gets zero data and resp I. A write gets Comp with NDERR in
place of the DBIDResp, after which the requester sends no data.

A failed requester still sees every snoop and may answer one that leaves it
out. The entry of such a snoop takes that requester's response and forwarded
beats, with no flag, until the response has been taken or the snoop timeout
has passed since the snoop was sent. With the timeout register at zero it
takes them until the entry has otherwise completed. The entry is not freed
before, though the requester's completion is not delayed, and once only this
wait holds it the entry no longer counts against its requester's quota.
Without ``pass_dirty`` the response changes nothing. With ``pass_dirty``, or
once one of its beats has been taken, the entry takes the four beats, after the
wait too, and keeps its line blocked until they are in. When
the response is sampled no later than the last awaited response, or a beat of
the line is (without contention at the data buffer), the line is the forwarded
dirty line, exactly as from an awaited snooper. Otherwise the requester gets
the completion already decided and the line is written to memory, as a dirty
line that arrives after a snoop timeout is.

A snoop is known only by its entry index. When the wait ends without the
failed requester's response, the requester has lapsed on that index: from
then on until ``rst_core_n`` its responses and forwarded beats with that txnid
are dropped and raise ``err_protocol``, and later snoops with that txnid
leave it out and take nothing from it. The home node could not otherwise tell
an answer to the old snoop from one to the index's next snoop. So nothing that
a failed requester sends is taken as another transaction's data. A failed
requester that answers within the snoop timeout has its dirty line forwarded
or written to memory, and one that answers later has it dropped with
``err_protocol``. A second response of a failed requester to one snoop is
dropped and raises ``err_protocol``.

The timeout register is compared with the elapsed count of every outstanding
snoop, so a lowered timeout also acts on snoops already sent.

Errors
------

============  ========================================  =====================
Flag          Raised by                                 Seen by the requester
============  ========================================  =====================
err_parity    a read-out of a written byte whose        CompData DERR on that
              parity does not match                     beat. Toward memory
                                                        the parity goes out
                                                        unchanged on wuser
err_axi       RRESP or BRESP not OKAY                   CompData DERR for a
                                                        read, Comp NDERR for
                                                        a write
err_snoop\_   see Snoop timeout                         NDERR
timeout
err_protocol  unknown opcode, rejected CfgWrite, flit   Comp NDERR for a
              without credit, CompAck, snoop response   request. Others are
              or data for an entry that does not take   dropped
              it (see Snoop timeout), or from a port
              other than its requester, txnid out of
              range, allow_retry = 0 without a grant,
              ``pass_dirty`` with ``resp`` SC on
              SnpUnique, a second response of one
              requester to one snoop, a forwarded
              beat that its entry already holds
============  ========================================  =====================

Parity is checked only at read-out from the data buffer, on the bytes that
were written: every byte for a line going to a requester, the byte enables
for a line going to memory.

A poisoned write beat has its parity inverted as it enters the buffer, so its
read-out raises ``err_parity`` like any other parity error. The data bits of a
CompData beat with DERR are not defined.

A SnpUnique response with ``pass_dirty`` and ``resp`` SC is dropped, so the
entry ends by the snoop timeout and the sender is marked failed. Forwarded
beats sent before the expiry keep their data and state (see Corner cases).

A BRESP is taken as the answer to the write of the entry that its ID names,
and the home node does not check that such a write is outstanding. A
subordinate that sends a BRESP for an ID with no write outstanding breaks
AXI4, and the home node raises no flag for it (``err_axi`` still follows the
response field). When that entry holds a WriteNoSnp or WriteUnique that has
had its DBIDResp and waits for its data, the requester gets Comp at once
(NDERR when the BRESP is not OKAY). The entry still takes the four data beats
and writes the line to memory, and the BRESP of that write gives a second
Comp. For an entry in any other state the outcome is not defined, because
such a BRESP also marks a slot of the write order as answered.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Each must be held low for at least 4 cycles of
``clk_core`` and 4 of ``clk_mem`` with both clocks running (40 ns in
functional mode, 160 ns in shift mode), so that both reset synchronizers of
every asynchronous FIFO have seen it and each FIFO is empty at both ends.
Assert both at power-up.

``rst_core_n`` alone
~~~~~~~~~~~~~~~~~~~~

The core side, the requesters' link layers and the snoop bus reset. All
tracker entries, buffer contents, quotas (to TRACKER_DEPTH / 4), the timeout
(to 1024), failed marks and error flags are cleared. No credit is given and no
flit is taken while it is low. The memory side keeps running: it finishes any
write burst that it had started with zero strobes, accepts and drops R and B
for every transaction still outstanding, and issues nothing new until all of
them are answered. The memory side sees the reset at the second ``clk_mem``
edge after it is asserted. Commands and W beats that it loads until then keep
their data, and each stays valid until accepted, as AXI4 requires. W beats
loaded later carry zero strobes. After release the home node returns its credits one a
cycle from the first cycle, and a request may be sent as soon as a credit has
been sampled. The home node counts the credits that a requester gives on
``txrsp``, ``txdat`` and the snoop channel from the fourth ``clk_core`` edge
after the release, so the requesters' link layers give their first credits
from that edge on.

``rst_mem_n`` alone
~~~~~~~~~~~~~~~~~~~

Only the memory side resets. While it is low the AXI master drives every
valid and ready low. The core side completes every read that had gone toward
memory with CompData NDERR, keeps every write with its entry and buffer line,
and issues those writes again, in their order, once the memory side is out of
reset. New memory work waits for the memory side too. Requests keep being
accepted and snooped meanwhile.

A read completed this way carries resp I. The requester ends in I and sends
CompAck, except after ReadNoSnp.

``rst_mem_n`` must also reset the AXI subordinate and any interconnect
between, so that every transaction outstanding when it was asserted is
discarded before the master leaves reset. A subordinate that is not reset
would take the beats of a re-issued write as the rest of the old burst.
