R16: the mended RTL with partial blockages at the strip mouths
==============================================================

R15 laid out the RTL of commit 81cc401 and was stopped at its routing stage, with global routing
over by 503 (R14: 101). R16 lays out the same RTL again with one change of placement, partial
blockages above the strips beside the macro column (commit 779727d, where its trial is called T1).
The netlist, floorplan and power grid are R15's, copied with their stamps from R15's folder into a
clone of the trial's commit, since their inputs have the same content. Placement ran there on three
threads and every later stage on ten, with ``make``.

Where the congestion comes from
-------------------------------

``make congestion-probe`` routes a placed database globally before the clock tree. On R14's and
R15's databases after global placement with their clones and reset trees (``PROBE_STAGE`` =
3_1_resets, before any repair) neither overflows, but R15 asks for 8.7% more wire:

.. code-block:: text

                       R14 (e828572)      R15 (81cc401)
   usage, 3_1_resets   37.43%             40.69%        overflow 0 and 0
   usage, 3_place      41.86%             45.97%        overflow 8 and 94

The half-perimeter wire length of the same databases, summed by the driving cell's place in the
hierarchy, grows by 548,000 um (8.2%). Of that, 349,000 um are nets of unnamed logic cells (4,040
more nets), 71,000 um the tracker entries' own registers, and the rest is spread over the tracker,
the data buffer's slots, the context memories and the reset trees. The 312 nets of per-entry state
that the tracker sends the data buffer for its beat check are not a group of their own in the
flat netlist, so moving that check into the entries, as R15's record proposed, would leave the
same logic between the same registers. The growth is the mended logic itself, on the frozen
outline.

Most of the overflow sits in a few gcells at the macro column's top west corner, where the strip
beside the column ends (x 600 to 640 um, y 1,440 to 1,480 um): 71 of R15b's 163 there, 33 in
R14's routing stage. The nets that leave the strip for the logic above turn there, among the
densest cells of the placement.

Trials
------

Each trial places R15's netlist and is judged by the global route of its placement:

==========  ===========================================  =============  ==========  ===========
Trial       Change against R15                           Placement WNS  Overflow    Usage
==========  ===========================================  =============  ==========  ===========
R15         none                                         -1.42 ns       94          45.97%
R15b        ``PLACE_DENSITY`` 0.64                       -2.24 ns       163         45.50%
R15c        0.64 and the repeat check of 5bfaac7         -1.63 ns       303         46.13%
R16c        ``PLACE_DENSITY`` 0.60                       -2.47 ns       171         46.46%
R16b        mouths 160 um high, 100 um reach, 20%        -1.01 ns       105         46.00%
R16a (R16)  mouths 80 um high, 50 um reach, 30%          -0.80 ns       41          45.77%
==========  ===========================================  =============  ==========  ===========

The blockage is created with ``create_blockage -max_density``, but after placement R16a's west
band holds no cell at all (R15's placement has 562 in the same box), so at 30% it acts as a full
blockage. Whether the global placer or the legaliser empties it was not examined.

Placement WNS is the last line of the placement log (``wns max``); R15's -1.00 ns in its own
record is the last repair, before the final legalisation. Density moves the overflow both ways, so
it stays at 0.62. In R16a the corner's gcells carry 20 of overflow against R15b's 71 (commit
779727d compares the two), and no bin of 200 um holds more than 26. R16b's larger band did worse, for a reason not examined. Only
one placement of each setting ran, so the ranking between close results is not known to be
stable.

Stages
------

R16 continues R16a's placement in the same folder, after a checkout of commit 779727d there, whose
stamps match the trial's. The clock tree and the routing stage ran with ``make groute`` on ten
threads (00:30 to 01:08), and the detailed route with ``make gds`` on twelve from 01:31.

==================================  ===================  ===================  ===================
Stage (setup at slow)               R16 (779727d)        R15 (81cc401)        R14 (e828572)
==================================  ===================  ===================  ===================
placement, last line of the log     -0.80 ns             -1.42 ns             -0.74 ns
clock tree, after its repair        -1.79 ns             -1.74 ns             -1.51 ns
routing stage, repair               -4.16 to -3.23 ns    -4.36 to -3.16 ns    -3.22 to -2.69 ns
routing stage, after the reroute    -3.61 ns             -4.33 ns             -3.08 ns
global route, first overflow        197 (48.38%)         522                  103 (44.88%)
overflow in the repair's report     165                  503                  92
==================================  ===================  ===================  ===================

The overflow in the repair's report is the sum over the boxes of ``groute_congestion_repair.rpt``.
Of R16's 165, 75 lie east of the column's top (x 1,000 to 1,200 um, y 1,200 to 1,400 um) and 33
at the top west corner, so the band moved part of the crowding to the east side. The routing stage
still overflows by twice R14's figure, and setup there reads 0.5 ns worse. R14 went on from 101
and routed clean after its ECO stage, so R16 goes on to the detailed route, which shows whether
the router clears these gcells.

Detailed route and ECO stage
----------------------------

The detailed route ran 49 minutes on twelve threads and stopped after its pass 4, as set:

.. code-block:: text

   pass            0        1        2        3        4
   violations   55,543   18,220   16,367      292       22

R14 left 62 after the same passes. Of R16's 22 (20 shorts, 2 metal spacing), 18 lie within
50 um of the top west corner of the top buffer macro (x 598 to 628 um, y 1,455 to 1,505 um), the
corner where every earlier layout had its markers. The ECO stage routes the whole block again, so
these are not yet a result.

The ECO stage was running when this record was written. Its reports so far
(``reports/eco/*_setup_slow.txt`` and ``*_hold_*.txt``) read setup at slow -3.438 ns on the
routed database and -2.173 ns after its repairs, with hold failing on 788 slow and 2,093 fast
endpoints before them and on 0 and 7 after (R14: -2.744 and -2.029 ns, 3 and 10 endpoints after
the whole stage). The stage's whole-block route had begun. The session ended during the stage, so the fix round, the GDS and the sign-off of
R16 are still to run, from ``6_droute.odb`` in the run's build folder.

Judging run R16-DR
------------------

R16-DR is the detailed route before the ECO stage, filled and written to GDS in a clone of
779727d of its own (``make final.gds`` on three threads, 10 minutes), as R14-DR was. ``signoff
run --only rtl -j 2`` on it passes, 7 of 7 items in 1,706 s, so the routed netlist of 81cc401's
RTL matches that RTL. Its notes say what the check left out: it compares with ``scan_en`` and
``test_mode`` at 0, does not compare the ``scan_out`` outputs, and 4 of its 58,674 compare points
(bit 46 of the AW FIFO's rows) rest on 20,000 random cycles rather than a proof, as in R14-DR.
No other check ran on it.

Rebuild from synthesis
----------------------

The machine that held R16's folder was replaced, and every build folder was lost with it. R16
was therefore built again from synthesis in a clone of commit 854cf6c, whose flow, settings and
stamps have the same content as 779727d's (only comments of the settings changed). Each stage
ran on the thread count it had in R16: power grid on ten threads, placement on three, tree and
routing stage on ten, and the detailed route and later stages on twelve, in one script of
``make`` calls started at 06:26.

Every figure up to the detailed route came out the same as before:

==================================  ===========================  =============
Stage                               rebuild (854cf6c)            R16
==================================  ===========================  =============
synthesis                           74,048 logic cells           74,048
placement, last line of the log     -0.80 ns, TNS -69.21 ns      -0.80 ns
clock tree, before / after repair   -1.966 / -1.791 ns           see below
routing stage, repair               -4.156 to -3.234 ns          -4.16 to -3.23 ns
global route, first overflow        197 (48.38%)                 197 (48.38%)
detailed route, passes 0 to 4       55,543 to 22                 55,543 to 22
==================================  ===========================  =============

The tree's log line gives -1.966 ns before the stage's repair and -1.791 ns after it. The
earlier text of this record gave -1.96 ns for the figure after the repair, which was the line
before it, and the stage table above now gives -1.79 ns. R15's -1.74 ns could not be read again,
since its folder is gone. On this machine the stages ran faster: placement took 41 minutes
(06:28 to 07:09), the tree and routing stage 27 and the detailed route 31 (07:36 to 08:07).

The rebuild's ECO stage started at 08:08 and repeated R16's figures as far as R16 had gone:
setup at slow -3.438 ns on 1,623 endpoints before its repairs and -2.173 ns on 457 after them,
with hold failing on 2,093 fast endpoints before its hold repair and on 7 after it (worst
-0.057 ns), and on none at slow. It was in the antenna repair of its whole-block global route
when the session ended, and the machine was replaced again before the next one, so this
rebuild's folder is lost as well. Run R17 lays out the same RTL and flow from a clean checkout.

Bounded lemma checks
--------------------

``make formal`` could not prove ``lemma-pick`` on 81cc401's RTL in its 2,400 s (run record R15).
Run B29 asked how deep it holds instead. ``tests/formal/mutant_proofs.py lemma-pick lemma-false
--depth 60`` runs each named check as a bounded check (``abc bmc3``) on the same reduced model,
one thread, beside the rebuild's placement.

=================  ==================  ===============
Check              depth 60            time
=================  ==================  ===============
lemma-class        holds               10 to 20 s
lemma-allocation   holds               10 to 20 s
lemma-idle         holds               10 to 20 s
lemma-reads        holds               10 to 20 s
lemma-done         holds               10 to 20 s
lemma-pick         holds               1,108 s
lemma-false        fails               21 s
=================  ==================  ===============

On e828572's RTL ``lemma-pick`` failed at step 16, on a snooper that forwards one line as eight
beats, so the mend that drops a repeated beat removed that trace. A bounded check proves nothing
beyond its depth, so the script exits 1 and says that no mutant is decided, and survivor 110
still stands. ``lemma-false``, the deliberately false invariant, is seen to fail.
