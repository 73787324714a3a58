B9: directed tests for the bank queue and the quota count, and the control survivors
=====================================================================================

Two paths of the frozen RTL were reached by no run of the bench: a read that finds its
row in a bank's write queue, and two quota releases for one requester in one cycle. We
checked this with a probe (``$display`` lines in a scratch copy of ``hn_databuf`` and
``hn_retry`` outside the repository) over all twelve runs of commit 675a5a7. No read
hit a queued row with a partial beat, no bank queue ever held two writes to one row,
and ``leaving`` never reached 2 for any requester. Two phases were added to the bench
(commit 7cbd8bb), and the four control survivors of runs B5 to B8 were looked at again.

Queued partial beats at the read-out
------------------------------------

The ``writes`` run now has the phase "Partial write beats held in a bank queue while
the read-out takes their line". No requester gives a txdat credit after a core reset,
and 22 ReadNoSnp fill the tracker and bring their lines into the buffer. A
WriteUniquePtl of requester 2 (byte enables ``0x0ff0_3c3c_00ff_a5a5``) takes the line
that requester 3 holds dirty and gets its DBIDResp, and its data are held back. When
the credits come, every reader sends beat 0 in turn, so bank 0 is read in every cycle
for 22 cycles and its queue cannot drain. The write data follow 0 to 8 cycles after
the credits. In six of the nine rounds the W read-out of the write then finds its own
beat 0 or beat 2 in the bank 0 queue (12 partial hits by the probe), and takes the
requester's bytes from the queue and the forwarded bytes from the macro. The
scoreboard checks the AXI W data, strobes and parity against the requester's bytes
over the forwarded line, and memory after the Comp.

The case that was listed as untested, both queue slots of one bank holding writes to
the same row when that row is read, cannot be reached at the pins. A row is one beat of one
entry's line, and the only line that is written twice while its entry lives is a
WriteUnique's inbound line (the forwarded beats, then the requester's). On one bank the
writes go forwarded beat k, forwarded beat k+2, requester beat k, requester beat k+2,
because the forwarded beats arrive in order and DBIDResp waits for all four. The queue
is a first-in first-out of two, and a new write goes into it whenever it is not empty,
so two writes to one row are never in it together. The probe never saw it, and a
scratch copy with the older and younger slot swapped in the merge passes all twelve
runs, as it must.

Two quota releases in one cycle
-------------------------------

The ``timeout`` run now has the phase "A timed-out read's quota release and another
read's retirement in one cycle". Requester 0 has a quota of 2 and the snoop timeout is
24 cycles. It sends a ReadShared that completes normally, then one whose snoop
requester 1 answers after 180 cycles, so that the second one times out and keeps its
entry blocked. Both CompAcks are held and then sent with the second one 3 cycles
before to 3 cycles after the first. At offsets 0 and +1 the early release of the
timed-out entry and the retirement of the other entry reach the counters in one cycle
(``leaving`` = 2, no allocation in that cycle, by the probe). Requester 0 must then take
exactly two of four CleanUniques beside its blocked entry, get its grants for the other
two, and take exactly two again once the blocked entry has retired.

Broken designs
--------------

Each break was made in a copy of ``rtl/`` under the build folder and run by hand with
the same Verilator options and all twelve runs.

===================================================  ==========================  =================================
Break                                                Runs that fail              First error
===================================================  ==========================  =================================
queued bytes of a partial hit ignored (the macro's   ``writes`` (12 errors)      AXI write to line 0x07db3ebc8
old bytes read instead)                                                          has ..., expected ...
one entry freed for a release and a retirement of    ``timeout`` (6 errors)      CompAck offset 0: requester 0
one requester in one cycle (``held - 1``)                                        took 1 entries beside its
                                                                                 timed-out entry, its quota is 2
older and younger queue slot swapped in the merge    none                        (the case cannot be reached)
===================================================  ==========================  =================================

Control survivors
-----------------

The mutant check of this run drew the same four survivors as B5 to B8. Each one was
worked out from the check's description of it. Mutant 98 was then proved equivalent to
the design at the pins of ``merced_hn`` (``make formal``, which runs
``tests/formal/mutant_proofs.py`` outside CI), and the proof of 100 stayed undecided.

The proof builds a miter of two copies of the RTL, the second with the mutant in its
one entry, and proves with SBY that every output pin and every input of the parts cut
out stays equal in both copies. The cut parts are the AXI bridge, whose two clock
domains would otherwise need a model of both clocks, and the eight SRAM macros. Their
outputs become inputs that both copies share, so the result holds for any behaviour of
those parts, the real one included. The clock gates of the core become load enables,
which is the same in every cycle, and every register starts at zero, as in the mutant
check's own proofs. The model has one clock, so every input, ``rst_core_n`` included,
changes at a clock edge. The engine is ABC's PDR after signal correspondence
(``&scorr`` with a conflict limit of 20,000, which takes the 29,000 registers of the
miter down to 11,000), with ``aigsmt z3`` for any trace. A check mutant that makes
entry 0 ask for a response in every cycle fails in 174 to 206 s with a trace, so the
set-up can fail.

=======  ======================================================  ======================  ===================
Mutant   Change                                                  Result                  How
=======  ======================================================  ======================  ===================
94       ``prepare_have_address`` in ``hn_mem_issue`` toggles    survives, listed        reading only
         while no slot is taken and no address arrives
98       entry 13: ``next_beat_error`` updated while the entry   equivalent              proof, 200 s
         is not valid
100      entry 19: bit 0 of ``send_error`` set at a timeout of   survives, listed        proof undecided
         a CleanUnique or WriteUnique
102      entry 5: ``data_wait`` cleared by any response other    survives, listed        scratch bench,
         than DBIDResp or CompDBIDResp                                                   proof stopped
=======  ======================================================  ======================  ===================

Mutant 98 can only act on a memory beat for an entry that is not valid, and the buffer
drops every memory beat of an entry that has no read outstanding. The proof confirms
that for every input at the pins. Mutant 100 sets bit 0 of the error field that an
entry would give its read data, but only at the timeout of a CleanUnique or
WriteUnique, which never sends read data. That is a reading of the RTL and not a
proof. Its proof ran for 40 minutes (PDR at frame 9 with 7,300 clauses) and stopped
undecided, and two more runs, one with two frames of signal correspondence and one
with ``dc2`` after it, stopped undecided after 33 minutes each. So 100 stays a
survivor, and ``make formal`` fails on it until it is decided.

Mutant 94 makes the write-back of a CleanUnique that finds its AW or W path busy at
its first chance wait one more cycle. At the pins this is an AW, its W beats and its
BRESP a cycle later, in the same order. The interface fixes neither the timing of a
write-back nor a bound that a one-cycle delay could break, so no test that follows the
interface can tell the two apart. It stays a survivor.

Mutant 102 is not equivalent at the pins for every input. It clears ``data_wait`` when
an entry that waits for write data sends any response other than DBIDResp, and an entry
only does that when a BRESP arrives with its ID although it has no write out, which an
AXI4 subordinate never sends (the bridge passes every BRESP of an ID below the depth
to its entry). A scratch bench outside the repository showed it: entry 5 holds a
WriteNoSnpFull that has its DBIDResp, and a BRESP with ID 5 is forced on the AXI pins
before the data. Both designs then send Comp at once. The design keeps waiting, takes
the data and writes them (AW with ID 5 at 753 ns), and ``err_protocol`` stays low. The
mutant frees the entry, drops the data and raises ``err_protocol``, and no AW follows.
The interface gives no outcome for a BRESP without a write, so no test written from it
can tell the two apart, and a proof would need the AXI4 rule as an assumption, which the
set-up does not have. PDR (after ``&scorr``) was still at frame 2 after 5 minutes and
was stopped, so ``make formal`` leaves 102 out unless it is named. It stays a survivor.

Sign-off and bench time
-----------------------

``signoff run signoff/merced_hn.toml --only lock,design,bench,coverage,mutants --out
build/so_tb -j 3`` on commit 7cbd8bb took 983 s beside layout runs on the machine. Its
summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 982 s
           note: survivor 94 (control): rtl/hn_mem_issue.sv:379: ...
           note: survivor 98 (control): rtl/hn_tracker_entry.sv:353: ...
           note: survivor 100 (control): rtl/hn_tracker_entry.sv:455: ...
           note: survivor 102 (control): rtl/hn_tracker_entry.sv:511: ...
   SIGNOFF PARTIAL merced_hn (not signed off): 5 passed; not run: gatesim, ...

Its report gives the items below. The two branches left are the test-mode bypass
arms of ``hn_reset_sync`` (line 22) and of ``merced_hn`` (line 177).

===========================  ===========  ==============================
Figure                       B5 to B8     B9
===========================  ===========  ==============================
Lines                        99.9%        100% (1,533 of 1,533)
Branches                     99.5%        99.68% (615 of 617)
Mutants, all draws           30 of 30     30 of 30
Mutants, control logic       16 of 20     16 of 20 (bar 14), survivors
                                          94, 98, 100 and 102
===========================  ===========  ==============================

The check still counts 98 as a survivor, because its own proof stays undecided within
its time limit, and the count does not follow the proof above. The bench figures are
unchanged (1000, 1000, 4 and 6).

The bench check alone, before and after the two phases:

=========================================  =============  =============
``--only lock,design,bench``, ``-j 4``     675a5a7        7cbd8bb
=========================================  =============  =============
bench check                                133 s          130 s
wall time                                  134.8 s        131.1 s
simulation, twelve runs together           16.6 s         13.9 s
``writes`` run                             6,025 cycles   8,836 cycles
``timeout`` run                            30,627 cycles  32,456 cycles
=========================================  =============  =============

The machine carried a load of about 6 from layout runs during both measurements, so the
wall times differ by noise. The two phases add 4,640 cycles, about 0.5 s at the bench's
speed of some 10,000 cycles a second, which leaves the 40 s limit of the bench far off
and adds about that much to each of the mutant check's runs of the two tests.

Not run for this record: ``make ci`` (its sign-off step asks for eight cores, more than
this work's share of the machine), gate-level simulation, and the old bench against the
broken copies, for which the probe showed instead that no old run reaches either state.
