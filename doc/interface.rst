Godwit-TRG interface
====================

Godwit-TRG is the trigger processor of a 256-channel liquid-argon TPC readout chip. It merges the hits of two hit finders, chains them into track segments, fits the last eight charges of each segment that ends against a programmable Bragg template, and collects the hits around every end point that passes. Each end point leaves as one 64-bit candidate record, marked as a Michel electron or as a stopping muon alone. This page gives everything that can be seen at the ports and registers. The behaviour behind them is in the Godwit-TRG specification.

Clocks and resets
-----------------

============== ========= ==================================================================
Port           Direction Description
============== ========= ==================================================================
``clk_core``   in        Core clock, 83.3 MHz (12.0 ns). Every stream port is timed to it.
``rst_core_n`` in        Core reset, active low. Asserted asynchronously, released on ``clk_core``.
``clk_cfg``    in        Register port clock, 10 MHz (100 ns), asynchronous to ``clk_core``.
``rst_cfg_n``  in        Register port reset, active low. Asserted asynchronously, released on ``clk_cfg``.
``test_mode``  in        Held at 1 during scan test. It bypasses the reset synchronizers. Hold it at 0 in operation.
``scan_en``    in        Scan shift enable. Hold it at 0 in operation.
``scan_in``    in [7:0]  Scan chain inputs. Chains 0 to 6 are clocked by ``clk_core``, chain 7 by ``clk_cfg``.
``scan_out``   out [7:0] Scan chain outputs. They carry no function in operation.
============== ========= ==================================================================

Each reset must be asserted for at least 400 ns, which is four ``clk_cfg`` periods. A reset is seen by the other clock domain through a two-flop synchronizer, so the slower clock needs up to three periods to see it, and one period is kept as margin.

Hit streams
-----------

===================== ========= ========================================================
Port                  Direction Description
===================== ========= ========================================================
``hit0_data[47:0]``   in        Hit word of stream 0 (channels 0 to 127)
``hit0_valid``        in        Stream 0 word valid
``hit0_ready``        out       Stream 0 word accepted when ``hit0_valid`` is also high
``hit1_data[47:0]``   in        Hit word of stream 1 (channels 128 to 255)
``hit1_valid``        in        Stream 1 word valid
``hit1_ready``        out       Stream 1 word accepted when ``hit1_valid`` is also high
===================== ========= ========================================================

A word is transferred on a rising edge of ``clk_core`` at which both ``valid`` and ``ready`` are high. Once ``valid`` is high it must stay high, with the word unchanged, until the transfer. ``ready`` comes from a register and does not depend on ``valid`` in the same cycle. ``ready`` is low while ``rst_core_n`` is asserted and while a stream is disabled in ``CTRL``. It rises at the third rising edge of ``clk_core`` after the release of ``rst_core_n``, so the first word can be transferred at the fourth. It falls one ``clk_core`` cycle after a write of ``CTRL`` that disables its stream takes effect, and rises one cycle after a write that enables it, if its buffer has room. Words that a stream has already accepted when it is disabled stay in the block and are merged after the stream is enabled again.

Every stream must be in tick order, and a hit finder must send a tick marker at least every 16 ticks while it has no hits. A word with ``flags[4]`` set is a tick marker. It carries no hit and only says that the stream has no earlier hit to send. Ticks wrap at 2^14 and are compared as differences modulo 2^14.

======= ====================== ===========================================================
Bits    Field                  Description
======= ====================== ===========================================================
47:41   channel                Channel within the stream. The global channel is {stream, channel}, so channels 127 and 128 are neighbours.
40:27   tick                   Drift tick
26:13   integral               Integral in ADC counts
12:5    peak                   Peak in ADC counts
4:0     flags                  ``flags[4]`` marks a tick marker. The other flags are not used.
======= ====================== ===========================================================

The charge of a hit, used by the chainer, the Bragg check and the cluster sums, is ``integral[13:6]``, the integral in units of 64 counts.

Candidate stream
----------------

===================== ========= ========================================================
Port                  Direction Description
===================== ========= ========================================================
``cand_data[63:0]``   out       Candidate record
``cand_valid``        out       Record valid. It comes from a register.
``cand_ready``        in        Record accepted when ``cand_valid`` is also high
===================== ========= ========================================================

A record is transferred on a rising edge of ``clk_core`` at which ``cand_valid`` and ``cand_ready`` are high. Once ``cand_valid`` is high it stays high, with the record unchanged, until the transfer. ``cand_valid`` is low while ``rst_core_n`` is asserted. ``cand_ready`` may stay low for any time. Records then wait in the output FIFO and in the end-point table, and new end points are dropped and counted once the table is full.

======= ====================== ===========================================================
Bits    Field                  Description
======= ====================== ===========================================================
63      type                   1 for a Michel candidate, 0 for a stopping muon alone
62:55   end channel            Global channel of the segment's last hit
54:41   end tick               Tick of the segment's last hit
40:35   cluster hits           Hits that joined the cluster, saturating at 63
34:21   cluster charge         Sum of the joined hits' charges, saturating at 16,383
20:16   channel extent         Largest minus smallest channel of the cluster and the end point, saturating at 31
15:8    tick extent            Largest minus smallest tick of the cluster and the end point, saturating at 255
7:0     fit scale              floor(16 A / B) of the Bragg fit, saturating at 255
======= ====================== ===========================================================

A record is a Michel candidate when its cluster holds at least ``THRESH.min_hits`` hits. The order of records is the order in which end points expire. End points that expire together leave in the order of their table entries, lowest first.

Register port
-------------

===================== ========= ========================================================
Port                  Direction Description
===================== ========= ========================================================
``cfg_req``           in        Request, on ``clk_cfg``
``cfg_we``            in        1 for a write, 0 for a read
``cfg_addr[5:0]``     in        Word address
``cfg_wdata[31:0]``   in        Write data
``cfg_ack``           out       Acknowledge, from a register
``cfg_rdata[31:0]``   out       Read data, valid while ``cfg_ack`` is high
===================== ========= ========================================================

The port is a four-phase handshake timed to ``clk_cfg``. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid, and holds all four until it sees ``cfg_ack``. The block raises ``cfg_ack`` once the access has taken effect in the core, with ``cfg_rdata`` valid for a read. The host then drops ``cfg_req``, and the block drops ``cfg_ack``. The host may raise the next request in the cycle after it sees ``cfg_ack`` low. An access takes about 8 ``clk_cfg`` cycles, most of it in the two synchronizers.

Only one access is in flight at a time, so the order of accesses is the order of requests. A write takes effect in one ``clk_core`` cycle, all bits together. A read returns the register value of the ``clk_core`` cycle in which the core performs the access, which lies between the rise of ``cfg_req`` and the rise of ``cfg_ack``.

Resets
^^^^^^

The two domains can be reset alone or together. A reset that starts or ends during an access has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_core_n`` asserted before the access took effect in the core
     - The access is served once after the core leaves reset, and acknowledged once. The register file has its reset values before the access takes effect.
   * - ``rst_core_n`` asserted after the access took effect in the core but before ``cfg_ack`` rose
     - ``cfg_ack`` rises once, at the first or second ``clk_cfg`` edge after the assertion. The access is not repeated, and the register then holds its reset value. If the assertion comes before the first ``clk_cfg`` edge after the access, the access is instead served once more after the core leaves reset, as in the row above, and the register holds the written value.
   * - ``rst_core_n`` asserted while ``cfg_ack`` is high
     - ``cfg_ack`` stays high until the host drops ``cfg_req``. The access is not repeated. Its effect is lost with the rest of the register file.
   * - ``rst_cfg_n`` asserted
     - ``cfg_ack`` goes low at once. An access whose request has not reached the core is not performed. One that has reached it is performed in full. No register is written in part.
   * - Both asserted
     - As for ``rst_cfg_n``, and the register file has its reset values.

The host must hold ``cfg_req`` low while ``rst_cfg_n`` is asserted, and may raise it in the first ``clk_cfg`` cycle after release. ``cfg_ack`` does not rise while ``rst_core_n`` is asserted, from the third ``clk_cfg`` edge after its assertion on. ``cfg_ack`` never rises twice for one request.

Registers
---------

Addresses are word addresses on ``cfg_addr``. An address that is not listed reads as zero and ignores writes. Fields that are not listed read as zero.

======= =========== ====== ======================================================================
Address Name        Access Description
======= =========== ====== ======================================================================
0x00    ``ID``      R      0x47545201. The low byte is the revision.
0x01    ``CTRL``    RW     Stream enables and flush
0x02    ``CHAIN``   RW     Segment gap and charge thresholds
0x03    ``MATCH``   RW     Cluster windows
0x04    ``THRESH``  RW     Cluster size threshold
0x05    ``TMPL0``   RW     Template charges T0 to T3
0x06    ``TMPL1``   RW     Template charges T4 to T7
0x07    ``CUT``     RW     Chi-square and scale cuts
0x08    ``STATUS``  R      Activity
0x09    ``COUNT``   R      Candidates sent and end points dropped
0x0A    ``LOOKUPS`` R      Matcher comparisons
======= =========== ====== ======================================================================

======== ======== ================ ===== ================================================================
Register Bits     Field            Reset Description
======== ======== ================ ===== ================================================================
CTRL     0        ``enable0``      1     Stream 0 is merged. A disabled stream is not waited for and its ``ready`` is low.
CTRL     1        ``enable1``      1     Stream 1 is merged
CTRL     2        ``flush``        0     While set, every open segment ends and every end point expires as soon as its replay is complete
CHAIN    7:0      ``gap``          8     Largest tick difference between consecutive hits of a segment. Values below 2 act as 2.
CHAIN    15:8     ``low``          4     Charge below which a hit cannot extend a head that has its high-charge bit set
CHAIN    23:16    ``high``         40    Charge at or above which a hit sets the high-charge bit of its segment
MATCH    12:0     ``tick_window``  24    Largest tick distance of a cluster hit from the end point
MATCH    19:16    ``chan_window``  4     Largest channel distance of a cluster hit from the end point
THRESH   5:0      ``min_hits``     3     Smallest cluster that makes a Michel candidate
THRESH   29:24    reserved         0     Reads as zero. Write 63 here, see below.
TMPL0    31:0     ``t0`` to ``t3`` see   T0 in bits 7:0, T3 in bits 31:24. T0 pairs with the last hit of a segment.
TMPL1    31:0     ``t4`` to ``t7`` see   T4 in bits 7:0, T7 in bits 31:24
CUT      15:0     ``chi2``         200   Largest chi-square, in squared charge units
CUT      23:16    ``scale_min``    8     Smallest fit scale A/B, with four fraction bits
CUT      31:24    ``scale_max``    64    Largest fit scale A/B, with four fraction bits
STATUS   0        ``segments``     0     At least one segment is open
STATUS   1        ``pending``      0     At least one end point waits in the table or in the end queue, or a fit is running
STATUS   2        ``output``       0     At least one record waits in the output FIFO
STATUS   3        ``armed``        0     1,024 slots have been issued since the core reset, and replay runs
COUNT    15:0     ``sent``         0     Candidate records sent, saturating at 65,535
COUNT    31:16    ``dropped``      0     End points dropped because the table was full, saturating at 65,535
LOOKUPS  31:0     ``lookups``      0     Matcher comparisons, wrapping. One for every live hit, and once ``STATUS.armed`` is set one for every replayed hit, including a hit that joined an end point live.
======== ======== ================ ===== ================================================================

The template resets to T0 to T7 = 40, 28, 20, 16, 14, 12, 11, 10 (``TMPL0`` = 0x10141C28, ``TMPL1`` = 0x0A0B0C0E).

After a write to ``TMPL0``, ``TMPL1`` or ``CUT``, the Bragg check recomputes its template terms in 11 ``clk_core`` cycles. It waits for the fits in flight, which finish with the old values, and starts no fit until the terms are done. The update starts two cycles after the write at the earliest, and it also runs once after a core reset.

``THRESH[29:24]`` is reserved in this revision. A later revision uses it as an integral ceiling whose widest setting is 63. Host software must write 63 to it, so that the same configuration keeps that revision at its widest ceiling. This revision ignores the value.

Choose ``tick_window`` and ``gap``, together with the tick-marker spacing of the hit finders, within the limit that the Godwit-TRG specification derives in section Latency and windows, or Michel hits that precede their end point can be lost.

ECO revision
------------

The ECO revision differs from this one in two registers. ``ID`` reads 0x47545202. ``THRESH[29:24]`` is the field ``ceiling``, which resets to 63 and reads back. A hit whose integral exceeds 64 times ``ceiling`` joins no cluster, neither live nor on replay. Such a hit is still chained, fitted and replayed, so a muon's own high-charge hits keep their Bragg fit. At the reset value, hits above 4,032 counts are rejected until the host writes ``THRESH``. A host written for this revision writes 63 there and keeps the ECO revision at its widest ceiling.
