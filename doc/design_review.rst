Godwit-TRG design review
========================

The plan of Godwit-TRG was checked for faults before its RTL was written, and each later release plan before its work began. Each fault below was shown with a failing case and fixed in the plan. The last column names the testbench run (``+test=NAME``) or the sign-off step that covers it. Runs of the register port and the matcher's replay are backed by the protocol models in the Godwit-TRG specification, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Isolated tracks all kept in way 0 write head RAM 0 in every slot, so end reads only reach RAM 1. A muon that stops on a quiet channel never ends, and its Michel hits leave the lookback before its entry exists. A fair sweep of 512 heads would take half the lookback.
     - serious
     - Each head has an age in flops that advances with the live tick. The scrubber ends stale heads from the age map on free port cycles, and an end read that has waited 16 slots holds one slot. The end latency is derived against the lookback in the specification, section Latency and windows.
     - ``+test=scrub``, which bounds the time from each segment's last hit to its record
   * - 2
     - The live tick stopped without hits, because markers were dropped. In a quiet detector no head went stale and no entry expired, and entries left pending when both streams were disabled never left.
     - serious
     - Slots without a hit carry a tick-only word with the merged tick. ``CTRL.flush`` ends every segment and expires every entry.
     - ``+test=quiet``
   * - 3
     - A Michel electron leaving along the muon track extended the muon's segment, so the fit saw no Bragg rise and no candidate was made.
     - serious
     - A head whose high-charge bit is set is not extended by a hit below ``CHAIN.low``.
     - ``+test=michel``, case michel_along, with the electron along the muon's last channel
   * - 4
     - A lone stopping muon was reported as a Michel candidate, because its own last hits joined its entry on replay.
     - serious
     - Delay-line words carry the home of their segment, and a replayed hit is refused by an entry of the same home.
     - ``+test=michel``, case lone_muon, lone muons with ``THRESH.min_hits`` at 1
   * - 5
     - A hit joined one cluster live and a second one on replay, when the second end point was created after the hit passed live.
     - serious
     - The delay-line word carries a joined bit from the live compare, and a replayed word with it set joins nothing.
     - ``+test=michel``, case overlap
   * - 6
     - The Bragg check took 24 to 31 cycles per fit against an eligible end every 16 cycles, and a four-entry end queue overflowed when one hit ended six heads.
     - serious
     - Template terms are computed when the registers are written, two 8x8 multipliers feed a 19x19 one, and a fit can start every 12 cycles. The end queue holds eight, and a full queue holds the scrubber.
     - ``+test=burst``, and ``+test=workload`` for the hit rate
   * - 7
     - A core reset alone let ``cfg_ack`` rise during the reset, and after a short core reset the same access was performed and acknowledged again.
     - serious
     - The handshake rules of findings 15 and 16. The outcome of each reset during an access is given in the Godwit-TRG interface, section Resets.
     - ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_both``
   * - 8
     - An ECO ceiling of 0 meant no cut, which contradicts the rule that a hit above 64 times the ceiling is rejected.
     - minor
     - The rule is kept as stated, and the field resets to 63, so the ECO revision rejects hits above 4,032 counts until ``THRESH`` is written.
     - ``+test=ceiling`` and ``+test=registers`` of the ECO revision, at the reset value and at a written ceiling
   * - 9
     - The ECO term was placed both before and inside the matcher loop, its six flops sat in one scan chain, and the 0.3 ns reserve was less than one AND gate at the slow corner.
     - minor
     - The term is computed inside the loop from the matcher's input register, its flops join six different chains, and the base revision keeps 0.5 ns of slack on the matcher loop.
     - Base sign-off timing of the matcher loop, and the ECO run record of chain lengths and loop slack
   * - 10
     - The floorplan put the hit pins above the head RAMs, leaving no room for the port registers.
     - minor
     - The head RAMs sit in the lower half of the logic band, with the ingress and the output FIFO under their pins.
     - Floorplan check in CI
   * - 11
     - The 10% derate on the typical-only SRAM view covers process only, not 1.60 V and 100 C.
     - minor
     - The gap is stated, and the 4.7 ns after the read is kept as its allowance.
     - SRAM read slack at sign-off, marked as an estimate
   * - 12
     - A new segment could not open on a channel whose homes were held by segments that had moved away.
     - minor
     - Way and home are chosen independently. Finding 14 then unties homes from channels.
     - ``+test=michel``, case three_tracks, three tracks starting on one channel
   * - 13
     - An electron's segment fails its fit and frees its home, the muon's last segment opens at that home, and the electron's hits are refused on replay as the muon's own.
     - serious
     - A released home cools through the next 1,024-slot epoch, so the hits of its old segment have left the delay line before it is reused (specification, section Homes). Generation numbers were not needed.
     - ``+test=michel``, case home_reuse, a track that fails its fit and frees its home just before a muon ends beside it
   * - 14
     - Segments that moved away keep the homes of their first channel busy, so that channel cannot open new segments.
     - serious
     - A new segment takes the lowest free home of all 512.
     - ``+test=michel``, case channel0_moved, two tracks that start on channel 0 and move away, then a muon on channel 0
   * - 15
     - ``rst_cfg_n`` alone cleared the core side of the handshake at once, so a reset inside a write's setup window could write part of a register. ``rst_core_n`` likewise dropped ``cfg_ack`` at once while ``cfg_req`` was high.
     - serious
     - Only a domain's own reset clears its flops asynchronously. The other reset arrives through a synchronizer and clears on an edge of the receiving clock. Each reset lasts at least 400 ns.
     - ``+test=reset_cfg`` and ``+test=reset_both``
   * - 16
     - After a core reset alone, the register port had either to leave the host waiting or to repeat an access.
     - serious
     - Only ``rst_cfg_n`` clears an asserted ``cfg_ack``, which otherwise stays high until ``cfg_req`` falls. A request not yet acknowledged is served after the core reset. The host must drop ``cfg_req`` during ``rst_cfg_n``.
     - ``+test=reset_core``
   * - 17
     - Host software for the base revision writes zero into the reserved ``THRESH[29:24]``, which on the ECO revision sets the ceiling to 0 and rejects every Michel hit.
     - serious
     - Fixed in the interface: hosts write 63 to ``THRESH[29:24]``, and the base revision ignores it. The tests of the ECO revision run the base configuration sequence.
     - Every run writes 63 there, and ``+test=registers`` checks that the base revision reads it as zero

Release 1.1 review
------------------

The plan for spare cells in the base layers and a metal-only ceiling ECO was checked against the flow and ECO scripts of release 1.0 before it was built. The findings continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A rerouted ECO net of 1 mm that breaks the antenna rule could be mended only by the router's antenna repair, which adds diode cells and breaks the base-layer freeze. Met5 carries power, so no jumper can lift a met4 run.
     - serious
     - Every island holds spare ``diode_2`` cells, repeater stops break the long nets, and the ECO script runs ``check_antennas`` with metal bridges only, connecting a spare diode to any net that still fails.
     - ECO sign-off with the antenna check passing and ``[frozen]`` keeping ``base_layers`` with an empty except list
   * - 19
     - The ID byte has no tie cells, because the ID constant is merged into the read multiplexer, so rewiring tie cells leaves the ID at 0x01 and equivalence fails on the read data. The 1.0 patch also used ``a21o``, ``and2b``, ``nor3b`` and ``nor4``, which the first mix left out.
     - serious
     - An island beside the read-data registers, and every island sized by cell type from a trial netlist of the term, the read patch and the ID change (``eco/trial_netlist.v``).
     - ``make spare-report``, which fails when an island holds less than twice the trial netlist's count of a cell, and ``make eco-equiv``
   * - 20
     - The setup budget counted one AND gate. The term is five levels deep, the 1.0 ECO took 0.66 ns of the matcher loop with free placement and resizing, and a metal-only change can resize nothing.
     - serious
     - At least 1.2 ns of setup slack at ss_100C_1v60 in the base on the paths that the term joins, and spare buffers up to ``buf_16`` for the broadcast root.
     - The stage reports give the slack through the broadcast root (3.49 ns in the base of run 08), and ECO sign-off passes setup at ss_100C_1v60
   * - 21
     - Spares created before the stitch were moved out of their islands by the timing-driven placement and legalization, and spares created after placement were in no chain and left the chain list stale.
     - serious
     - Spares are created after the first global placement and before the stitch, at legal sites and ``LOCKED``. The stitch takes the spare flops, and no chain ends on one.
     - The scan shift check through all eight chains with the spare flops in them, on both layouts
   * - 22
     - With the ceiling flops at the matcher, about thirteen nets run over 1 mm from the register port, and in 1.0 one such net behind a ``buf_2`` broke the 0.75 ns slew limit.
     - serious
     - Repeater stops every 0.4 mm on those routes, the first at the register port, and a buffer beside each ceiling flop for the read-back branch.
     - ECO sign-off with the electrical check passing
   * - 23
     - The 1.0 ECO had to move a chain's scan input off the broadcast tree back onto the hit-valid register.
     - minor
     - The ECO script keeps that step.
     - Scan shift check on the ECO layout
   * - 24
     - The router reroutes neighbouring nets and clock trunks, so every metal and via mask can differ.
     - minor
     - The ECO record gives the masks that differ, from a per-layer comparison of the two GDS files.
     - The mask table of the ECO record (``make eco-masks``)
   * - 25
     - Every spare flop was on ``clk_core``, so a late fix in the ``clk_cfg`` domain had none.
     - minor
     - Spare flops on ``clk_cfg`` leaves beside ``u_cfg`` as well.
     - The spare table of ``make spare-report`` (island ``c``)

Release 1.2 review
------------------

The plan for power recovery was checked against the release 1.1 records, the SRAM view and sign-off's activity table before the RTL changed. The findings continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The ECO margin was too small. The plan kept 1.2 ns through the broadcast root in the base, but the metal-only ECO of release 1.1 took 2.86 ns there (3.49 ns in the base, 0.63 ns after). A base with 2.0 ns passes that rule and leaves the ECO near -0.9 ns, which only new base masks could mend.
     - serious
     - The base keeps at least 3.4 ns through the broadcast root, and a base is accepted only after the ECO script has closed setup on it at ss_100C_1v60 in the flow. Stages 4 and 5 repair the paths through the root to 3.6 ns. Gates on the loop fields are judged on those paths.
     - The run table's slack through the root for each base judged, beside its trial ECO's setup slack, and ECO sign-off
   * - 27
     - The power goal counted a model effect. The SRAM view charges the same energy on every clock edge whatever the chip select, so gating the macro clocks would have moved about 21 mW of sign-off's figure while the macro's own control already gates its internals.
     - serious
     - The goal is on the standard cells' power, sign-off's power less its macro power, at most 32 mW. SRAM clocks stay ungated, and the SRAM lines are reported as the view's and the limits' figures.
     - The goal ``cell_power_mw`` in both sign-off runs, and the run record's table of power by part
   * - 28
     - A proof of function could not cover gated SRAM clocks: their pins stop in cycles where release 1.1's toggle, and the workload never selects ``u_charge1``.
     - serious
     - SRAM clocks stay ungated. The proofs read the flop gates as enables.
     - ``make final-equiv`` (final base netlist against the release 1.2 RTL) and ``make release-equiv`` (against the release 1.1 RTL, gates read as enables)
   * - 29
     - The power average included idle cycles: about 5,650 of the workload's 30,611 cycles carry no hits, and a gated design draws less there, so its figure reads low.
     - minor
     - Power is taken over the streaming part of the workload, from the edge that takes the first hit to the edge that takes the last.
     - ``from_ns`` and ``to_ns`` of both sign-off configurations, checked by ``make power-window`` in CI
   * - 30
     - Gates could block reset and epochs. A gate enabled only by take and release would miss the home map's new epoch, which changes every cooling home.
     - minor
     - Every gate is open while its domain is in reset, and a word's enable includes every write to it, the epoch and the age step included.
     - The bench's reset runs and workload trace, and both equivalence proofs
   * - 31
     - Inferred gates had no rules, and could gate port registers, synchronizers or crossing registers, or leave the test enable open.
     - minor
     - No gate is inferred. Every gate is an instance of ``clock_gate`` with ``scan_en`` on its test enable, and none stands on a port register or synchronizer. The only gated crossing register is the held read data (the Godwit-TRG specification, section Clock gates). The output queue's slots, which the candidate port's ready reaches and the port-register check lists, stay on the free clock.
     - The scan shift check through all eight chains, the port-register skew check and sign-off's crossing check
   * - 32
     - The floorplan check recomputed the outline from the cells. With fewer cells the 45% outline would shrink below the frozen one, and the check's half-point tolerance would fail.
     - minor
     - The outline stays frozen as the chip's footprint, the floorplan stage draws it from its frozen size, and the checks hold it there and print the utilization.
     - ``make check-floorplan``, the utilization check and the die-area goal
   * - 33
     - The bench is locked, so a mutant on a redundant gate enable may survive, and a netlist proof may need a held reset with more than a hundred gates.
     - minor
     - A surviving mutant is proved equivalent or listed. A proof that needs a held reset says so.
     - The mutant run, the directed test of the surviving mutants (``make directed-mutants``) and the equivalence records
   * - 34
     - The derivative would overwrite the product's build. Every stage script, the ECO scripts, the picture and both sign-off configurations named fixed paths under ``build/pnr`` and ``build/eco``, and the floorplan checks read ``flow/settings.tcl`` by pattern, so a ``make signoff`` that also built the derivative would judge the compact layout as the product. Run 10 said the base was byte for byte run 09's but kept no checksum to compare with.
     - serious
     - The make variable ``FAMILY`` chooses the build folder (``build`` or ``build/compact``) and a derivative's settings file, ``flow/settings_compact.tcl``, read after the product's. Every stage, the ECO scripts, the checks, the pictures and the configurations follow it. The sha256 of the product's base and ECO DEF and final netlists from run 10 are committed in ``runs/release_1_2_layouts.sha256`` and compared by ``make release-1-2-sums``.
     - ``make release-1-2-sums`` in the product's sign-off, and sign-off of all four levels from one checkout (run 11)
   * - 35
     - Four levels do not fit a session in series. Run 10 took 2 h 13 min for two levels and about 48 min for each release run, so four in series would take 5 to 6 hours before any rerun.
     - serious
     - ``make signoff`` and ``make release`` run the two families side by side, and together must end within about 4 hours on this machine kind, with the peak memory recorded.
     - The run time and peak memory in the run 11 record
   * - 36
     - A compact base could be accepted on setup alone. Run 09 accepted a base whose metal-only ECO then failed slew, and the buffer reaches of 600 and 1000 um were fitted to the product's routing, where a band at twice the density lengthens each hop.
     - serious
     - A compact base is accepted only after its trial ECO passes sign-off's timing (slew included) and antenna checks, and the reaches are set for each level from its trial (``eco_hop_reach``).
     - The run table's trial-ECO sign-off figures for every compact base judged, and the compact ECO's sign-off
   * - 37
     - The routing corridor shrinks where the buses start. With the head RAMs where the product puts them, 155 um remain above them against 410 um, and the cut across their span falls from 555 to 300 um. The east strip (251 um) cannot take a head RAM (480 um and its channels), and the hit pins move west while the heads stay.
     - serious
     - Global-route overflow and a congestion map by layer judge each cut against the product's, in the corridor above the head RAMs, the gap between them and the floor below them. Remedies are chosen from the map and the data flow, and each choice is recorded.
     - ``make congestion``, the congestion pictures and the run 11 record's table of cuts
   * - 38
     - The west pins do not fit the shorter band: 95 pins at the product's 6.80 um pitch need 639 um, and the band offers 592 um, so the floorplan stage stops.
     - minor
     - The derivative's west pitch is 6.0 um.
     - ``make check-floorplan FAMILY=compact``
   * - 39
     - Nothing held the 100 um density windows below 60%, and ``u_regs`` was already at 57.9% in the product's sparse band.
     - minor
     - Partial placement blockages hold the windows at the matcher's input register and at the register port to 45% up to legalization. The matcher's window leaves out the input register's own region.
     - The derivative's spare report, whose 100 um windows must be below 60%
   * - 40
     - The spare grid thins out. The channel blockage reaches the grid column at the east strip, which then gets no island, and the spares fall to about 1.2% of the cells.
     - minor
     - A grid point that would touch a macro or the channel blockage moves east or west by up to 150 um to free ground, which puts a column of islands into the east strip.
     - The derivative's spare report
   * - 41
     - Arithmetic. The macro rows take 2,249 um (40 + 3 x 683.1 + 2 x 80), not 2,209, and the draft limits gave an outline off the site and row grid and a cell comment of 37,000.
     - minor
     - The core is 2,501.02 x 1,667.36 um on the site and row grid, and the die 2,521.26 x 1,689.12 um (4,258,711 um2 against the goal of 4,260,000).
     - ``make check-floorplan FAMILY=compact`` and the die-area goal

Release 1.4 review
------------------

The plan for the 100 MHz speed grade was checked against the requirements, the locked limits and testbench, the released project and the stage reports of a rebuild of the product before its work began. The findings continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The replay ring no longer covers the reset values' window. With 2 MHz sampling a tick is 20.8 slots at 12.0 ns (49.1 ticks of lookback) but 25 slots at 10.0 ns (40.9 ticks). The reset values (tick window 24, gap 8, markers every 4 ticks) need 47.4 ticks, so a Michel hit more than about 17.5 ticks before its end point leaves the ring before its entry exists. The testbench sends the same ticks in the same cycles, a 2.4 MHz detector at 10.0 ns, so its trace cannot show this.
     - serious
     - The speed grade's lookback rule is tick_window + 2 gap + marker spacing <= 37, a tick window of at most 17 at the default gap and marker spacing. The registers and reset values stay the product's.
     - The Godwit-TRG specification, section Speed grade, Lookback, and the integration notes' speed grade section
   * - 43
     - Faster arithmetic does not reach the path that the ECO margin is measured on. The root path runs from ``u_matcher.hit_valid`` through match gating, resolve and enable fan-out (6.57 ns of gates, no adder), so mapping adders for speed leaves it at about 2.41 ns at 10.0 ns, and a trial ECO that costs release 1.2's 2.76 ns ends near -0.35 ns.
     - serious
     - The speed grade's own matcher resolves the lowest entry from the candidate flags and lets the broadcast valid enable the winner after the resolve, with the grants and wins kept as nets, so that the hit valid drives one gate an entry. Its RTL is proved equal to the product's register for register. A base is accepted only after its trial ECO passes sign-off's timing and antenna checks.
     - The root slack beside each base's trial-ECO sign-off figures in the run 13 record, ``make product-rtl-equiv`` and the speed grade's ECO sign-off
   * - 44
     - Run time. ``make release`` runs each family's base and then its ECO (110.9 min in run 12), so the speed grade's sign-off and release in series come to about 246 min before the released levels are rebuilt. The product's SDC holds 12.0 ns and its crossing bounds as numbers, and the checksums covered only DEF files and netlists, so editing that SDC for the speed grade would change the product's sign-off input while the checksums still passed.
     - serious
     - ``make signoff`` and ``make release`` take a list of families, at most two at once, and one family's two release bars run side by side. The released levels are rebuilt beside the speed grade's sign-off (``make released-levels``). The speed grade reads its own constraints, and ``runs/released_levels.sha256`` also covers the released levels' constraints, sign-off configurations, design files and limits.
     - The release 1.4 record's run time, peak memory and checksum comparison (run 14)
   * - 45
     - The path table quoted placement-stage paths. At the final stage the matcher's worst path is the tick-window subtraction to ``cluster_tick_max``, not the charge adder, and the chainer's is a ripple of six full-adder cells.
     - minor
     - The plan quotes the final-stage reports. ``make path-classes`` reports each class at placement, global route and the final layout.
     - The path-class tables of the run 13 record, against the product's
   * - 46
     - The draft cut the other ports' budget from 6.0 to 5.0 ns as half the period, while the chip's reset and test drivers do not get faster. The flow also timed ``scan_en`` to the gate enables in func, which sign-off holds at 0 there, so repair would size that tree for nothing.
     - minor
     - The limits keep 6.0 ns on the other ports. The speed grade's flow holds ``scan_en`` at 0 in func and frees it only for the repair of slew and hold (``scan_en_held``).
     - The speed grade's sign-off of port budgets, and its flow logs
   * - 47
     - At 10.0 ns, 100 ns is a whole number of core cycles, so with one ``cfg_phase`` every ``clk_cfg`` edge falls 2.3 ns after a ``clk_core`` edge, and every register access sees one alignment only.
     - minor
     - The register and reset tests also run at two other ``+cfg_phase_ns`` values at 10.0 ns, on the RTL and on the final netlists of both revisions.
     - ``make phase-runs-rtl`` and ``phase-runs-netlist`` in the speed grade's own checks, with the fault case ``phase-runs-other-design``

Repairs after release 1.4
-------------------------

Three defects of units that every level shares were found after release 1.4, two in the released RTL and one in the repair of the first. The findings continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The scrubber ended one stale head every four slots, lowest channel and way first, and a segment can open in every slot. Behind bursts of one-hit segments on lower channels an end point's entry came about 1,370 slots after its last hit, after its Michel hits had left the replay ring, and the latency table's four slots for the pick and its eight ended segments ahead did not hold.
     - serious
     - The scrubber ends one head a slot, the heads of an earlier age step first and then the lowest position, closes each target at the slot start after its pick and reads it in that slot, and holds the ingress for one slot when the target's head RAM has no free port cycle. The latency table and the window rule give the resulting bound.
     - The backlog case of ``make directed-rtl``, ``make chainer-hold``, ``make chainer-scrub`` and their fault cases; the run 15 record
   * - 49
     - The gate that loads the held read data, a register without reset that the host reads after a core reset, was enabled by ``request && !done_level && cfg_running``. A core reset that reached ``done_level`` first pulsed the enable, so the register could take a word while the register file was being cleared.
     - serious
     - The enable is ``request && waiting && cfg_running``, with ``waiting`` a flop that the core reset clears, so that a reset in any order can only close the gate.
     - ``make read-reset`` and its fault case ``read-reset-open-gate``
   * - 50
     - The repaired scrubber read each target in the slot after its pick, or held the next slot when the slot's hit took all four port cycles of the target's head RAM. A block of hits that each join their own head in place, beside open heads of both neighbours in the same way, takes all four port cycles of one RAM in nearly every slot, so every stale head of that RAM cost a held slot. Beside such a block, 400 stale one-hit heads held 234 of the run's 6,878 slots, 226 of them within 16 slots of the one before, and a stopping muon's entry came more than 1,023 slots after its Michel hit 28 ticks before the end point, at the window rule's limit, so that hit did not join.
     - serious
     - A target that finds no free port cycle waits, open, and is closed for a held slot only when no slot has been held in the last 16, so at most one slot in 17 is held. A waiting target gives way once to the lowest stale head of eight or more hits, taken from a full map of 512 flops, and while such a head is stale only it may take a held slot. The latency table counts nine held slots 17 apart for the segments of eight or more hits ahead and the segment's own, and the window rule becomes 40 ticks (34 in the speed grade).
     - The dense-block cases of ``make directed-rtl`` and ``make directed-fast`` with the slot monitor, their fault cases ``directed-dense-hold_unspaced``, ``directed-dense-no_full_pick`` and ``directed-way1-full-request``, and the directed bench in sign-off's coverage and mutant runs; the run 16 record
   * - 51
     - With the scrubber of finding 50, a waiting target gave way to the full pick, but a target that found a free port cycle did not, and a held slot ended one head. Beside a block of in-place hits in way 1, with one-hit heads of way 1 taking held slots one in 17 before a stopping muon in way 1 went stale, the muon went stale with eight other segments of eight or more hits in way 1 and 73 one-hit heads in way 0 on lower channels. Its entry came more than 1,023 slots after its Michel hit 28 ticks before the end point, at a window sum of 45 ticks, and the latency table counted neither the held slots before the staleness nor the one-hit heads read ahead on free port cycles.
     - serious
     - The full pick goes ahead of every other stale head, and a held slot ends two heads: the one closed for it in its first cycle and the next target, taken in the same slot, in its second. The latency table counts the held slots up to the staleness, one in 17, and reads nine end points within 52 slots, and the window rule is 45 ticks (38 in the speed grade) for a gap of 5 or more.
     - The cases window_limit, window_limit_paced and window_limit_blocked of ``make directed-rtl`` and their speed-grade versions in ``make directed-fast``, the held phase of ``make chainer-scrub``, the second read of ``make chainer-hold``, and the fault cases ``directed-dense-no_full_pick``, ``chainer-scrub-go-stuck`` and ``chainer-hold-one-per-hold``; the run 18 record
