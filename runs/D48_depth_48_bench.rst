D48: the bench at a tracker depth of 48
=======================================

The requirements let the tracker depth be set, and the bench and every layout use 24. D48 asks
how the bench fares at 48. In a scratch clone of commit e7205b5, ``TRACKER_DEPTH`` was set to 48
in ``tb/hn_tb_pkg.sv`` and as the default of ``rtl/merced_hn.sv``, and ``signoff run --only
bench -j 4`` ran the bench group with its seed 1 (353 s). Thirteen of 16 runs pass. ``ordering``,
``retry`` and ``timeout`` fail:

.. code-block:: text

   bench: memory holds 31 reads below entry 32                           (ordering, timeout)
   40 requests took entries while the tracker filled, expected 48        (retry)
   requester 2, below its quota with at most 32 entries in use, waited 24 cycles for a grant
                                                                         (retry)
   20 of 48 requests snooped behind the slow requester timed out         (timeout)
   ReadUnique ... did not time out behind requester 0 on entry 1         (timeout)

Each failure that was traced comes from a constant or a rule of the bench that holds at 24
entries only, and no fault of the RTL was found:

- The filler reads of the pass-back and credit sweeps wait 200 cycles to reach memory. Reads
  leave about one every 5 to 7 cycles while the same macro takes the allocation writes, so 200
  cycles cover about 31 reads.
- The retry run's fill sends 10 CleanUniques per requester, which is below the quota of 12 at a
  depth of 48, and its waits (45 and 50 cycles) are depth-24 figures.
- The bench's grant check never clears a requester's wait count when a PCrdGrant arrives. At 24
  entries the tracker fills within 24 cycles and the count never reaches its limit, but at 48
  the backlog of retries keeps it counting, although a trace of the retry unit shows a grant to
  that requester in every sampled cycle.
- In the timeout run, the wait after the slow requester (120 cycles) and the 8 cycles that the
  entry check allows past the expiry bound do not cover the NDERR beats that queue behind 24
  reads of four beats each. The RTL expires those entries 86 to 87 cycles after the snoop, within
  the bound of the timeout plus ``TRACKER_DEPTH``/2 plus 2 (90). A victim answer at the timeout
  plus 24 cycles falls inside the expiry window at 48.
- The bench learns that a requester was marked failed only from an NDERR completion at the pins,
  two cycles after the RTL marks it, so it expected a response to a snoop that correctly left the
  requester out.

A trial change of 46 lines in ``tb/merced_hn_tb.sv`` (waits scaled with the depth, the grant
count cleared on each grant, the timeout restored before the idle-quota step) passes 16 of 16
runs at 48 (360 s) and 16 of 16 at 24 (293 s). The unchanged bench passes 16 of 16 at 24 in the
same clone (319 s). The change was not committed, so the bench runs at 24 only.

Not settled:

- The interface (section Snoop timeout) does not say whether an answer counted at the same edge
  as the expiry counts as answered. The RTL's snoop unit reads the registered wait, so such a
  requester is still marked failed.
- Restoring the long timeout only keeps the bench's late view of failed marks out of that step.
  The same gap could show in other timing, also at 24.
- At 48, ``quota_probe`` of the ``config`` run sends exactly the quota, so it no longer checks
  that the quota holds.
- Only the bench group ran at 48, with seed 1. Coverage, mutants, gate-level simulation and the
  design check did not run, and the design check would need the unread-input entries for
  ``axi_arid[5]``, ``rn*_txrsp_flit[21]`` and ``snp_txsnp_flit[7]`` removed, since those bits are
  read at a depth over 32.
