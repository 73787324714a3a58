P6: a slew limit for the buffering after placement
===================================================

P5 left the worst paths of the retimed RTL at -10.61 ns, and most of their
delay was not logic. On the path from an entry's ``valid`` to
``u_retry.held`` the report showed ``sg13g2_buf_1`` fanout buffers driving
0.2 pF with 1.2 to 1.5 ns edges, and a ``nand2_1`` driving eight loads in
1.85 ns::

    Fanout    Cap   Slew   Delay    Time   Description
         7  0.225  1.143   0.958   1.271 v fanout7534/X (sg13g2_buf_1)
         8  0.216  1.362   1.309   4.130 ^ fanout6972/X (sg13g2_buf_1)
         8  0.244  2.244   1.854   8.372 v _54320_/Y (sg13g2_nand2_1)

``repair_design`` buffers only to the limits it is given, and the kit's
limit is 2.5 ns, so it chose the smallest buffer that met it. The capped
setup repair after it reaches only 5% of the failing endpoints.

We first looked at the synthesized netlist with zero wire load and fanout
buffering only. The same cones then miss by about 10 ns. Most of that comes
from nets of 300 to 390 loads (``u_databuf.command_bank`` and the port
choice of the data buffer), which that analysis left unbuffered, and the
logic between them is 20 to 25 levels. So the cones need both better
buffering and RTL work.

The flow now sets a 1.0 ns limit for ``repair_design`` after placement
(``PLACE_MAX_SLEW``). Sign-off still judges the kit's limit. All runs start
from the same global placement of commit 2c3ffca (RTL of 3f89182, 63,557
logic cells) on four threads, except P6 itself (below).

=========================  ===========  ==========  ==========  ==========  ==========
Setting                    Buffers      WNS after   WNS after   TNS after   Time of
                           inserted     buffering   repair      repair      the stage
=========================  ===========  ==========  ==========  ==========  ==========
kit's limit (P5 repeated)  12,695       -16.44 ns   -10.53 ns   -14,916 ns  11.6 min
1.0 ns (P6)                14,271       -14.26 ns   -7.51 ns    -8,936 ns   11.1 min
0.6 ns                     not ended    -           -           -           stopped
=========================  ===========  ==========  ==========  ==========  ==========

WNS and TNS here are before legal placement, from the repair report. After
legal placement P6 gives -7.58 ns and -9,070 ns (P5: -10.61 ns and -15,009 ns).
P6 is the placement stage of the clean-checkout pass R2 (commit 9bf9c06, six
threads), which repeated the four-thread trial's figures exactly. With the 1.0 ns limit the failing
endpoints fell from 4,844 to 3,888, and the design area grew from
2,165,179 to 2,192,883 um2 (53% to 54%). The 0.6 ns limit was still buffering
after 18 minutes and was stopped.

The worst path is now a tracker path, from an entry's ``valid`` through the
retire and free pickers into every entry's ``predecessor``. It still runs
through 15 buffer stages of 0.5 to 0.9 ns each. Of the worst 3,000 endpoints,
the largest shares of summed slack are:

=====  ==========  ==========  ========================================================
Count  Sum (ns)    Worst (ns)  Start and end
=====  ==========  ==========  ========================================================
120    -735.8      -7.51       entries' ``valid`` to entries' ``predecessor``
312    -1,028.8    -5.03       ``u_databuf.command_bank`` to the bank 0 macros' inputs
141    -347.1      -3.55       ``u_databuf.read_stage_older`` to ``bypass_data``
89     -259.4      -3.48       entries' ``valid`` to ``u_mem_issue.slot_of``
52     -159.3      -3.94       the arbiter's pick (``config_port``) to ``pick_flit``
=====  ==========  ==========  ========================================================

Wider repair
------------

With the slew limit in, the capped repair no longer stalls. Two further
repairs of P6's database before legal placement, on one thread, each
starting from the 5% repair:

=============================  ==========  ==========  =========  ==========  =========
Further repair                 WNS         TNS         Failing    Area        Time
=============================  ==========  ==========  =========  ==========  =========
none (P6)                      -7.51 ns    -8,936 ns   3,634      2,192,883   -
20% of the failing endpoints   -3.17 ns    -1,475 ns   1,419      2,199,366   6.6 min
50% of the failing endpoints   -2.61 ns    -476 ns     719        2,202,456   10.6 min
=============================  ==========  ==========  =========  ==========  =========

The 50% repair resized 1,793 cells upward, inserted 353 buffers, removed 168
and swapped pins on 335 cells, for 0.4% more area. The placement stage now
repairs 50% of the failing endpoints. The worst endpoint after it is the snoop
timeout scan (``u_snoop`` into ``expired_valid``), and the cones above are
still the RTL work. The goal of -0.375 ns is not reached.
