Merced-HN design review
=======================

The plan was checked against the requirements by working concrete cases
through it, in ordinary operation, at its limits, under errors and mode
changes, and against its budgets. Every fault below was shown with a failing case, and the plan was
corrected for each one. A second reading of the corrected plan found six more
cases (C1 to C6), and tests at the pins of the RTL later showed two more in the
handling of failed requesters (C7 and C8), for which the rule was changed. Each row names the testbench run (``+test=NAME``), the model
switch (see the specification, section Model checking) or the flow run that
would fail without the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only entry 31 is free. Two requests reach P2 in consecutive cycles, and
       the second uses free-entry and quota flags computed before the first
       was written, so both take entry 31. A requester at 7 of 8 sending twice
       in a row passes its quota the same way.
     - high
     - Precompute the lowest free entries and the quota flags at count, count
       plus one and count plus two, and correct them with the previous
       cycle's decisions.
     - ``+test=retry``, model switch ``FIX_R1``
   * - R2
     - A DMA with a quota of 1 is retried in the cycle its only entry frees.
       Grants came only at frees, so no grant ever comes and the idle node
       hangs. Grants given to a requester at quota let it exceed the quota.
     - high
     - Decide grants every cycle from the current state, only for requesters
       below quota, and count reservations against the quota.
     - ``+test=retry``, model switches ``FIX_R2A`` and ``FIX_R2B``
   * - R3
     - A ReadUnique times out and its entry is freed while the dirty snooper
       has not answered. The next request to the line snoops, the late line is
       dropped, memory is read and stale data goes out with OK.
     - high
     - Complete the requester with NDERR at the timeout but keep the entry and
       the line until every response and beat is in, and write a late dirty
       line to memory.
     - ``+test=timeout``, model switch ``FIX_R3``
   * - R4
     - A write-back of a line snooped to shared is in flight when
       ``rst_mem_n`` asserts. Completing it with an error reaches nobody, and
       memory keeps the stale line.
     - high
     - Complete only reads with NDERR. Keep writes with their entries and
       buffer lines and issue them again after the memory reset.
     - ``+test=reset_mem``, model switch ``FIX_R4``
   * - R5
     - A busy port at quota with two ``txrsp`` credits. P2 retries a request
       every cycle while other responses also need ``txrsp``, the credits run
       out, and a RetryAck for a consumed flit is lost.
     - high
     - A response queue per port, and a port joins P1 only while the queue
       has room for a RetryAck for each of its requests in P1 and P2.
     - ``+test=retry``
   * - R6
     - A dirty snooper's response arrives but its line waits on the shared
       ``snp_rxdat`` behind another line. DBIDResp goes out, the requester's
       partial write is merged, and the old line is then written over it.
     - high
     - Send DBIDResp only after every forwarded beat has been written, by the
       entry's data-valid bits.
     - ``+test=writes``, model switch ``FIX_R6``
   * - R7
     - A dirty line forwarded for ReadShared is being written back when
       CompAck frees the entry. The next ReadShared snoops clean and reads
       memory, and AXI4 may serve the read before the write.
     - high
     - Keep an entry that writes memory, and its same-line chain, until
       BRESP, and its buffer slot until the last W beat is read.
     - ``+test=ordering``, model switch ``FIX_R7``
   * - R8
     - Entry 3 completes in the cycle a request to its line is in P2. The
       request links behind entry 3 and waits for a completion that has
       already happened, so the line hangs without an error.
     - high
     - Leave entries that complete in the P2 cycle out of the compare.
     - ``+test=ordering``, model switch ``FIX_R8``
   * - R9
     - The first WriteNoSnpPtl into a buffer row after power-up writes only
       its enabled bytes, and the read-out checked parity on all sixteen,
       raising false parity errors.
     - medium
     - Check parity only on written bytes, by the byte mask.
     - ``+test=writes``, four-state simulation (``scripts/fourstate.sh``)
   * - R10
     - The size table left out the clock, scan-enable and reset fanout trees
       that IHP's fanout limit of 8 needs for 13,000 flops, and the tie and
       hold delay cells, about 6,600 to 7,500 cells.
     - medium
     - Count the 31,000 on the synthesized netlist without buffers and ties,
       and budget the rest in area and outline.
     - First synthesis (``logic_cells``), outline from measured area at RTL
       freeze
   * - R11
     - The SRAM inputs need up to about 1.1 ns of hold at the slow corner. A
       flop beside the pins launches in about 0.35 ns, so about 900 inputs
       fail hold by about 0.7 ns.
     - high
     - A delay cell on every macro input in the pin channels, or launch on the
       falling edge.
     - Hold at both corners at placement and after the clock tree, channel
       height in ``scripts/check_floorplan.py``
   * - R12
     - The throughput figure counted consumed flits, so a tracker that retried
       everything passed. Macro A was also written at allocation and read at
       completion, which allows one allocation every two cycles.
     - high
     - Count requests accepted without RetryAck over dataless requests to
       distinct lines, and keep completion fields in flops.
     - ``+test=workload`` (``req_per_kcycle``), a retry-everything mutant must
       fail it
   * - C1
     - Two SC sharers both send CleanUnique. The first wins and stores. The
       second's snoop gets the dirty line, which is dropped, so the store is
       lost.
     - high
     - Write the forwarded line to memory, answer Comp with UC, and free the
       entry at CompAck and not before BRESP.
     - ``+test=ordering``, model switch ``FIX_C1``
   * - C2
     - WriteUniquePtl of 4 bytes to a line held dirty elsewhere. The requester's
       per-beat mask overwrites the full mask of the forwarded line, and memory
       gets only 4 of the 64 bytes.
     - high
     - A full-line flag per entry in flops, set by a forwarded line and kept
       through the merge. Without it the mask is written per beat, all 16 bits.
     - ``+test=writes``, model switch ``FIX_C2``
   * - C3
     - An entry frees while a requester has a retried request. In the next
       cycle the grant reserves that entry while a new request in P2 takes it
       from the registered list.
     - high
     - Treat a grant as an allocation ahead of P2, correct the precomputed
       list for both previous decisions, and retry a request whose requester
       gets a grant in the same cycle.
     - ``+test=retry``, model switch ``FIX_C3``
   * - C4
     - Single-port context macros written and read for every request would
       halve the allocation rate or starve memory issue under full-rate
       traffic.
     - medium
     - Write macro A only for requests that move data and macro B only for
       partial lines. Memory issue reads use the cycles that remain.
     - ``+test=retry`` (memory-bound requests inside full-rate upgrades),
       ``+test=workload``
   * - C5
     - One requester stops answering snoops. Its snoop credits run out and no
       snoop to any line can be sent, so the whole node hangs.
     - high
     - Mark a requester that misses a timed-out snoop as failed and leave it
       out of later snoops. Reads that find no dirty line then complete with
       NDERR.
     - ``+test=timeout``
   * - C6
     - Only the AXI master is reset by ``rst_mem_n``. The subordinate takes
       the beats of a re-issued write as the rest of the old burst.
     - high
     - ``rst_mem_n`` must also reset the subordinate and any interconnect
       between (integration notes, section Resets).
     - ``+test=reset_mem``
   * - C7
     - A requester marked failed still holds line Y dirty and answers a later
       snoop of Y with ``pass_dirty``. The snoop does not await it, so the
       answer is dropped as a protocol error, the beats arrive after the
       completion was decided, and the only dirty copy is lost.
     - high
     - Take a failed requester's answers until the entry completes. A dirty
       line that comes no later than the last awaited answer is the forwarded
       line, and a later one is written to memory.
     - ``+test=timeout``
   * - C8
     - A failed requester is no longer invalidated. It upgrades its stale SC
       copy with CleanUnique, stores one byte and writes the line back over
       another requester's store of the other 63.
     - high
     - ReadShared, ReadUnique and CleanUnique of a failed requester complete
       with NDERR without a snoop. WriteUnique snooped without a failed
       requester that finds no dirty line completes with NDERR, as reads do.
     - ``+test=timeout``

Floorplan of the closure work
-----------------------------

The floorplan was redesigned after the first full passes: the pin channels of
the macro column were to hold only their own cells (specification, section
Pin channels). Its review had only the requirements and the new floorplan
section, and worked cases through them. Six faults were shown. F1 and F3 came
from the section naming the plan's first outline instead of the frozen one,
and the section now states the frozen outline. F2 and F4 were borne out by the
global routes of run P15, and the channel rule is off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The column top of 1,465 um, "0.58 of the height" and the channel
       heights disagree on the first outline (0.58 of 2,060 um is 1,195 um,
       which leaves 88 um channels and 559 usable mouth tracks for 775 nets).
     - high
     - State the frozen outline (core 1,802 by 2,525 um) and derive the
       column from it: 841 um of macros, 23 um of gaps and four channels of
       147 um.
     - Floorplan log of every run; the flow fails below 40 um channels
   * - F2
     - Mouth capacity was judged on both mouths together. The context
       channel's east mouth carries 469 to 522 nets against 439 to 451
       usable tracks, and the nets between the shared logic on the two sides
       of the column are not counted at all.
     - high
     - The flow's channel report counts nets by mouth. A 204 um context
       channel (candidate C) held its mouth, but global routing still
       overflowed by 14,747 on the placement, so the rule is off.
     - Run P15, candidates A to D; open in signoff/pending (routing)
   * - F3
     - On the first outline the north half of the west edge (1,030 um) holds
       only 1,634 pins at one pin every three tracks a layer.
     - medium
     - On the frozen outline the half edge is 1,270 um, and 1,000 pins a
       layer need 1.27 um each, three tracks. The pin script fails below two
       tracks.
     - Floorplans of run P15; the landing check holds each port's pins to
       its share of the edge
   * - F4
     - The shared logic at the mouths gets only 43 um beside the strips on
       the first outline, and its nets to the other side of the column need
       tracks that the section does not count.
     - medium
     - On the frozen outline 143 um lie on each side, but the nets across
       the column overflowed (257 nets with pins on both sides below its
       top in candidate B, against 28 in E4).
     - Run P15; open with F2
   * - F5
     - Cells added later: a diode drives no load; a repair buffer placed in
       a channel for a net to the shared logic is evicted up to 400 um and
       undoes the repair; a full channel cannot take a hold buffer; a tie
       cell shared by many BIST pins is never reached by the walk.
     - medium
     - A diode joins the channel of the cells on its net. A new cell joins a
       channel only when it stands in it and all its loads lie in it. The
       channels held 14 to 20% of cells after global placement, and the tie
       cells drive about two BIST pins each and are members. Evictions still
       cost 1.4 to 6 ns of setup at placement.
     - Run P15 (legalisation displacement and the repair reports)
   * - F6
     - The output budget of 3.175 ns must hold the clock insertion delay to
       the port registers, which the plan does not bound.
     - low
     - Open: the clock structure of the next floorplan, with its latency
       budget, is part of the closure work that follows.
     - signoff clocks and slack (pending)
