Top: port buffers by the ECO stage
==================================

Run t03 failed electrical on ``ret_ready``, which met the NOR gate at the root of the return
port's load-enable tree with no buffer first. The hold ECO stage now puts a buffer on every input
port whose net reaches anything but buffers. It found two, ``ret_ready`` and ``test_mode``.

With a ``BUFx4`` (run t04a) the extra stage cost ``ret_ready`` its margin: the buffer sat at the
port and drove the 14 fF wire to the gate in 42 ps, and setup at SS failed on one endpoint::

  fail setup/func/SS: -0.014866 ns (at least 0), ret_ready to u_issue.entry_free$_DFF_P_/D

The path runs from ``ret_ready`` through the return entry count (a chain of full adders) into the
issue stage's ``entry_free`` register, 425 ps after the clock by the port budget. A ``BUFx12f``
drives the same wire faster, and run t04b passes both checks. ``signoff run signoff/sgu_top.toml
--only structure,crossings,electrical,slack,routing,placement`` (t04a) and ``--only
slack,electrical`` (t04b):

.. list-table::
   :header-rows: 1

   * - Check or figure
     - t03
     - t04a (BUFx4)
     - t04b (BUFx12f)
   * - structure, crossings
     - fail (configuration)
     - pass
     - not run again
   * - electrical
     - fail (``ret_ready``)
     - pass
     - pass
   * - Setup at SS, func
     - +10.6 ps
     - -14.9 ps on one endpoint
     - +8.4 ps
   * - Hold at FF, func and shift
     - +2.8 ps
     - not read
     - +2.9 ps
   * - Routing, placement
     - pass
     - pass
     - not run again

The margin left on ``ret_ready`` is small because its return entry accounting takes the port in
the same cycle. The plan lets ``ret_ready`` reach only the port registers' load enables through a
buffer tree, so the entry count should take the registered retirement instead. That is an RTL
change for the next pass. Not run on t04b: the whole sign-off, IR, DRC and LVS (t03 passed DRC and
LVS on the layout before these two buffers).
