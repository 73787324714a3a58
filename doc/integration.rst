Merced-HN integration notes
===========================

Merced-HN is delivered as one hard block, ``merced_hn``, with its GDS, LEF,
Liberty views at the slow, typical and fast corners, netlist, SPEF and SDC
(``make views``, in build/merced_hn/views). Each Liberty view is written in a
session that loads only its own corner, so that the fast view carries the fast
clock-to-output times that hold at the top depends on. The SPEF is extracted
with the kit's nominal rules. Until the block is signed off, the views describe
a layout that misses timing (see the README). It connects
to the four requesters of the interconnect on its west edge, to the snoop bus
on its north edge and to the memory system through an AXI4 master on its east
edge. The pin-level behaviour is in the Merced-HN interface, and the design is
in the Merced-HN specification.


Clocks
------

The block has two clocks, which may be asynchronous to each other. Every
crossing between them is inside the block.

==============  =============  ===============================================
Pin             Frequency      What the chip provides
==============  =============  ===============================================
``clk_core``    133 MHz        The interconnect clock of the requesters and
                               the snoop bus. Everything except the AXI port
                               is in this domain
``clk_mem``     100 MHz        The clock of the AXI subordinate. Only the
                               AXI port is in this domain
==============  =============  ===============================================

Both clocks enter on the south edge, ``clk_core`` near the west corner and
``clk_mem`` near the east corner. The block's clock trees start at these
pins. In scan shift both clocks must run at 25 MHz. The block contains its own
clock gates, so the chip needs no gating for it.


Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low. They may be asserted
asynchronously, and each is released inside the block through a synchronizer
in its own domain, so the chip need not synchronize the release. Each must be
held low for the time that the interface gives in its section Resets, with
both clocks running. Both must be asserted at power-up.

``rst_core_n`` is the interconnect reset and must reset the link layers of
the four requesters at the same time, because the block forgets every link
credit while it is low. The memory side keeps running through it and answers
or drains what is outstanding on AXI.

``rst_mem_n`` must also reset the AXI subordinate and any interconnect
between the block and the subordinate. After a memory reset the block issues
its outstanding writes again from their first beat. A subordinate that was not
reset would take those beats as the rest of the old burst and corrupt memory.
The chip must therefore drive both ends of the AXI link from the same reset.

Each reset may be asserted alone at any time. A memory reset costs the reads that had gone toward memory, which
complete with an error, but no write.


Clock and reset crossings
-------------------------

Every crossing between ``clk_core`` and ``clk_mem`` is inside the AXI bridge
(``u_axi``), so the chip adds no synchronizer for the block. The five FIFOs
carry commands and write beats toward memory and read beats and write
responses back. Their pointers and the two flags of the reset handshake cross
through two-flop synchronizers, and the FIFO rows are read in the other domain
only under a synchronized pointer. Each crossing path is bounded to one
``clk_core`` period (7.5 ns), with hold ignored. The sign-off run checks in
functional mode that every crossing has the structure of its scheme.

===================  ================  ==================================  ====================================
Crossing             Scheme            Registers                           Reason
===================  ================  ==================================  ====================================
FIFO pointers        ``synchroniser``  ``u_*_fifo.read_gray`` and          Gray code, so only one bit changes
                                       ``write_gray``, into                at each step
                                       ``u_read_pointer_sync`` and
                                       ``u_write_pointer_sync``
Reset handshake      ``synchroniser``  ``core_waiting`` into               Levels, each held until the other
                                       ``u_mem.u_core_waiting_sync``,      side has answered
                                       ``mem_ready`` into
                                       ``u_core.u_mem_ready_sync``
``rst_core_n``       ``reset``         ``u_core_reset`` in ``clk_core``,   Asserted asynchronously, released
                                       ``u_mem.u_core_reset`` in           at a clock edge of each domain
                                       ``clk_mem``
``rst_mem_n``        ``reset``         ``u_mem.u_mem_reset``               As for ``rst_core_n``, in
                                                                           ``clk_mem`` only
AW, AR and W rows    ``qualified``     ``g_row[*].row_data`` into the      A row is loaded only after the
                                       AXI output registers                synchronized write pointer has
                                                                           passed it
R and B rows         ``qualified``     ``g_row[*].row_data`` into          The read mux alone lies between
                                       ``u_core.r_hold`` and               row and register, whose clock gate
                                       ``u_core.b_hold``                   opens only for a row behind the
                                                                           synchronized write pointer
===================  ================  ==================================  ====================================

In test mode the reset synchronizers are bypassed and both resets are held
high while the chains shift. Shift mode moves only the scan chains, so it has
no crossing to check.


Pins and layers
---------------

==============================  =======  ================  ====================================
Pins                            Edge     Layers            Order
==============================  =======  ================  ====================================
``rn0_`` to ``rn3_``            West     Metal3            Port 0 at the north end, port 3 at
                                                           the south end
``snp_``                        North    Metal2, Metal4    Middle of the edge
``axi_``                        East     Metal3
``clk_``, ``rst_``, ``scan_``,  South    Metal2, Metal4    ``clk_core`` to the west,
``test_mode``, ``err_``                                    ``clk_mem`` to the east
==============================  =======  ================  ====================================

The block routes signals on Metal1 to Metal5. The supplies ``VDD`` and ``VSS``
are TopMetal1 straps across the whole block, and the chip's grid connects to
them from TopMetal2 above. The block draws nothing on TopMetal2, so the chip
may route over it there. The static IR drop inside the block is held to 3% of
each rail, and the chip's own drop to the block's TopMetal1 straps adds to it.


Timing at the ports
-------------------

The block was closed with the following parts of each period taken by the
logic outside it. The chip must meet these, with the same clock at both ends,
measured against the mean clock arrival at the block's port registers.

==========================  ===========  =================  ==================
Ports                       Clock        Input delay        Output delay
==========================  ===========  =================  ==================
``rn*``                     clk_core     4.1 ns             4.1 ns
``snp_*``                   clk_core     3.4 ns             3.4 ns
``axi_*``                   clk_mem      4.0 ns             4.0 ns
``err_*``                                                   4.1 ns
==========================  ===========  =================  ==================

Every input goes straight into a flop and every output comes straight from
one, so no path goes through the block from an input to an output. Inputs
were timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load. The
resets are asynchronous inputs, and ``scan_en`` and ``test_mode`` are static
in functional mode.


Error flags
-----------

The four error outputs are registered in ``clk_core``, stay high once raised
and are cleared only by ``rst_core_n``. The chip's safety logic should sample
them in ``clk_core``, or synchronize them if it runs on another clock.

=====================  =======================================================
Flag                   Meaning for the system
=====================  =======================================================
``err_snoop_timeout``  A requester did not answer a snoop in time and is left
                       out of snoops from now on. Reads that find no dirty
                       line then complete with an error, so the system should
                       treat this as a failed requester and reset
``err_parity``         Data read out of the buffer had a parity error. The
                       requester got DERR on that beat, or the bad parity went
                       to memory on ``axi_wuser``
``err_axi``            Memory answered a read or a write with an error
``err_protocol``       A requester broke the protocol. The offending flit was
                       answered with an error or dropped
=====================  =======================================================

``err_axi`` follows the failing AXI response a few cycles late, because it
crosses from ``clk_mem``. The interface gives the bound in its section on
clocks, resets, test and errors.


Configuration at boot
---------------------

The block comes out of ``rst_core_n`` with every quota at
``TRACKER_DEPTH``/4 and the snoop timeout at 1,024 ``clk_core`` cycles, which
is a working setting. The safety island, on port 3, may change them with
CfgWrite packets on its request channel, and no other port can. A typical
boot sequence sets the quotas first (for example a quota of 1 or 2 for the
DMA engine on port 2, so that it cannot crowd out the CPU pairs) and then the
timeout, before the requesters start coherent traffic. The registers and
their ranges are in the interface, section Configuration. They are cleared by
every ``rst_core_n``, so the sequence must run again after each one.


Scan
----

The block is full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, seven in ``clk_core`` and one in ``clk_mem``. For shift the
chip must hold ``scan_en`` and ``test_mode`` high and run both clocks at
25 MHz. ``test_mode`` bypasses the reset synchronizers, so the tester drives
every flop's reset directly from the reset pins. In functional mode
``scan_en`` and ``test_mode`` must be held low.

The flow stitches the chains by location after placement. The SRAM macros
are not in the chains, and their BIST inputs are tied off inside the block.
