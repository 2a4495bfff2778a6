Top: hold ECO sized for flat timing, signed off
===============================================

Run t05's layout passed every sign-off check of the top, but the first ``make signoff`` from a
clean checkout on it failed flat timing across the hierarchy at FF, in both modes::

  flat timing sgu_top func fast: setup not judged at this corner, hold WNS -3.99 ps, 4 block copies
  FLAT TIMING FAIL: hold WNS -3.99 ps

The ten worst paths all start at input ports (``scan_in`` and ``req_data``) and end at the top's
own registers, with ``scan_in[53]`` to ``u_issue.issue_tag[61]`` worst. The same endpoints read
+2.1 ps in the ECO's own report and at least +3.8 ps in sign-off. Every one of them is 6.1 ps
tighter in flat timing, because the port budgets start at the mean clock arrival of the
registers in view, and flat timing counts the partitions' 18,008 registers in that mean, which
arrive earlier than the top's own. Paths inside the partitions and across their pins were not
among the misses.

Fix
---

The ECO stage (``flow/sgu_top/eco_hold.tcl``, commit ``3800c23``) now patches every endpoint under
a 14 ps margin, in place of 6, and puts a chain of ``BUFx2`` cells ahead of each, one for every
10 ps that it lacks, where one cell used to stand whatever the shortfall. The layout before the
ECO is t05's.

.. list-table::
   :header-rows: 1

   * - Figure
     - t05
     - t06
   * - ECO: endpoints patched, cells added
     - 10, 43 added or resized
     - 1,041, 1,078 (1,028 with one cell, 7 with two, 6 with three)
   * - ECO's own hold after the patch
     - +2.07 ps
     - +13.83 ps
   * - Flat timing, hold at FF (both modes)
     - -3.99 ps
     - +8.32 ps
   * - Flat timing, setup at SS (func)
     - +46.2 ps
     - +46.2 ps
   * - Sign-off setup at SS
     - +35.4 ps
     - +37.2 ps
   * - Sign-off hold at FF
     - +3.8 ps
     - +11.9 ps
   * - Static drop VDD / VSS
     - 1.10% / 1.15%
     - 1.10% / 1.22%
   * - Power (TT, power virus)
     - 223.0 mW
     - 223.2 mW
   * - Detailed route after the ECO
     - 0 violations
     - 0 violations

``signoff run signoff/sgu_top.toml -j 8 --record`` on t06 (28 minutes), with the partition's own
run repeated first on its unchanged layout, so that ``levels`` now passes::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS sgu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The report's lines are in ``runs/sgu_top.signoff.txt``. The worst setup path is
``scan_in[1]`` into ``u_partition0``, the worst hold path at FF
``u_address_gen.address_data[458]`` to the scan input of ``u_return.ret_data[216]``.

Not done: the ECO reads hold from the top's own analysis with the partitions' timing views, so
the 14 ps margin stands in for the flat reading rather than timing the ECO flat.
