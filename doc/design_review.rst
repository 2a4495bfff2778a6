=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. R1 to R10 are the findings
of that review. S1 to S4 came from a second review of the revised plan. Each
finding changed the plan, and the specification carries the fix. The last
column names the testbench run (section Verification plan of the
specification) or the layout run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At depth 4 with one update per cycle to one bin, a single repeater
       register on the credit or issue path makes the credit loop five
       cycles. The bank then takes four requests in five cycles (1.25 cycles
       per update), and the return buffer is one entry short for each added
       stage.
     - high
     - No register may be added in the four-cycle loop of issue, partition
       input, crossbar, credit return and credit capture. Spare cycles go
       only on the return side, and the return buffer is sized from the
       final latency.
     - ``throughput`` at ``BANK_QUEUE_DEPTH`` 4 and 12 and at the chosen
       depth. Flat timing across the hierarchy, each loop hop in one cycle.
   * - R2
     - ``ret_valid`` and ``ret_ready`` are both high in one cycle. If
       ``ret_ready`` is registered before it reaches the output register,
       the vector is repeated or lost, or ``ret_valid`` can only be high
       every other cycle (2.0 cycles per gather).
     - high
     - ``ret_ready`` and ``req_valid`` drive the port registers' load enables
       through a buffer tree, about 460 ps after the 425 ps input delay.
       Every other west-edge port is registered at the edge.
     - ``backpressure``, ``throughput``. Placed timing of the top, for the
       ``ret_ready`` fan-out.
   * - R3
     - ``rst_n`` falls partway through a cycle in which a request handshake
       completes. An unsynchronized assertion lets the transfer complete on
       the same edge that clears the input register, so an accepted gather is
       lost.
     - medium
     - Both resets are synchronized for assertion and release. ``req_ready``,
       ``ret_valid`` and ``apb_ready`` are low in every cycle in which their
       domain's synchronized reset is asserted.
     - Reset runs: each reset at every phase of a request handshake and an
       APB transfer, and an access in the first cycle after each reset.
   * - R4
     - Scatter-adds are queued when the saturating mode is set over APB. A
       static mode bit reaches the bank before an older queued add of 0x20 to
       0xFFFFFFF0, which saturates to 0xFFFFFFFF instead of wrapping to 0x10.
     - medium
     - The mode travels with each vector, in its queue entry and as
       ``slot_req_opcode`` bit 2.
     - ``apb``: mode changed with updates queued in every bank, results
       against the reference model.
   * - R5
     - With a configuration copy in each clock domain, ``presetn`` alone
       clears the APB copy while the core keeps saturating, and ``rst_n``
       alone clears the core copy while the APB copy still reads 1.
     - medium
     - One copy of the configuration, in the ``clk`` domain. Writes cross by
       handshake and every read returns a snapshot. ``presetn`` alone leaves
       it, ``rst_n`` alone restores the defaults.
     - Reset runs: configuration written, each reset alone, read back and
       behaviour checked.
   * - R6
     - A word holds 5. A scatter-add of 1 and then a plain scatter of 7 reach
       its bank in consecutive cycles. If the scatter writes early, the older
       read-modify-write later writes 6 over the 7, and later updates fold
       into 6.
     - medium
     - Every write to a bank passes the same compare and write-back stage. A
       scatter replaces the pending value and an update adds to it, so writes
       to one word land in request order.
     - Bank pipeline model. ``ordering``: update, scatter, gather and update
       to one word in consecutive cycles.
   * - R7
     - With gathers at full rate and the queue read and written, a
       north-south cut of a 100 um spine band near the queue carries about
       2,000 nets against 1,300 to 1,800 usable M4 and M6 tracks.
     - high
     - The band height is set from a cut count, planned at 130 um (die about
       290 x 300 um), and confirmed at the first global route.
     - Cut table in the specification, section Floorplan. First global route
       of the top, its overflow map and layout picture.
   * - R8
     - The registers that the plan's widths fix come to about 12,000 at the
       top, so it synthesizes to 22,000 to 27,000 cells against 17,000. The
       SRAMs' 50 ps input hold would take about five buffers per input, some
       7,600 at the top.
     - medium
     - The first synthesis sets the split between the levels, and
       ``BANK_QUEUE_DEPTH`` sets the total nearest 113,000, with no padding
       and no lost function. SRAM clocks run about 60 ps early, so hold is met
       without delay chains.
     - First synthesis of each level, cell counts. Hold buffer count of each
       level after clock tree synthesis.
   * - R9
     - Counting the plan's pipeline table gave a gather latency of 8 or 9 by
       convention, and a port-level bench sees 12 or more from the handshake.
     - medium
     - The table counts register-output cycles, latency 8 from the head. The
       interface specification gives the fixed entry latency of 4, which the
       bench subtracts.
     - ``latency``, printing ``gather_latency_cycles`` and the end-to-end
       count.
   * - R10
     - At 110 to 150 mW over about 0.08 mm2, fed from VDD and VSS bumps in a
       50 um checkerboard, the top's static drop comes to about 2.3 to 3.1% at
       1.0 times power-virus power, above a 1.6% share.
     - high
     - The bumps stay on the 50 um checkerboard. The 2.4% at 1.0 times power
       is shared as 2.0% top and 0.4% partition. Hot spots are cleared by
       straps and vias.
     - Static IR at both levels on the ``power_virus`` activity, with the IR
       maps and the record of each strap, via and clock-buffer change.
   * - S1
     - A scatter to word 0, a scatter to word 32 (same bank, next row) and a
       gather of word 0 reach one bank in consecutive cycles. The gather skips
       its read because writes to its word are in flight, but by its compare
       stage the older write has left the single pending register, so it
       misses the write to word 0.
     - high
     - A previous-pending register holds each write one cycle longer. Gathers
       and updates compare both, and the newest match wins over the SRAM
       data.
     - Bank pipeline model. ``ordering``: this sequence and its variants.
   * - S2
     - The power virus defined at the specified scatter-add rate of one vector
       per two cycles leaves the queue, issue and crossbar idle every other
       cycle, so power and IR are judged at about half the real activity.
     - high
     - The power virus is one scatter-add vector accepted and issued every
       cycle, alternating between the two halves of the banks, with random
       data and a standing queue backlog. The bench checks that rate.
     - ``power_virus`` with its rate check. Static IR at both levels on its
       activity.
   * - S3
     - A core reset arrives during an APB read after the snapshot was taken.
       The reset clears the snapshot before the ``pclk`` side captures it,
       and the read returns zeros as good data. No minimum reset length was
       given, so a short reset could leave the handshake half done.
     - medium
     - The snapshot register has no reset. Minimum lengths are stated
       (``rst_n`` 6 ``pclk`` and 4 ``clk`` periods, ``presetn`` 4 ``pclk``
       periods). The ``pclk`` side synchronizes the core reset state and
       completes a waiting access with ``apb_slverr``.
     - Reset runs: core reset in each cycle of an APB read and write, each
       reset at its minimum length. ``apb``.
   * - S4
     - Requests arrive every other cycle while queued gathers drain. With one
       read-ahead path in sequence order, the next read keeps losing its set
       to a write, and the queue gives out only about one vector per two
       cycles.
     - high
     - Each set has its own head buffer of two entries and reads whenever it
       is not written. The issue stage takes from the two sets in turn.
     - ``throughput``: arrivals every other cycle over a standing backlog,
       drain rate checked.
   * - E1
     - Software that samples the event counters at long intervals cannot tell a wrapped count
       from a small one: a counter that passed 2^32 events reads as a few events.
     - medium
     - ECO 1: the seven counters saturate at 0xFFFF_FFFF and hold there until a clear or
       ``rst_n``. WRAPPED_LANES saturates on the sum of its up to 16 lanes. Release 1.3 made it
       as an ECO on Release 1.2's top; from Release 1.4 it is in ``rtl/sgu_csr.sv`` and the top
       is implemented from that RTL.
     - The counter saturation bench on the RTL and on the top's final netlist, failing on a copy
       of the RTL whose counters wrap (``make saturation``); the main bench's reference model
       saturates; sign-off's equivalence of the final netlist with the RTL's synthesis.
   * - H1
     - Release 1.2's top carries 6,821 hold-fix cells (10% of its cells): 3,119 from the repair
       after the tree and 3,702 from the hold ECO, whose margins of 16 and 20 ps stood well above
       any measured difference between its timing and sign-off's.
     - medium
     - The ECO holds each endpoint to the measured correlation at FF and TT; the request port's
       clock gate is fed one tree level higher, so its input registers clock ahead of the mean.
     - ``make hold-fix-count``: every hold-fix cell of the final database by the class of path
       it fixes, failing above 3,410 (half of Release 1.2's) and on a list cut short.
   * - H2
     - The flow's hold ECO and its repair read timing with their own extraction and corner
       set-up; any margin against sign-off must be a measured figure.
     - medium
     - The correlation is measured endpoint by endpoint on the released top for each class of
       path, and the ECO's margins are those maxima rounded up.
     - ``scripts/timing_correlation.tcl`` and ``.py`` (run h01), which fail on a missing, cut or
       unparsed input.
   * - H3
     - The top's worst setup path, ``req_valid`` into the request port's level counter
       (+21.6 ps at SS in Release 1.2), holds the top's setup below its earlier +65 ps.
     - medium
     - Measured: its capture register is clocked 9 ps after the mean, not before it; the
       42.5 ps between its early clock and the reference register's late clock is derate and
       early/late spread without common-path credit, on 14 cells of logic from the port.
     - Sign-off's slack check and the ``setup_slack_ns`` goal (at least +40 ps) in
       ``signoff/sgu_top.toml``.

Spare cells, revision and ECO 2
===============================

A review of the plan for spares, a metal-programmable revision and ECO 2, by one reviewer who
had the requirements, the released design and the plan. Its findings are numbered S1 to S5
within this section; each changed the plan. Rows P1 to P3 are the plan's own items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run that covers it
   * - P1
     - A functional fix after tape-out needs every mask, because neither level holds a spare cell.
     - medium
     - Islands of two scan flops and ten gates with a low tie at both levels, placed by query
       after global placement within 20 um of every logic cell (specification, Spare cells).
     - ``make spare-check``: connections, scan chains, distance and power of the spares on both
       final layouts; the scan-shift simulation through every chain.
   * - P2
     - The revision is a constant that synthesis folds into the read multiplexer, so no metal
       change can alter it.
     - medium
     - One tie cell a revision bit (``sgu_revision``), kept by synthesis and layout, with a tie
       of the other polarity placed beside it.
     - ``make spare-check`` finds each bit's tie by the read-multiplexer pin that it drives and
       its partner; ECO 2 reads revision 0x02.
   * - P3
     - No fix has been shown to be possible with metal alone.
     - medium
     - ECO 2 (STATUS bit 1 as a sticky overflow flag, revision 0x02) on the spares, routed with
       every other net held, with its own sign-off configuration and a ``[frozen]`` table.
     - ECO 2's sign-off with ``frozen`` (``base_layers`` kept, no cell added, removed, resized or
       moved) and its own targets; the flag bench on its RTL and netlist.
   * - S1
     - ECO 2 rerouted on the routed database as ECO 1 was: the router rips up neighbours and clock
       trunks on M2 to M5, so no layer can be listed as held, and moved trunks shift clock
       arrival on a base with a few ps of hold at FF.
     - high
     - Only the changed nets are routed, up to M4, with every other net held as special wiring
       in a scratch session from the DEF, and their wiring spliced into the patched DEF.
     - ECO 2's ``frozen`` check with ``base_layers`` and ``layers`` (M5 to M9 and V4 to V8); its
       hold at FF, TT and SS.
   * - S2
     - Revision ties instantiated in RTL: the floorplan stage's dead-logic removal sweeps the
       unloaded partner, and tie-fanout repair replaces each loaded tie with a new one of another
       name, so the ECO finds neither.
     - medium
     - The ties and their nets are kept from both steps; partners are created with the spares;
       each tie is found by the read-multiplexer pin that it drives.
     - ``make spare-check`` (each bit has both polarities within 3 um); ECO 2's read of ID =
       0x5347_5502 on the netlist.
   * - S3
     - The flag's set path through fixed, unsized spares at island pitch: ECO 1 saw an ``x1``
       gate across one counter at 850 ps slew and -134.7 ps.
     - high
     - A trial maps ECO 2 on the spares at placement before the base is frozen; the flag may set
       one edge late through a spare flop.
     - The placement trial in ``runs/x02-eco2-overflow-flag.rst``; ECO 2's sign-off setup at SS
       against its goal of +40 ps.
   * - S4
     - CTRL bit 0 = 0, a counter at 0xFFFF_FFFF, one more event: the carry is 1 while the gated
       counter does not change. A clear at the edge of a saturating event: a set-wins flag ends
       at 1 with every counter 0.
     - medium
     - Set only when a counter counts and its sum passes the top with no clear at that edge;
       clear and ``rst_n`` win.
     - Flag bench cases for both, and faulty copies that must fail (flag from the carry alone,
       set winning over a clear).
   * - S5
     - Spares are created after global placement, unseen by the routability spreading; islands
       next to the centre SRAM pair's corners sit where Release 1.4 already overflowed.
     - medium
     - Islands keep out of Release 1.4's overflowed gcells and the pin keep-outs and strips; the
       figure is stated with its cause.
     - The top's global route figure from the router and ``make global-route-check``, against
       Release 1.4's 9 and 8.

Results
=======

Each row was run on the design as it stands. Bench runs are the sign-off command's bench check
(twelve runs, all passing, commit ``65ebfeb``). Layout runs are named as in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Run and result
     - Open
   * - R1
     - ``throughput`` passes at depth 4 (the chosen value); ``make depth`` passes at 4 and 12 and
       fails at 2, one below the loop. Same-bin 1.0 cycles an update.
     - Flat timing of each loop hop in one cycle: setup passes in flat timing (+20.7 ps, t01).
   * - R2
     - ``backpressure`` and ``throughput`` pass, gather 1.0 cycles a vector. The ``ret_ready``
       and ``req_valid`` load enables have +97 ps at SS after the tree (t01).
     -
   * - R3
     - Reset runs pass, with each reset at every phase of a request handshake and an APB
       transfer.
     -
   * - R4
     - ``apb`` passes with the mode changed while updates are queued in every bank.
     -
   * - R5
     - Reset runs pass: ``presetn`` alone keeps the configuration, ``rst_n`` alone restores it.
     -
   * - R6
     - The bank pipeline model passes with the previous-pending register and fails without it.
       ``ordering`` passes the directed case (update, scatter, gather and update to one word).
     -
   * - R7
     - Band of 136.62 um from the cut count. The top's global route left 500 gcell edges over
       (t06), at the centre SRAMs' pin edges where the spine's east-west wires peak; a wider
       centre gap and cell keep-outs in front of the pin windows leave 154 (t07), which
       detailed routing clears with no violation. Thirteen later trials moved it but did not
       clear it: the SRAMs' data pins take every M4 track of their pin windows and the outer
       SRAMs' wires fill M6 over the inner ones (t08). The queue SRAMs then stood as three slice
       pairs, each facing a channel of its own, with the row 6.48 um above the band's middle,
       cell-free strips in front of the partition pins, thinner band M6 straps and stronger
       routability spreading; the partition at density 0.58. Both global routes end with no
       overflowed gcell edge (t10, p05).
     - 
   * - R8
     - First synthesis counted in r01: partition 16,602, top 47,469. The top's tree and repair
       leave 5,355 hold buffers, 4,099 of them on request port inputs (t01); SRAM clocks run 44
       to 64 ps early at the top and 29 to 37 ps in the partition, with no hold buffer on SRAM
       read data.
     - The SRAM clock lead is short of 60 ps in the partition.
   * - R9
     - ``latency`` prints 12 from the handshake and ``gather_latency_cycles`` 8.
     -
   * - R10
     - Static IR on the power-virus activity: partition 0.18% (p03, M5 straps every 2.7 um),
       within its 0.4% share. Top VDD 1.01% and VSS 1.04% (t07, and t09 after the hold ECO), within its 2.0% share, after
       M7 pairs over the partitions, full V6 arrays onto their pins and a mesh at twice the
       density (t05). No hot spot stood at either level on t09 and p04
       (``runs/ir-hot-spots.rst``). On t10 and p05: partition 0.19%, top VDD 1.03% and VSS
       1.06%, with three hot spots beside the west pair's even SRAM. On t11 and p05, after
       supply straps at the SRAM edges: top VDD 1.01% and VSS 1.04% (both at partition pins)
       and no hot spot; at 1.25 times power with both levels added, 1.25 x (1.037 + 0.189) =
       1.5%, within 3%.
     - The window nearest to a hot spot, under the west SRAM, is close to both of the
       definition's thresholds (t11).
   * - S1
     - ``ordering`` passes the second-review cases (gather and scatter-add form); the bank
       pipeline model covers them.
     -
   * - S2
     - ``power_virus`` passes its rate check: one vector accepted every cycle over a backlog.
     -
   * - S3
     - ``reset_both`` failed on the RTL (a read cut by ``rst_n`` after the acknowledge returned
       reset values with ``apb_slverr`` low). The clk side no longer performs an access in reset
       (commit ``5c9a577``), and the run passes. The top was laid out again with the fix (t03).
     -
   * - S4
     - ``throughput`` passes with arrivals every other cycle over a standing backlog.
     -
   * - H1
     - ``make hold-fix-count`` on Release 1.4's top: 3,042 cells (2,676 after the tree, 366 from
       the ECO), against 6,821 on Release 1.2's and a bound of 3,410 (run t12).
     - 834 cells after the tree stay on request port inputs (``runs/h01-top-respin.rst``).
   * - H2
     - On Release 1.2's top, the ECO read hold at most 4.9 ps (FF) and 6.0 ps (TT) above
       sign-off between registers and on scan paths, 6.0 and 8.1 ps on port paths; with
       sign-off's parasitics the two agree within 0.3 ps on port, scan and partition paths (h01).
     - The flow keeps its own extraction, which reads nets 10 to 17% heavier than sign-off's.
   * - H3
     - Sign-off setup at SS +67.3 ps on Release 1.4's top, the goal of at least +40 ps passing
       (t12); the ``req_valid`` path reads +107.6 ps in the flow's timing.
     - No change was aimed at the path; the new placement and repair took it off the critical
       list.
   * - P1
     - ``make spare-check`` on p10 and t15: 30 islands (330 cells, 1.62%) and 103 islands (1,133
       cells, 1.86%), every logic cell within 19.5 and 32.7 um of an island in the final layouts
       (limit 35 um), every spare input on its tie, spare flops in the scan chains (scan shift
       passes through 10 and 61 chains); fails on the partition taken as a top.
     - At the top the spare flops have leaves of their own (``runs/h02-spare-cells.rst``).
   * - P2
     - ``make spare-check`` on t15: eight ties found by their read-multiplexer pins, partners of
       the other polarity 0.2 to 1.0 um away, each driving a net of its own with no load. ECO 2's
       gate-level simulation reads ID 0x5347_5502.
     -
   * - P3
     - ECO 2 on t15 in the clean run of ``7498667`` (``runs/s02-clean-signoff.rst``): SIGNOFF
       PASS (30 checks), setup at SS +43.6 ps against the goal of +40 ps, hold +4.2 ps at FF,
       power 221.1 mW and IR 1.040% as the base; on t14 in Release 1.5, +44.4 ps.
       ``frozen`` passes with no cell added, removed, resized or moved.
     - M5 to M7 are not held (S1).
   * - S1
     - ECO 2's ``frozen`` check passes with M8, M9 and their vias held; the clock tree is
       unchanged (``clock_tree`` kept); on t15 hold +4.2 ps at FF, +10.4 ps at TT and +11.2 ps
       at SS, as the base.
     - The base nets that gain a load are routed anew, so M5 to M7 change too.
   * - S2
     - The ties survive synthesis and both floorplan repairs, and the layout finds them by their
       read-multiplexer pins (flow log and ``make spare-check``); ECO 2 moved bits 0 and 1 to
       their partners' nets.
     -
   * - S3
     - The placement trial read +136.4 ps on the worst new path; the first layout of ECO 2 then
       read -21.4 ps at SS after routing, a second +8.0 ps. With each carry one spare gate from a
       group register, ECO 2's new paths read +95.9 ps and more at SS on t14, and its setup is
       a path of the base, +44.4 ps on t14 and +43.6 ps on t15
       (``runs/x02-eco2-overflow-flag.rst``, ``runs/t15-return-valid-reset.rst``).
     - The placement trial does not foresee routed timing on the carries' paths.
   * - S4
     - The flag bench's cases pass on the patched RTL and on ECO 2's netlist; every counter held
       at the top with counting off leaves the flag at 0; its copies with the flag from the
       carry alone, with a set winning over a clear and three more faults fail (``make
       eco2-saturation-faults``).
     - The clear-against-saturation sweep runs on counters 2 and 6; the other groups read the
       same enable term.
   * - S5
     - Top global route 3 overflowed gcell edges, final netlist 4 (Release 1.4: 9 and 8); the
       attempt with islands kept clear over their whole width gave 12.
     - 0 stays the target.

Surviving mutants
=================

These come from the sign-off command's mutant check, not from the review. Each survivor was
given a test where one can see it. The design and the draw stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - What hides it, and the test
     - Open
   * - Partition 17: the return select's mask bit inverted
     - The select is round-robin per slot, and the interface specification now bounds a held
       bank result's wait at one cycle for each other bank that offers on that slot (7 at
       most). The ``latency`` run builds that load at every slot of every partition and fails
       when a return waits longer. The mutant starves a bank for 20 cycles and is caught.
     -
   * - Partition 1: a bank queue entry's clock gate on the falling edge
     - The entry loads half a cycle early with the same data, since every partition input but
       ``scan_en`` comes from a top register and ``scan_en`` settles by 30% of the cycle.
       The credit rule keeps the entry free while it is written, and the head reads the
       bypass path when the queue is empty, so no port sees it.
     - Survives. Only breaking the credit rule at the partition pins could show it, and the
       top's issue logic is the only driver of those pins. A bench check bound into every
       clock-gate wrapper (a gated clock may rise only while its root clock is high) was tried,
       and the sign-off command does not take it: its design check fails the bench for reaching
       inside the design, and its mutant runs simulate the RTL as one flattened netlist with no
       wrapper module, so the bound check saw nothing: in a run of the top's design, bench
       and mutant checks with it in place, top 9 survived. The partition's mutants were not
       run with it.
   * - Top 9: the second result entry's clock gate on the falling edge
     - The result-room rule keeps at most two gathers between the read stage and the select,
       so the second entry is never loaded in the cycle in which entry 0 takes it.
     - Survives. No input at any port can break that rule inside the bank. The bound
       clock-edge check of the row above saw nothing in the mutant runs either.
