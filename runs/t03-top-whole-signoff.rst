Top: whole sign-off on the current RTL
======================================

The layout of run t01 was older than the APB fix of the core side (an access performed while the
core is in reset). We laid the top out again from synthesis on the RTL of commit ``a1b9651``,
with ``make finish-sgu_top eco-sgu_top SGU_PARTITION_VIEWS=layout`` (6 minutes on six threads),
and ran the whole sign-off, ``signoff run signoff/sgu_top.toml -j 8``, for the first time at the
top. It took 37 minutes, most of it in DRC. The partition's own whole run had passed (p02), so
the levels check could pass too. Excerpts are in ``runs/sgu_top.signoff.txt``.

::

  FAIL  structure    fail unread_input: 29 unread inputs not listed: apb_wdata[10], ...
  FAIL  crossings    fail unlisted/func: 2741 crossings with no [[crossing]] entry
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ret_ready
  FAIL  ir           fail drop/VDD: 3.8156 % (at most 2), 26.7 mV at u_partition1 (215.514, 260.367)
                     fail drop/VSS: 4.0274 % (at most 2), 28.2 mV at u_partition0 (68.526, 262.683)
  PASS  drc          3 of 3 items passed, 1948 s
  SIGNOFF FAIL sgu_top (not signed off): 25 passed; failed: structure, crossings, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - t01 r7 (timing and layout groups)
     - t03 (whole run)
   * - Setup at SS, hold at FF (func)
     - +27 ps, -4.9 ps on 15 endpoints
     - +10.6 ps, +2.8 ps
   * - Power at the power-virus workload (TT)
     - 62.8 mW
     - 222.8 mW, of which macros 194.3 mW
   * - Static drop, VDD and VSS
     - 1.23%, 1.50%
     - 3.82%, 4.03% (share 2.0%)
   * - Placed cells, logic cells of every level
     - 65,812
     - 64,685, 113,660
   * - DRC markers, router markers
     - deck not run, 0
     - 0, 0

What we read from the failures:

* structure and crossings are the configuration's. CTRL holds write data bits 2 to 0 and every
  other register is read-only, so bits 31 to 3 of ``apb_wdata`` reach no register. The crossings
  are the APB handshake (two synchronizers), the data held across it, both reset synchronizers,
  and the raw ``rst_n`` through the test-mode multiplexer of the core reset synchronizer. Both
  now stand in the configuration, each with its reason.
* electrical: ``ret_ready`` drives the NOR gate at the root of the return port's load-enable
  tree with no buffer first. The port buffer that the flow inserts had been removed by repair.
  The hold ECO stage now puts a buffer back on every input port whose net reaches anything but
  buffers.
* ir: in run t01 the partitions drew no power of their own, because the partition had no passed
  run to take it from. With the partition's 40.1 mW a copy counted, the drop is twice the
  top's share, worst at the partitions' supply pins. 194.3 mW of the 222.8 mW is macro power,
  and each bank SRAM counts its Liberty's internal power (3.0 mW) on top of the specification's
  1.0 mW, so the SRAMs count four times what the specification takes for IR. The grid over the
  partitions (M7 straps on their M6 pins, M8 and M9 meshes) must be strengthened at the
  partitions' pins and the figures recorded strap by strap. This stays open.

Not run in this record: flat timing on this layout is in the own checks (hold +1.4 ps at FF,
setup +17.4 ps at SS, both modes), and the IR map pictures have not been made.

IR maps
-------

``scripts/ir_map.py`` draws each rail's worst drop a micron square from the ir check's pin
voltages (``runs/sgu_top.ir_VDD.png``, ``runs/sgu_top.ir_VSS.png`` with red at 4%, and
``runs/sgu_partition.ir_VDD.png``, ``runs/sgu_partition.ir_VSS.png`` from run p02 with red at
0.4%). Its worst figures equal the check's (26.7 mV and 28.2 mV at the top, 1.6 mV and 1.9 mV in
the partition). In the top's maps the band's own cells stay below about 1%. The worst drop sits
on the four partitions alone, each of which is drawn at one spot where its whole current enters
the top's grid, so the next step is to read how the check feeds a hardened block's current and
to strengthen the straps and vias above each partition's supply pins.
