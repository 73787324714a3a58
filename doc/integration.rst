Merced-HN integration notes
===========================

Merced-HN is delivered as one hard block, ``merced_hn``, of 1,814.40 by
2,540.16 um. It connects to the four requesters of the interconnect on its
west edge, to the snoop bus on its north edge and to the memory system through
an AXI4 master on its east edge. Clocks, resets, scan and the error flags
enter and leave on the south edge. The pin-level behaviour is in the
Merced-HN interface, and the design is in the Merced-HN specification.

The block is not signed off yet, so the views describe a layout that still
misses timing. What is open is listed in the README, section Open items.
The hand-off views are run R18's, the present RTL laid out from a clean
checkout of commit 6f391b4 with the route repair of commit 80458eb and judged
by a full ``signoff run`` (README, section Status). The figures below come
from run R14, the RTL of commit e828572 before its last three mends, unless
they name R18; R18's own figures are in the README (section Targets against
results) and in signoff/pending. They will change with the run that signs the
block off.


Hand-off views
--------------

``make views`` writes the views of the final layout into
build/merced_hn/views. Each Liberty model is written in an OpenROAD session
that loads only its own corner. With several corners loaded, the fast model
takes the slow corner's clock-to-output times, which would hide hold misses
at the top.

=================  ===========================  ===================================================
View               File                         How it is made
=================  ===========================  ===================================================
GDS                ``merced_hn.gds``            The final DEF streamed by KLayout with the kit's
                                                layouts of the standard cells and the SRAMs
Netlist            ``merced_hn.v``,             ``write_verilog`` of the final database, without
                   ``merced_hn_power.v``        and with the supply pins
Abstract           ``merced_hn.lef``            ``write_abstract_lef -bloat_occupied_layers``, so
                                                every layer the block uses is blocked over the
                                                whole block, apart from the pins
Timing models      ``merced_hn_slow.lib``,      ``write_timing_model`` from the ``func`` constraints
                   ``merced_hn_typ.lib``,       and that corner's SPEF, in a session of its own.
                   ``merced_hn_fast.lib``       The SDC's ``set_driving_cell`` is left out there,
                                                because the model would count the clock ports'
                                                driver into every arc
Parasitics         ``merced_hn_slow.spef``,     Extracted from the final layout with the kit's
                   ``merced_hn_typ.spef``,      nominal rules, capacitance times 1.12 at slow and
                   ``merced_hn_fast.spef``      0.88 at fast, as sign-off times those corners
Constraints        ``merced_hn_func.sdc``,      ``write_sdc`` of each mode's constraints on the
                   ``merced_hn_shift.sdc``      final database, so that every port budget names
                                                the register whose clock arrives nearest the mean
=================  ===========================  ===================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit ships the SRAMs' fast view at -55 C only, and the
fast corner uses it. The models cover functional mode, and shift mode is
given by its SDC alone.

The views of run R18 were written with this recipe by ``make views``.
They are build products and are not kept in the repository.

The SRAMs enter the GDS as the kit's layouts, but the timing, power and
IR-drop figures see them only through the kit's LEF abstracts and Liberty
models. The DRC deck treats them as black boxes, and the IR-drop analysis
feeds their current at their supply pins without their own grid. Figures
that rest on those models are marked as estimates below.


Flow
----

The flow that built the block is delivered with it. Its technology set-up is
generated from the installed kit at build time, and the specification, section
Technology set-up, lists what it changes and why. The cell lists give a reason
for every entry. The layer RC table has its correlation report, and the margin
table its own report, both committed as the reports Layer RC correlation and
Stage margins. Each report names the run that it was generated from, and
``make reports RUN=NAME`` writes both again from the databases of the build
folder. The committed ones come from run R8, which has no ECO stage, and will be
regenerated from the final run.

============================  ================================================
Report (R8)                   Result
============================  ================================================
Layer RC                      Metal3 to Metal5 within 4.3% of the extraction,
                              Metal2 capacitance 8.3% low (the table now
                              holds R8's value, not yet run)
Net delay, placement          68.7% mean error, 1.2% of the nets within 10%
Net delay, global route       15.1% mean error, 40.5% of the nets within 10%
Margin at placement (8%)      Missed on all 500 worst endpoints
Margin after the tree (4%)    Missed on 468
Margin at global route (4%)   Missed on 1, by 41 ps
============================  ================================================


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

The block's clock trees start at its clock pins. In scan shift both clocks
must run at 25 MHz. The block contains its own clock gates, so the chip needs
no gating for it.

The chip sees the following latency from each clock pin to the block's
registers. Insertion is the earliest and the latest arrival at a register's
clock pin, without OCV, from the project's clock-tree check. The mean arrival
is the one that the port budgets are measured against, and the port-register
spread is the largest distance of a port register's arrival from that mean,
both from sign-off. A chip that balances its own tree to the block should aim
at the mean arrival.

============  ======  ====================  ============  ===================
Clock         Corner  Insertion (ns)        Mean (ns)     Port-register
                                                          spread (ns)
============  ======  ====================  ============  ===================
``clk_core``  slow    2.44 to 4.25          3.51          0.59
``clk_core``  typ     1.74 to 2.91          2.28          0.36
``clk_core``  fast    1.32 to 2.15          1.57          0.26
``clk_mem``   slow    1.24 to 1.68          1.51          0.21
``clk_mem``   typ     0.81 to 1.10          0.95          0.13
``clk_mem``   fast    0.56 to 0.76          0.63          0.09
============  ======  ====================  ============  ===================

The figures are R14's, in functional mode: insertion from the own clock-tree
check, mean and spread from sign-off. Shift mode reads the same trees.
Sign-off allows 0.5 ns of port-register spread. At slow, 870 of the 6,130
``clk_core`` port registers of R14 are further than that from the mean, the
earliest at 2.917 ns (``u_port0.u_rxdat.g_slot[0].stored[46]``). At typ and
fast the spread is within the limit (0.36 and 0.26 ns).


Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low. They may be asserted
asynchronously, and each is released inside the block through a synchronizer
in its own domain, so the chip need not synchronize the release. Each must be
held low for at least 4 cycles of ``clk_core`` and 4 of ``clk_mem`` with both
clocks running (40 ns in functional mode, 160 ns in shift mode), as the
interface gives in its section Resets. Both must be asserted at power-up.

``rst_core_n`` is the interconnect reset and must reset the link layers of
the four requesters at the same time, because the block forgets every link
credit while it is low. The memory side keeps running through it and answers
or drains what is outstanding on AXI.

``rst_mem_n`` resets the memory side alone, and it carries a rule for the
chip. The same reset must also reach the AXI subordinate and every AXI
component between the block and the subordinate (interconnect, register
slices, clock-domain bridges), so that both ends of the link discard every
outstanding transaction together. While ``rst_mem_n`` is low the block drives
every AXI valid and ready low. Once it is released, the block issues its
outstanding writes again, in their order and from their first beat, because a
write-back may hold the only copy of a dirty line. A subordinate that was not
reset would take those beats as the rest of the old burst and corrupt
memory. Reads that had gone toward memory complete to their requesters with
an error instead, so a memory reset costs reads but no write.

Each reset may be asserted alone at any time.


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

The pins follow the current floorplan, as ``flow/pins.py`` places them with
the layer settings of the flow (``PIN_WEST_LAYERS``, ``PIN_EAST_LAYER``,
``PIN_NORTH_LAYERS``, ``PIN_SOUTH_LAYERS``), and they will move with it. The
table is generated by ``make pin-table`` from the final layout of the run that
it names. Positions are in um from the south-west corner of the die, along the
edge.

.. include:: reports/pins.rst

The core-side south pins are ``rst_core_n``, ``scan_en``, ``test_mode``,
``scan_in[6:0]``, ``scan_out[6:0]`` and the four ``err_`` flags. The
memory-side ones are ``rst_mem_n`` and the ``clk_mem`` chain's ``scan_in[7]``
and ``scan_out[7]``. Where a group has two layers, neighbouring
pins alternate between them. Each request port takes a quarter of the west
edge, port 0 at the north end. The AXI write and read data lie beside the
macro column, and the address and response channels above it.

The block routes signals on Metal1 to Metal5. The supplies are TopMetal1
straps 2.2 um wide over the whole height of the core, 36 for each net at a
pitch of 50.4 um, with each ``VSS`` strap 25.2 um west of a ``VDD`` strap.
The chip's grid reaches them from TopMetal2. The block draws nothing on
TopMetal2, so the chip may route over it there.


Power and IR drop
-----------------

R14 draws 114.35 mW at the typical corner. Sign-off obtained the figure from
the testbench's workload run on the final netlist, which gave the switching
activity of every one of its 358,956 pins over 106.3 us at 7.5 ns on
``clk_core`` and 10 ns on ``clk_mem``, with the parasitics extracted from the
final layout. The run measures the latencies, the request rate with all four
requesters busy and the beat rate of forwarded lines, and then runs 3,000
cycles of mixed traffic. The activity comes from a simulation without cell
delays, so glitches are not counted.

=====================  ===========
Part                   Power (mW)
=====================  ===========
Clock network          30.82
Registers              50.10
Combinational logic    25.87
SRAM macros            7.57 (est.)
Total                  114.35
=====================  ===========

The internal power is 80.59 mW, switching 33.73 mW and leakage 0.03 mW. The
SRAMs' share is an estimate, since it comes from the kit's Liberty models of
the macros.

The IR-drop limit is shared between the block and the chip, because their
drops add. The block's share is 3% of each rail (36 mV at 1.2 V), from its
TopMetal1 pins to every cell, so the chip must hold its own grid's drop down
to those pins within the rest of its budget. R14 measured the static drop at
the workload's power, with the 36 straps of each net held at the supply.

======  ===========  ===================  ==================================
Net     Limit        Drop (R14, est.)     Worst place
======  ===========  ===================  ==================================
VDD     3% (36 mV)   0.22% (2.69 mV)      (877, 1,470) um, an antenna diode
VSS     3% (36 mV)   0.15% (1.83 mV)      (905, 1,467) um, a clock buffer
======  ===========  ===================  ==================================

Both drops are estimates, because the SRAMs' own supply grid is not in the
analysis.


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
``err_*``                   clk_core                        4.1 ns
==========================  ===========  =================  ==================

Every input goes straight into a flop and every output comes straight from
one, so no path goes through the block from an input to an output. Inputs
were timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load. The
resets are asynchronous inputs, and ``scan_en`` and ``test_mode`` are static
in functional mode.


SRAM tie-offs
-------------

The eight SRAM macros are wrapped by ``hn_sram_256x48`` (six, in
``u_databuf``) and ``hn_sram_64x64`` (two, in ``u_ctx``). The wrappers drive
the functional port and tie every other input to a constant, so no macro pin
reaches the block's boundary.

================================================  ======  ===========================================
Macro input                                       Value   Reason
================================================  ======  ===========================================
``A_DLY``                                         1       Internal timing setting, tied to 1 as the
                                                          kit's datasheet of the macros recommends
``A_BIST_EN``                                     0       Selects the functional port at all times
``A_BIST_CLK``                                    0       BIST port unused
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``    0       BIST port unused
``A_BIST_ADDR``                                   all 0   8 bits on the 256x48 macros, 6 on the
                                                          64x64
``A_BIST_DIN``, ``A_BIST_BM``                     all 0   48 bits each on the 256x48 macros, 64 on
                                                          the 64x64
================================================  ======  ===========================================

The chip therefore cannot run the macros' BIST, and the macros are not in the
scan chains.


Error flags
-----------

The four error outputs are registered in ``clk_core``, stay high once raised
and are cleared only by ``rst_core_n``. The chip's safety logic should sample
them in ``clk_core``, or synchronize them if it runs on another clock.

=====================  =======================================================
Flag                   Meaning for the system
=====================  =======================================================
``err_snoop_timeout``  A requester did not answer a snoop in time and is
                       marked failed. Its ReadShared, ReadUnique and
                       CleanUnique, and the reads and WriteUniques of others
                       that find no dirty line, then complete with an error,
                       so the system should treat it as failed and reset
``err_parity``         Data read out of the buffer had a parity error. The
                       requester got DERR on that beat, or the bad parity went
                       to memory on ``axi_wuser``
``err_axi``            Memory answered a read or a write with an error
``err_protocol``       A requester broke the protocol. The offending flit was
                       answered with an error or dropped
=====================  =======================================================

Nothing at its pins tells a requester that it was marked failed, so it
carries on until the reset. The block keeps its dirty lines meanwhile. Its
WriteBackFull is written as usual, and when it answers a later snoop with
``pass_dirty`` the line goes to the snooping requester or to memory. Such an
answer is taken until the snoop timeout has passed since the snoop was sent,
and the entry stays held until then. A later one is dropped with
``err_protocol``, its line is lost, and that requester is not heard again on
that entry index until the reset. The interface, section Snoop timeout, gives
the rules. After a failure, each coherent transaction can hold its entry for up
to the snoop timeout, so a long timeout lowers the throughput until the
reset.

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

The flow stitches the chains by location after placement. In R14 they hold
1,608 to 2,327 flops each (17,894 in all), and every bit shifts through in
6,989 cycles.
