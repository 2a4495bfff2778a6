Top: hold ECO on the routed layout
==================================

Sign-off of the routed top (r7 in the first route record) met setup everywhere and missed hold
at the fast corner on 15 of 29,900 endpoints, by 21.5 ps in all. The misses are three scan
input ports into the first flops of top chains, five A1 to A2 queue staging paths and seven
scan hops, all under 5 ps, in both func and shift. They appeared after detailed routing, once
the repair that follows the tree had been made on estimated wires. We repaired them by an ECO
on the routed database, as a stage of the flow after ``finish-sgu_top``.

Failing lines before
--------------------

From ``build/signoff/sgu_top-r7/timing/func/FF/hold.rpt`` (shift gives the same five first):

=====================================  ==========================================  =========
startpoint                             endpoint                                    slack
=====================================  ==========================================  =========
``scan_in[49]``                        ``u_issue.issue_lane[18]`` SI               -4.9 ps
``u_address_gen.address_data[7]``      ``u_request_queue.stage_entry[215]`` D      -3.7 ps
``scan_in[47]``                        ``u_issue.issue_opcode[30]`` SI             -3.4 ps
``u_address_gen.address_data[45]``     ``u_request_queue.stage_entry[253]`` D      -1.8 ps
``u_issue.issue_data[52]``             ``u_request_queue.g_entry[0].data_q[41]``   -1.8 ps
=====================================  ==========================================  =========

Flat timing across the hierarchy showed -15.9 ps at FF on ``scan_in[49]`` into ``u_issue`` SI
pins, and -0.15 ps on a partition output into ``u_return.input_data[429]``.

The ECO
-------

``make eco-sgu_top SGU_PARTITION_VIEWS=layout`` runs ``flow/sgu_top/eco_hold.tcl`` on
``6_final.odb`` and writes ``5_route.odb`` of the flow variant ``eco``. The stock final stages
and the GDS merge then run on it, so the new layout is ``results/asap7/sgu_top/eco/6_final``
(odb, def, gds), and the base stage files are kept. The sign-off configuration reads the new
DEF and GDS. The whole stage took 50 s on six threads.

The script extracts the routed layout, reads the SPEF for both corners and only then reads the
constraints, with no mode set, so scan_en is free and shift paths are timed together with the
functional ones. The order matters because the port budgets count from the registers' mean
clock arrival. Read before the SPEF, the budgets moved and the script saw 6 misses (worst
-3.5 ps) and none of the scan port paths. Read after it, it saw 10 misses, worst -5.86 ps and
-23.5 ps in all, against sign-off's 15, -4.9 ps and -21.5 ps.

* A first run with ``repair_timing -hold`` at a 6 ps margin found 79 endpoints and inserted
  2,143 hold buffers, and resized 387 cells. The repair drops the extracted parasitics of each
  net that it edits, so each path it buffers looks faster than it is. That run was taken back.
* The ECO now takes every endpoint under the 6 ps margin (the flow's ``HOLD_SLACK_MARGIN``)
  from the extracted timing before any edit, and puts one ``BUFx2_ASAP7_75t_R`` ahead of its
  pin by ``insert_buffer -load_pins``. An endpoint with less than 40 ps of setup slack, or a
  port, is skipped and logged. None was.
* Unchanged cells are locked around ``detailed_placement``, the wires of the 166 nets on the
  new buffers are destroyed, and the incremental global route and ``detailed_route`` wire them
  again. Fill and the supply connections are then restored.

The 83 buffers sit on 53 D pins and 30 SI pins (47 in ``u_request_queue``, 29 in ``u_return``,
7 in ``u_issue``), ``u_issue.issue_lane[18]`` SI and ``u_return.input_data[429]`` among them.
The router ended with no violation after four iterations.

Results
-------

===========================================  ========================  ========================
figure                                       r7                        ECO
===========================================  ========================  ========================
cells added                                                            83 (BUFx2, RVT)
ECO session: setup WNS (SS)                  +20.65 ps                 +20.65 ps
ECO session: hold WNS (FF)                   -5.86 ps                  +6.01 ps
ECO session: hold misses (FF)                10, -23.5 ps              0
router violations                            0                         0
sign-off func setup SS / TT / FF             +27 / +138 / +202 ps      +27 / +138 / +202 ps
sign-off shift setup SS / TT / FF            +4.56 / +4.67 / +4.73 ns  +4.56 / +4.67 / +4.73 ns
sign-off hold SS / TT / FF (func and shift)  +16 / +3.6 / -4.9 ps      +18.1 / +14.0 / +5.2 ps
sign-off hold misses at FF                   15, -21.5 ps              0
sign-off placement, routing                  pass                      pass
===========================================  ========================  ========================

Sign-off was run as ``signoff run signoff/sgu_top.toml -j 6 --only timing,routing,placement
--out build/signoff/sgu_top-eco``. Placement (4 of 4), parasitics, electrical (13 of 13),
corners and routing (6 of 6, no marker, open or short) passed. The slack check failed on one
item only, because the pending entry for the top's slack now covers nothing:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 271 s
           fail pending/*: nothing fails under the pending row sgu_top:slack: remove the row

The worst hold path at FF is now ``u_address_gen.address_data[138]`` to
``u_request_queue.stage_entry[346]`` D at +5.2 ps. Setup is unchanged at every corner.

What was not checked
--------------------

* The sign-off's remaining timing checks (clocks, sdc, constrained, exceptions) had not
  reported when this record was written. DRC, LVS, antennas, grid and IR were not run on the
  new layout.
* Flat timing across the hierarchy was not run on the new netlist and SPEF, so the -15.9 ps at
  ``scan_in[49]`` is not known to be closed. The ECO gives that pin about 12 ps.
* The ECO's detailed route has no retry for DRT-1231 (a pin without an access point), which
  did not occur here.
* The project's own checks that read ``build/sgu_top/6_final.def`` or the base ``6_final.v``
  and ``6_final.spef`` (cell totals, the top's floorplan check, flat timing, scan shift,
  four-state, port skew) still read the layout before the ECO.
