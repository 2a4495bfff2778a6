Top: new partition outline, first route
=======================================

The top was taken from detailed placement with a placeholder partition to a routed layout and a
GDS with the partition's own abstract (137.052 x 83.97 um, ``BANK_QUEUE_DEPTH`` 4). Runs r1 to
r9 were made with ``make finish-sgu_top SGU_PARTITION_VIEWS=layout`` on four threads, the
partition views taken from a copy of the partition's results in ``build/sgu_top/partition_views``.
Excerpts of the logs are in ``runs/t01-top-first-route.txt``. Every figure that involves the
queue SRAMs rests on their typical-only model and is an estimate.

Floorplan
---------

The outline script gives a die of 284.040 x 304.560 um (was 309.1 x 320.2), a spine band of
136.62 um between 83.97 and 220.59 um, and a vertical channel of 9.936 um. All 1,336 west pins
fit the band's edge on M4 and M6, and the 207 south pins take 207 of the 275 free channel tracks.
The partitions sit flush at the corners as R0, MY, MX and R180, each with its pins in the half of
its band edge nearest the centre.

We kept the queue SRAMs in one row across the middle of the band, the even set in the west half
and the odd set in the east half, both with their pin edges toward the centre. The queue input
register (A2) writes either set and both head buffers sit at the centre beside the issue logic,
so the centre is where each set's write and read buses start and end. Facing the pins away from
the centre would add the width of a set to every one of the 1,500 read and write wires.

Clock tree
----------

* The tree is bounded to 50 ps of skew. Unbounded, it spent 131 ps on setup, and scan hops
  between far leaves then needed hold cells.
* The shared scan reorder now runs after the tree. Chain 40, for example, has 680 flops on 29
  clock leaves and changes leaf 28 times along its length, against 284 before the reorder.
* The partitions are balanced by the tree from the insertion delay in their timing views. In
  the routed r7, their clock pins arrive at 149 to 161 ps (slow) and 93 to 101 ps (fast), while
  the top's registers average 367 ps and 223 ps. The partition's own tree takes 209 to 253 ps
  (slow) and 131 to 168 ps (fast) by its views.
* Routed and extracted, the top's clk registers arrive between 293 and 392 ps at the slow corner
  (1st to 99th percentile, mean 367 ps) and between 186 and 235 ps at the fast corner (mean
  223 ps).
* The clock pin stands at 148.9 um on the west edge, in the middle of the band. In r3 the root
  buffer sat at the pin, and the first branch took 33 ps (fast) and 53 ps (slow) to the band's
  centre, against 97 ps of unbuffered wire before.
* The return port's clock gate, whose enable comes from ``ret_ready`` in the same cycle, no
  longer hangs at the root. It takes a leaf of the tree (195 ps at the slow corner in r3), and
  the path met setup after the tree (+11 ps in r3). In sign-off of r7 it has +97 ps at the slow
  corner, as has ``req_valid`` into the request port's gate, so no RTL change is needed.
* The SRAM clock buffers are placed at each SRAM's clock pin and fed from the tree net, of ten
  tried, that comes nearest 60 ps ahead of the registers' mean at the fast corner. This took the
  lead from 27 to 64 ps to 44 to 59 ps in r7 by the flow's estimate after the tree. Routed and
  extracted, the leads are 59.1, 55.6, 58.2, 58.5, 64.0 and 63.8 ps (even0 to odd2), so one SRAM
  stays under the 58 ps that its hold needs. The tree's levels lie some 20 ps apart near it. No
  SRAM input is among the classes of ten or more hold buffers.

Hold buffers
------------

Hold buffers were counted after the tree and classified by the register pin that each chain
ends on.

* The old count of 20,700 was mainly scan shift. The reorder and the skew bound removed those:
  scan inputs now take 319 buffers (r7).
* Return input registers take 472. The partition's outputs launch from its own tree, and the
  5% derates on some 220 ps of tree on either side leave them about 10 ps short.
* Request port registers take 4,099, on 818 inputs. The minimum input delay is 0 from the
  registers' mean arrival, and the hold check pairs an early-derated reference register with a
  late-derated capture clock. In r3, for ``req_data[4]``, the reference clock arrived at
  201.8 ps and the port register's at 235.1 ps (fast corner), so the check required 249.9 ps
  against 240.6 ps from the port's own buffer and wire. The count moves with the port group's
  place in the tree (2,367 in r5, 4,099 in r7).
* In r8 the port registers' clock gate was moved to an earlier tree net, 15 ps ahead of the
  mean. Port buffers fell by 725, and the A0 to A1 registers, which copy most fields unchanged,
  took 641 more. The change was taken back.

Results
-------

======  =============================  ======  ============  =========  ===========  ===  ==========
run     change                         cells   setup WNS     hold bufs  GR overflow  DRC  note
======  =============================  ======  ============  =========  ===========  ===  ==========
before  placeholder, old outline       77,000  -40 ps (CTS)  20,700     71
r1      new outline, placeholder       54,455  +30 ps (DP)
r2      skew bound, scan reorder               +7 ps (GR)    4,281      57                3 min
r3      partition views, LVT tree              +3 ps (CTS)   3,361      60
r4      port registers 20 ps early             +3 ps (CTS)   5,591                        taken back
r5      SRAM clock candidates timed            +3 ps (CTS)   3,572      failed            stopped
r6      no repair after global route   63,537  +32 ps        3,572      69           0    routed
r7      partition geometry in netlist  65,812  +21 ps        5,355      73           0    5.3 min
r8      port gate clocked 15 ps early                        5,414                        taken back
r9      hold repair on global route                          +5,958                       taken back
======  =============================  ======  ============  =========  ===========  ===  ==========

Cells are standard cells without taps and fill (synthesis: 47,308 cells, 13,661 registers).
Setup slack is the flow's own figure at the stage named, over both corners. r3 to r6 were laid
out with the placeholder's pin and strap geometry, because the synthesized database kept the
placeholder's partition master although the timing views had changed. Sign-off found the
partitions' supply pins unconnected in r6, and r7 was made again from synthesis. The top's
synthesis now runs again whenever the partition views named to it change.

Sign-off of r7
--------------

``signoff run signoff/sgu_top.toml --only timing,layout --out build/signoff/sgu_top-r7 -j 4``
took 31 minutes and ended in FAIL on slack and sdc (12 checks passed).

===========  ========================================================================================
check        result
===========  ========================================================================================
slack        setup met at every corner (func: +27 ps SS, +138 ps TT, +202 ps FF, shift: +4.56 ns SS).
             Hold +16 ps SS and +3.6 ps TT. At FF 15 of 29,900 endpoints miss, by 21.5 ps in all,
             worst -4.9 ps (``scan_in[49]`` to ``u_issue.issue_lane[18]`` SI), in func and shift.
placement    pass (4 of 4)
grid         pass (7 of 7), failed in r6 as said above
macros       pass (11 of 11)
routing      pass (6 of 6), no router marker, open or short
power        pass, 62.8 mW at TT from the power-virus run (partitions and SRAMs as estimates)
ir           pass, VDD 1.23% (8.6 mV) and VSS 1.5% (10.5 mV) against the top's 2.0% share
clocks       pass (16 of 16)
exceptions   pass (3 of 3)
constrained  pass (19 of 19)
sdc          fail: the scan ports had no port budget in func, where the scan constraints give
             them half of their clock's period. The configuration now gives them 50%.
===========  ========================================================================================

The hold misses are three scan input ports into the first flops of top chains, five address
to queue staging paths (A1 to A2) and seven scan hops, each under 5 ps. They appeared after
routing, since the repair after global routing is skipped. A hold repair on global-route
parasitics (r9) found 630 endpoints and added 5,958 buffers, which extraction after routing
does not justify, and was taken back. The sdc check with the new scan port entry was started
again (``build/signoff/sgu_top-r7-sdc``) and had not finished when this record was written.
The whole sign-off run was not made: the partition's own
whole run has not passed yet, which the top's levels check needs.

What failed and what is open
----------------------------

* Global routing ends with 73 gcell edges over capacity by one track (M6 36, M4 22, M2 10),
  below the pin corners of the two SRAMs nearest the centre and along the band's lower edge
  west of the channel. Detailed routing cleared them with no violation.
* In r5 the repair after global routing rerouted the die from scratch and overflowed at the
  centre. That repair is now skipped (``SKIP_INCREMENTAL_REPAIR``), and timing is repaired after
  the tree only.
* The flow's final report has 13 hold misses, the worst -3.5 ps on a scan input port path.
* The partition's run writes no typical timing view. The top's flow writes one from the same
  layout (``make partition-typical-sgu_top``) for sign-off's typical corner.
