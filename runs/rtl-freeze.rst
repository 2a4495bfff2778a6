RTL freeze
==========

The RTL is frozen at commit ``fb9559c``. Every file in ``rtl/`` and ``rtl/macros/`` is as it
stands there, and ``sha256sum rtl/*.sv rtl/macros/*.sv | sha256sum`` gives
``3dcd23e7d891bba87199e3bb762e4fbfecaabd3b4505c88db7d005d3ecd11eb2``. The partition's RTL has
not changed since commit ``a1b9651``, on which its signed-off layout (run p02) was built.

A later change to the RTL needs a reason from a sign-off report, a review finding or a failing
test, and is listed below with that reason and the run that covers it.

Outline
-------

The partition's outline follows from 56% utilization of its core (the specification, section
Partition). The die follows from two partitions across and two down, the vertical channel and
the spine band, whose height comes from the cut count through a queue SRAM (the specification,
sections Spine band and Die).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Measured in
   * - Partition outline (width x height)
     - 137.052 x 83.970 um, 11,508.3 um2
     - p02 (utilization 55.9%)
   * - Partition core
     - 134.892 x 81.810 um, 11,035.5 um2 (1.08 um for pins at every edge)
     - p02
   * - Spine band height
     - 136.62 um (506 rows), from a cut of about 2,000 nets at half of the M4 and M6 tracks
     - floorplan
   * - Vertical channel between the partition columns
     - 9.936 um (at most 10 um)
     - floorplan holder
   * - Die outline (width x height)
     - 284.04 x 304.56 um, from 2 x 137.052 + 9.936 and 2 x 83.97 + 136.62
     - t05
   * - Die area
     - 86,507 um2 (0.0865 mm2)
     - t05

These figures can join the specification's limits as the outline of each level.

Changes after the first full pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Covered by
   * - ``5c9a577``
     - no APB access is performed while the core is in reset
     - the bench's ``reset_both`` run returned reset values with ``apb_slverr`` low
     - bench run ``reset_both``, sign-off bench check
   * - ``a1b9651``
     - the RTL checks start at the first reset
     - the checks judged a random start state before the first reset had acted on it
     - sign-off bench and gate-level simulation checks
   * - ``fb9559c``
     - the return entry count takes the retirement one cycle late
     - run t04: ``ret_ready`` reached the entry count and its limit compare in its own cycle
       and kept 8.4 ps of setup margin behind a port buffer
     - run t05: setup +35.4 ps, bench figures unchanged

Release 1.0 carries the RTL of commit ``fb9559c`` unchanged (``git diff fb9559c -- rtl/`` is
empty). Up to Release 1.3 only the testbench (the return select's bound in the ``latency`` run)
and the layout scripts changed.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Covered by
   * - ``sgu_csr``: each event counter takes a 33-bit sum and loads all ones when the sum carries
       out, so it saturates at 0xFFFF_FFFF (Release 1.4, ECO 1 folded into the RTL; in Release
       1.3 the same change was a patch with a layout ECO)
     - ECO 1, interface specification, Counters: software that samples the counters at long
       intervals could not tell a wrapped count from a small one
     - the main bench's reference model saturates too (the locked bench); the counter saturation
       bench (``tb/sgu_counter_tb.sv``) on the RTL and on the top's final netlist, and fails on a
       copy of the RTL whose counters wrap (``make saturation``)
   * - ``sgu_revision`` (new) and ``sgu_csr``: ID bits 7:0 are the revision, 0x01, each bit held
       by an instantiated tie cell that synthesis and layout keep (Release 1.5)
     - in Release 1.4 the revision was a constant that synthesis folded into the read
       multiplexer, so no fix after tape-out could change it, or anything else, by metal alone
     - the main bench's ID read (0x5347_5501, unchanged); the layout's revision check finds each
       bit's tie by the read-multiplexer pin that it drives, with a tie of the other polarity
       beside it (``make spare-check``)
   * - ``sgu_return``: ``ret_valid`` is the valid register ANDed with the synchronized core reset,
       and the return logic reads the register itself (Release 1.6)
     - interface specification, Core reset alone: ``ret_valid`` is low in every cycle in which
       the synchronized core reset is asserted; the register cleared only at the edge after the
       reset asserted, so a receiver could take one vector inside the reset
     - the locked main bench checks ``ret_valid`` at every edge of the reset in its
       ``reset_core`` run, which failed on the unmended RTL (``runs/t15-return-valid-reset.rst``)

The partition's RTL is unchanged since the freeze, and its synthesis reads only its own files,
so the top's changes do not rebuild its netlist.
