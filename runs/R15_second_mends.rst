R15: the second mends from synthesis
====================================

R15 lays out the RTL that mends three defects which the first mends (e828572, run R14) left or
made: commit 4af8197, with the data buffer's check of a beat's sender moved to the choice cycle
at commit 81cc401 (section Layout). It runs in a checkout of 81cc401 on this machine with an
empty build folder, except the technology set-up, whose inputs are unchanged and which was
copied from R14's folder. Every stage from synthesis runs with ``make gds`` on ten threads.

The mends
---------

Each mend came with a test in the bench that fails on e828572's RTL and passes on 4af8197's.
The failing lines on e828572's RTL (bench built with a raised error limit, so that the
``timeout`` run reaches its last phase):

.. code-block:: text

   err_protocol raised without a cause                                              (ordering)
   CompData beat 0 for ReadUnique from requester 2 ... after its four beats and its CompAck
                                                                                    (ordering)
   write-back never issued on AXI; memory holds ..., the line was ...               (ordering)
   err_protocol not raised in time                                                  (ordering)
   snoop for line Z takes entry 1 50 cycles after its snoop of line Y, while the entry still
     waits for an answer from failed requesters 0100 (snoop timeout 64)            (timeout)
   requester 2's dirty line ... is lost                                              (timeout)
   ... past the timeout of 64, did not raise err_protocol                           (timeout)

- A read's own requester passing its line back. A requester that answers its own SnpUnique as
  any other snooper, after the forwarded line reached it and it stored into it, sends
  ``pass_dirty``, resp I and its line. The entry took that as a second dirty line: its beats
  either streamed out again as further CompData beats or reached a completed entry and were
  dropped, so the store was lost. Beats whose ``srcid`` is a ReadShared's or ReadUnique's own
  requester now go to the entry's inbound slot, which a read does not otherwise use, and never
  stream out. The entry completes once all four are in and writes that line to memory with every
  byte, in place of a ReadShared's write-back of the forwarded line.
- Repeated forwarded beats. A beat was written into any collecting entry whether or not its
  beat was already in, and the stream path sent it on. The data buffer now drops a beat that its
  entry already holds (from the forwarder, or of a line passed back) and raises ``err_protocol``.
- A failed requester's late answer. A snoop is known only by its entry index, so an answer that
  came after its entry had completed was taken by the index's next snoop. An entry now waits
  for the answers of the failed requesters that its snoop left out until each has answered or
  the snoop timeout has passed, using the timeout scan that already times the snoop, and stops
  counting against its requester's quota once only that wait holds it. A requester whose wait
  ends unanswered has lapsed on that index: its answers there are dropped with ``err_protocol``
  until ``rst_core_n``, and later snoops on the index take nothing from it. A beat of a failed
  requester taken during the wait announces its line, so the rest of that line is still taken
  after the wait and the entry does not stay blocked.

The interface (sections Transactions, Snoop timeout and Errors), the specification and the
integration notes give the new rules. The reference model follows them, with three new traces
that fail on the model before the change (17 traces pass). The forwarded beat's ``srcid`` is
now read, so the sign-off configuration no longer lists it as an unread input.

Bench, coverage and mutants
---------------------------

CI rehearsal B25 (``.ci/run`` on a clean clone of 70a43d8, empty HOME) passes in 20 min 11 s:
bench 16 of 16 items, coverage 100% of lines and 99.53% of branches, mutants 28 of 30 and 16 of
20 in control. The existing ``failed_entry_sweep`` needed one change of stimulus: its failed
requester stayed silent on the other requesters' CleanUnique snoops and so lapsed on the entry
that it later answers on. It now answers them with resp I, and its checks are as before.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 753 s
           note: survivor 23 (all): ... g_entry[18].u_entry.lapsed[0] stuck at 1 ...
           note: survivor 33 (all): ... g_entry[4].u_entry.left_out[3] stuck at 1 in
                 '{4{forward_beat}} & left_out' ...
           note: survivor 100 (control): ... g_entry[5].u_entry.valid stuck at 0 as the
                 condition of 'end else if (valid) begin', in the logic of ... next_lapsed

Survivors 23 and 100 showed that the ``timeout`` run reached the waits on a few entries only.
Survivor 33 marks an announced line for a requester that the snoop awaited, and that mark is
read only with the left-out bit, so by reasoning on the RTL no input can tell it apart. It was
not proved. The ``timeout`` run then got a sweep over every entry and every requester as the
failed one, an answer within the timeout and one past it (``failed_answer_sweep``). On the
bench with each survivor's change made by hand it fails:

.. code-block:: text

   ... raised err_protocol for failed requester 0's pass_dirty on entry 18, 20 cycles after
     the snoop and so within the timeout of 40                                   (survivor 23)
   CompData beat 0 for ReadShared from requester 3 ... has data d4fc2b33..., expected
     d23083e8...                                                                (survivor 100)

CI rehearsal B26 on 3e7c0d1, with that sweep and the RTL of 81cc401, passes in 25 min 5 s
(beside R15 and ``make formal``): bench 16 of 16, coverage 100% and 99.53%, mutants 29 of 30 and
17 of 20. The mutant set is drawn again from the changed RTL. Its survivors are 32 (all: entry 21
never takes a passed-back line, which the ``ordering`` run reaches on a few entries only), 96,
103 and 110 (control, the same changes as e828572's 96, 101 and 108). The ``ordering`` run then
got a sweep of passed-back lines over every entry and every requester
(``pass_back_entry_sweep``), which fails on the bench with survivor 32's change made by hand:

.. code-block:: text

   ReadUnique from requester 0 ... raised err_protocol for requester 0's answer to its own snoop
     on entry 21 with the line it stored to                                     (survivor 32)

CI rehearsal B27 on e5f5bce passes in 23 min 34 s: bench 16 of 16, coverage 100% and 99.53%,
mutants 30 of 30 and 17 of 20, survivors 96, 103 and 110.

Equivalence proofs
------------------

``make formal`` ran on a clean clone of 81cc401 beside R15 (its mutants keep the names of
e828572's set, and each change is put in by its text, not by its line):

.. code-block:: text

   mutant check ...: FAIL with abc pdr in 225 s
   mutant 101, entry 13, ... next_beat_error ...: PASS ... in 231 s
   lemma lemma-class, lemma-allocation, lemma-idle, lemma-reads, lemma-done: PASS (19 to 22 s)
   lemma lemma-pick, entry 19, ...: UNDECIDED with abc pdr in 2402 s ... expected PASS
   lemma lemma-false, entry 19, ... (false, must fail): FAIL with abc pdr in 709 s
   mutant 108: not run, because its assumptions lemma-pick are not proved

So the change of the present survivor 103 is proved equivalent at the pins, and that of 110
(e828572's 108) is not decided, although the repeated beats of ``lemma-pick``'s earlier bounded
counterexample are now dropped. ``make formal`` fails.

Layout
------

A first start from 4af8197 was stopped after placement. Synthesis gave 74,382 logic cells and
1,419,669 um2 (R14: 69,442 and 1,358,670), and placement ended at -1.38 ns (TNS -255 ns, R14:
-0.76 ns). Every one of the ten worst setup paths of ``reports/place_setup_paths.txt`` started at
``u_databuf.stage_source[0]``, the staged sender of a forwarded beat: its compare with each
entry's requester and its select of each entry's accepted senders lay in front of the stream
path, the entries' ``done`` and the read command.

.. code-block:: text

   u_tracker.g_entry[0].u_entry.done$_DFF_PN0_/D     6.86    8.89   -2.04 (VIOLATED)
   u_rsp.stage_tag[109]$_DFF_PN0_/D                  6.92    8.34   -1.42 (VIOLATED)
   u_databuf.command_to[1]$_DFF_PN0_/D               6.93    8.28   -1.35 (VIOLATED)
   u_rsp.general_index[3]$_DFFE_PN0N_/D              6.88    8.20   -1.32 (VIOLATED)

Commit 81cc401 tells a read's own requester's beats apart in the choice cycle, where the sender
comes from the queue head's register, and keeps them in a staged vector of their own. The sender
is staged one-hot, so the check in the stage cycle is an AND-OR of flops. The bench passes 16 of
16 items on it. Synthesis of 81cc401 gives 74,048 logic cells and 1,419,984 um2, and R15 started
again from it. ``signoff run --only size`` on that netlist passes (2 of 2 items, 78,096 cells);
equiv, structure and crossings need the final database and did not run. The core keeps the
frozen outline (``FROZEN_CORE``), at a planned utilization of 58.2% (R14: 56.3%). The fix round asks each
output for 0.1 ns more output hold (``FIX_OUTPUT_HOLD``), the figure that closed output hold in
sign-off in trial F7 (run record R14), so that its hold cells go in with the round's other
repairs and its one route.

Stage figures at slow, on each stage's own estimates, against R14 (the RTL of e828572):

==================================  ======================  ======================
Stage                               R15 (81cc401)           R14 (e828572)
==================================  ======================  ======================
placement, first repair             -10.92 to -2.21 ns      -9.77 to -1.85 ns
placement, last repair              -1.28 to -1.00 ns       -0.93 to -0.76 ns
clock tree, after its repair        -1.74 ns (TNS -466 ns)  -1.51 ns (TNS -270 ns)
routing stage, repair               -4.36 to -3.16 ns       -3.22 to -2.69 ns
routing stage, after the reroute    -4.33 ns                -3.08 ns
routing stage, overflow             522, then 503           103, then 101
==================================  ======================  ======================

At the clock tree the worst paths run from the data buffer's staged beat (``stage_beat``,
``stage_dataid``) to the ports' ``txdat_credits``: the check that drops a repeated beat lies on the
stream path, and it costs about 0.2 ns against R14 there. The routing stage loses far more. Of
the 432 congestion boxes of the first global route (R14: 66), 276 lie within x 600 to 1,000 um
and y 762 to 1,524 um, and 173 of them above y 1,270 um, at the macro column's top west corner,
where R10's markers and the shorts of trials F7 and F8 were. The nets there are mostly repair buffers' nets. The RTL of
81cc401 has 4,606 more logic cells than R14's, and the core keeps the frozen outline, so the
planned utilization rose from 56.3% to 58.2% while ``PLACE_DENSITY`` stayed at 0.62. The
routability-driven global placement then has less room to spread the cells of a congested
region.

With 503 of overflow and -4.33 ns, R15 was stopped at the start of its detailed route, which
would only route the congestion in. Its databases up to the routing stage are kept.

To tell the placement's share from the tree's and the routing stage's repairs, ``make
congestion-probe`` (scripts/congestion_probe.tcl, added here) routes a placed database globally
before the clock tree and writes nothing back. On the two placements, each in its own folder on
two threads:

==================================  ======================  ======================
Placed database                     R15 (81cc401)           R14 (e828572)
==================================  ======================  ======================
overflow                            94 (Metal5 51)          8
usage of the routing resources      45.97%                  41.86%
setup at slow on the routes         -6.02 ns                -4.51 ns
==================================  ======================  ======================

So R15's placement already overflows twelve times as much as R14's, with 4.1 points more of the
routing resources used for 6.6% more logic cells. The mends added wide per-entry buses between
the tracker and the data buffer: each entry's accepted senders, held beats and passed-back beats
(4 bits each) and its collecting flag go to the data buffer's check, 312 nets in all, and the
staged sender and the passed-back strobes come back. Both units sit at the top of the macro
column, where the congestion is, so we take them as the main cause, though no run has shown it
yet. Making the check inside each entry, with only the staged beat's
sender and number broadcast and one strobe an entry back, would take most of those nets away.
That is an RTL change for the next layout, and the bench must judge it first.
Trial R15b places the same RTL with ``PLACE_DENSITY`` 0.64, which keeps R14's ratio of target
density to utilization (0.62 to 56.3%, 1.10), to be judged at global route against R15. Trial
R15c adds commit 5bfaac7 (branch ``stagerep``), which finds a repeated beat in the choice cycle so
that the repeat check leaves the stream path; the bench passes 16 of 16 on it, but no test sends
a repeat in the cycle right after its first beat, which is the case that its bypass serves. Both
trials were still in their placement repairs when this record was written (R15b at -1.35 ns and
R15c at -1.11 ns in the middle of a placement repair, figures that are not final), and the end of
the session stops them. Their stage databases stay in their folders.


Both trials then ended their placements, and the global routes of their placements overflow by
163 (R15b) and 303 (R15c), against R15's 94. Run record R16 compares the wire lengths of R14's and
R15's placements and finds the growth spread over the mended logic, not in the check's nets, so the
RTL change proposed above was not made, and ``stagerep`` stays an unmerged branch.
