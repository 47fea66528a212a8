Godwit-TRG design review
========================

The plan of Godwit-TRG was checked for faults before its RTL was written. Each fault below was shown with a failing case and fixed in the plan. The last column names the testbench run (``+test=NAME``) or the sign-off step that covers it. Runs of the register port and the matcher's replay are backed by the protocol models in the Godwit-TRG specification, section Protocol models.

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
