diff -ruN a/model/godwit_model.py b/model/godwit_model.py
--- a/model/godwit_model.py
+++ b/model/godwit_model.py
@@ -205,6 +205,7 @@
         self.homeless = 0
         self.dropped = 0
         self.drops_known = True
+        self.rejected = []
 
     def flag(self, text, *words):
         self.issues.append(Issue(text, tuple(w.event for w in words if w is not None)))
@@ -638,6 +639,10 @@
             if not entries:
                 continue
             results = self.outcome(word, entries)
+            # a hit above the integral ceiling joins nothing, live or replayed
+            if word.integral > 64 * cfg.ceiling:
+                self.rejected.append((word, results))
+                continue
             if len(results) == 1:
                 (result,) = results
                 if isinstance(result, EndPoint):
@@ -724,8 +729,8 @@
         michel = sum(1 for r in rows if r[2] >> 63 and r[0] != "alternative")
         return ("%d words, %d hits, %d slots, %d segments, %d fits failed, %d end points "
                 "(%d Michel, %d dropped), %d shared hits, %d at a lookback edge, %d unchained "
-                "(%d for want of a home), %d issues"
+                "(%d for want of a home), %d rejected above the ceiling, %d issues"
                 % (len(self.events), len(self.hits), self.last_slot, len(self.segments),
                    self.failed_fits, len(self.end_points), michel, self.dropped, len(self.shared),
                    sum(len(ep.suffix) for ep in self.end_points), self.unchained, self.homeless,
-                   len(self.issues)))
+                   len(self.rejected), len(self.issues)))
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -67,6 +67,8 @@
         self.due_offset = 0
         self.epoch_aligned = False
         self.sequence = False
+        self.integrals = {}
+        self.unwritten = set()
 
     # physics
     def charge_word(self, q):
@@ -136,6 +138,12 @@
     def hit(self, channel, tick, q):
         return self.add("hit", [(channel, tick, q)])
 
+    def hit_integral(self, channel, tick, integral):
+        """Hit with an exact integral, for the edges of the integral ceiling."""
+        ident = self.add("hit", [(channel, tick, integral >> 6)])
+        self.integrals[ident, 0] = integral
+        return ident
+
     def noise(self, channels, ticks, count):
         for _ in range(count):
             self.hit(self.rng.randrange(*channels), self.rng.randrange(*ticks), self.rng.randint(1, 5))
@@ -159,6 +167,7 @@
         for ident, (_, hits) in sorted(self.events.items()):
             for seq, (c, t, q) in enumerate(hits):
                 integral, peak = self.charge_word(q)
+                integral = self.integrals.get((ident, seq), integral)
                 streams[c >> 7].append((t, 1, ident, seq, gm.Word(c >> 7, t, False, c, integral,
                                                                   peak, event=ident)))
         ticks = [t for s in streams for t, *_ in s] or [self.start]
@@ -242,7 +251,8 @@
             write_hex(os.path.join(folder, "%s_s%d.hex" % (self.name, k)), header, 20, lines)
         lines = []
         if not any(addr == AT_RELEASE for addr, _ in self.directives):
-            lines += ["%010x" % (addr << 32 | data) for addr, data in self.cfg.register_writes()]
+            lines += ["%010x" % (addr << 32 | data) for addr, data in self.cfg.register_writes()
+                      if addr not in self.unwritten]
         directives = list(self.directives)
         if model.drops_known and not any(addr == DROPS for addr, _ in directives):
             directives.append((DROPS, model.dropped))
@@ -952,6 +962,68 @@
     return case
 
 
+def ceiling_case(name, ceiling, write_thresh, seed):
+    """Cluster hits on both sides of the integral ceiling, live and replayed.
+
+    Hits up to ten ticks from an end point pass live before its entry exists
+    and can only join on replay. Hits 18 ticks and more after it meet the
+    entry live. Each group holds one hit at 64 times the ceiling, which
+    joins, and hits above it, which join nothing.
+    """
+    case = Case(name, cfg=standard_config(ceiling=ceiling, min_hits=2), seed=seed)
+    if not write_thresh:
+        case.unwritten.add(gm.THRESH)
+    edge = 64 * ceiling
+    case.muon(60, 100, +1, 12, scale=1.5)
+    case.michel(60, 100, +1, 5)
+    case.hit_integral(63, 97, edge)
+    case.hit_integral(64, 99, edge + 1)
+    case.hit_integral(63, 104, 16383)
+    case.hit_integral(63, 118, edge)
+    case.hit_integral(64, 120, edge + 1)
+    case.hit_integral(62, 122, 16383)
+    case.muon(190, 140, -1, 10, scale=2.0)
+    case.michel(190, 140, -1, 4, delay=4)
+    case.hit_integral(193, 138, edge + 63)
+    case.hit_integral(194, 143, edge)
+    case.hit_integral(193, 160, edge + 64)
+    case.hit_integral(192, 161, edge)
+    # a delta ray across the window of the second end point
+    case.track(186, 150, +1, 4, charge=min(255, ceiling + 20), tick_steps=(1,))
+    case.noise((0, 256), (20, 200), 10)
+    return case
+
+
+def check_ceiling(case):
+    """Each ceiling case must reject hits that would have joined live and on replay."""
+    live = 0
+    replayed = 0
+    for word, results in case.model.rejected:
+        for ep in results:
+            if not isinstance(ep, gm.EndPoint):
+                continue
+            if ep.create_max < word.slot:
+                live += 1
+            elif ep.create_min > word.slot:
+                replayed += 1
+    if not live or not replayed:
+        raise SystemExit("case %s rejects %d live and %d replayed hits, needs both"
+                         % (case.name, live, replayed))
+    print("%-16s %d live and %d replayed hits rejected above the ceiling" % (case.name, live, replayed))
+
+
+def ceiling_reset():
+    return ceiling_case("ceiling_reset", 63, False, 81)
+
+
+def ceiling_standard():
+    return ceiling_case("ceiling_standard", 63, True, 81)
+
+
+def ceiling_written():
+    return ceiling_case("ceiling_written", 10, True, 82)
+
+
 # sustained workload
 def workload(seed=71, ticks=1150, rate=8, name="workload"):
     case = Case(name, pace=0, seed=seed, marker_period=(0, 0), tail=120)
@@ -1059,7 +1131,8 @@
             channel0_moved, three_tracks, channel_edges, edges, low_rule, bypass, fit_cuts, quiet_markers,
             idle_stream,
             disabled_stream, end_burst, table, long_stall, burst_tracks, scrub, homes, wrap,
-            age_jump, reset_traffic, reset_after, first_slots, read_hold, stalls]
+            age_jump, reset_traffic, reset_after, first_slots, read_hold, stalls,
+            ceiling_reset, ceiling_standard, ceiling_written]
 GAPS = {"ages_gap1": (1, 91), "ages_gap7": (7, 92), "ages_gap8": (8, 93)}
 
 
@@ -1080,6 +1153,8 @@
         case = builders[name]()
         case.solve()
         case.write(args.out)
+        if name.startswith("ceiling"):
+            check_ceiling(case)
     if "table_saturated" in names:
         previous = table()
         previous.solve()
diff -ruN a/tb/godwit_trg_tb.sv b/tb/godwit_trg_tb.sv
--- a/tb/godwit_trg_tb.sv
+++ b/tb/godwit_trg_tb.sv
@@ -8,7 +8,8 @@
   localparam int MAX_EXPECT = 1024;
   localparam int MAX_CONFIG = 64;
   localparam int MAX_TRACE = 4096;
-  localparam string CASES = "tests/cases/";
+  // the ECO revision runs from its patched copy in the build folder
+  localparam string CASES = "build/eco/src/tests/cases/";
 
   // register map
   localparam logic [5:0] ID = 6'h00;
@@ -22,7 +23,7 @@
   localparam logic [5:0] STATUS = 6'h08;
   localparam logic [5:0] COUNT = 6'h09;
   localparam logic [5:0] LOOKUPS = 6'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h47545201;
+  localparam logic [31:0] ID_VALUE = 32'h47545202;
 
   // bench directives in a case's configuration file
   localparam logic [7:0] READY_MODE = 8'h80;
@@ -377,7 +378,7 @@
       CTRL: return 32'h0000_0007;
       CHAIN: return 32'h00FF_FFFF;
       MATCH: return 32'h000F_1FFF;
-      THRESH: return 32'h0000_003F;
+      THRESH: return 32'h3F00_003F;
       STATUS: return 32'h0000_000F;
       default: return 32'h0000_0000;
     endcase
@@ -389,7 +390,7 @@
       CTRL: return 32'h0000_0003;
       CHAIN: return 32'h0028_0408;
       MATCH: return 32'h0004_0018;
-      THRESH: return 32'h0000_0003;
+      THRESH: return 32'h3F00_0003;
       TMPL0: return 32'h1014_1C28;
       TMPL1: return 32'h0A0B_0C0E;
       CUT: return 32'h4008_00C8;
@@ -1036,7 +1037,12 @@
 
     $display("registers: THRESH ceiling field");
     reg_write(THRESH, 32'h3F00_0005);
-    reg_expect(THRESH, 32'h0000_0005, 32'hFFFF_FFFF, "THRESH[29:24] reads zero");
+    reg_expect(THRESH, 32'h3F00_0005, 32'hFFFF_FFFF, "ceiling 63 written");
+    reg_write(THRESH, 32'hD5FF_FFC5);
+    reg_expect(THRESH, 32'h1500_0005, 32'hFFFF_FFFF, "ceiling 21 written, other bits zero");
+    reg_write(THRESH, 32'h0000_0003);
+    reg_expect(THRESH, 32'h0000_0003, 32'hFFFF_FFFF, "ceiling 0 written");
+    reg_write(THRESH, reset_value(THRESH));
 
     $display("registers: STATUS.armed after 1,024 slots");
     while (cycle < core_release_cycle + 2100)
@@ -1047,8 +1053,10 @@
 
     $display("registers: core reset restores the register file");
     reg_write(CHAIN, 32'h0012_3456);
+    reg_write(THRESH, 32'h0A00_0004);
     reset_pulse(1'b1, 1'b0);
     reg_expect(CHAIN, reset_value(CHAIN), 32'hFFFF_FFFF, "after core reset");
+    reg_expect(THRESH, reset_value(THRESH), 32'hFFFF_FFFF, "ceiling back at 63 after core reset");
     reg_write(CHAIN, 32'h0012_3456);
     reset_pulse(1'b0, 1'b1);
     reg_expect(CHAIN, 32'h0012_3456, 32'hFFFF_FFFF, "kept through cfg reset");
@@ -1295,6 +1303,7 @@
       "burst": names = '{"burst_tracks", "end_burst", "table", "table_saturated", "long_stall"};
       "wrap": names = '{"wrap", "age_jump"};
       "stalls": names = '{"stalls"};
+      "ceiling": names = '{"ceiling_reset", "ceiling_standard", "ceiling_written"};
       "registers": ;
       "reset_core": reset_kind = 1;
       "reset_cfg": reset_kind = 2;
diff -ruN a/tests/cases/ceiling_reset_cfg.hex b/tests/cases/ceiling_reset_cfg.hex
--- a/tests/cases/ceiling_reset_cfg.hex
+++ b/tests/cases/ceiling_reset_cfg.hex
@@ -0,0 +1,9 @@
+// generated by python3 model/make_cases.py, case ceiling_reset
+0000000007
+0200281008
+0300040018
+0510141c28
+060a0b0c0e
+07400800c8
+0100000003
+8200000000
diff -ruN a/tests/cases/ceiling_reset_exp.hex b/tests/cases/ceiling_reset_exp.hex
--- a/tests/cases/ceiling_reset_exp.hex
+++ b/tests/cases/ceiling_reset_exp.hex
@@ -0,0 +1,4 @@
+// generated by python3 model/make_cases.py, case ceiling_reset
+0000000000000000000000000000000000000000000000000002
+01000000002808710971ffffffffffffffff9e00c83014041518
+01008000002d083b097dffffffffffffffffdf81143813282a18
diff -ruN a/tests/cases/ceiling_reset_s0.hex b/tests/cases/ceiling_reset_s0.hex
--- a/tests/cases/ceiling_reset_s0.hex
+++ b/tests/cases/ceiling_reset_s0.hex
@@ -0,0 +1,110 @@
+// generated by python3 model/make_cases.py, case ceiling_reset
+0000000000000000006c
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001206200d0294280
+000001400000e0000010
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+00000280000180000010
+000002c00001a0000010
+000002e0b001b00c2080
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000004e06202b075a580
+000004f06402b8804660
+000005000002c0000010
+000005006602c07625c0
+000005106802c8854620
+000005206a02d07c6600
+000005306c02d87c0600
+000005400002e0000010
+000005406e02e0924740
+000005607002f0b0a8c0
+00000580000300000010
+00000580720300c0a920
+00000590740308f12b60
+000005907e0309f817c0
+000005a07603114c0f60
+000005b0800319f837e0
+000005c0000320000010
+000005c0780321ecd760
+000005f07a0338436320
+00000600000340000010
+000006007c03404f2380
+000006007e0347ffffe0
+000006107e03483922c0
+00000620800350566400
+000006208203505dc4c0
+00000640000360000010
+00000680000380000010
+000006c00003a0000010
+000006e07e03b1f817e0
+000007000003c0000010
+000007008003c1f837e0
+000007001203c02dc280
+000007207c03d7ffffe0
+000007400003e0000010
+00000780000400000010
+00000790220408176140
+000007c0000420000010
+00000800000440000010
+00000840000460000010
+00000880000480000010
+000008c00004a0000010
+000009000004c0000010
+000009400004e0000010
+00000980000500000010
+000009c0000520000010
+00000a00000540000010
+00000a102405481dc120
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000bc00e0620124100
+00000c00000640000010
+00000c40000660000010
+00000c80000680000010
+00000cc00006a0000010
+00000d000006c0000010
+00000d400006e0000010
+00000d80000700000010
+00000dc0000720000010
+00000e00000740000010
+00000e40000760000010
+00000e80000780000010
+00000ec00007a0000010
+00000f000007c0000010
+00000f400007e0000010
+00000f80000800000010
+00000fc0000820000010
+00001000000840000010
+00001040000860000010
+00001080000880000010
+000010c00008a0000010
+000011000008c0000010
+000011400008e0000010
+00001180000900000010
+000011c0000920000010
+00001200000940000010
+00001240000960000010
+00001280000980000010
+000012c00009a0000010
+000013000009c0000010
+000013400009e0000010
diff -ruN a/tests/cases/ceiling_reset_s1.hex b/tests/cases/ceiling_reset_s1.hex
--- a/tests/cases/ceiling_reset_s1.hex
+++ b/tests/cases/ceiling_reset_s1.hex
@@ -0,0 +1,107 @@
+// generated by python3 model/make_cases.py, case ceiling_reset
+00000000000000000069
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001400000e0000010
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+0000024038016023c200
+00000280000180000010
+000002c00001a0000010
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000005000002c0000010
+000005400002e0000010
+00000580000300000010
+000005c0000320000010
+00000600000340000010
+00000640000360000010
+00000680000380000010
+000006c00003a0000010
+000006f08603b81380c0
+000007000003c0000010
+000007400003e0000010
+000007608e03f09ee720
+00000780000400000010
+000007808c04009907c0
+000007a08a0410aa6820
+000007c0000420000010
+000007c0880420b36880
+000007d0860428cf4980
+000007e0840430e32b20
+00000800000440000010
+00000800820441088d00
+000008007a044023a1e0
+0000081080044946af20
+000008207e0451c715a0
+00000820820451fff800
+00000840000460000010
+000008407c0462879e00
+00000870840479f81800
+00000880000480000010
+000008807a04802cc280
+000008907804884ac3c0
+000008a076049038a2c0
+000008a074049063c4a0
+000008c00004a0000010
+000008e07404b2975f20
+000008f07604ba941f00
+000009000004c0000010
+000009007804c2a4ffe0
+000009107a04ca9dbf40
+000009400004e0000010
+00000980000500000010
+00000980820502001820
+00000990800509f81840
+000009c0000520000010
+00000a00000540000010
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000bc0e20620146100
+00000c00000640000010
+00000c40000660000010
+00000c80000680000010
+00000cc00006a0000010
+00000d000006c0000010
+00000d400006e0000010
+00000d80000700000010
+00000dc0000720000010
+00000e00000740000010
+00000e40000760000010
+00000e80000780000010
+00000ec00007a0000010
+00000f000007c0000010
+00000f400007e0000010
+00000f80000800000010
+00000fc0000820000010
+00001000000840000010
+00001040000860000010
+00001080000880000010
+000010c00008a0000010
+000011000008c0000010
+000011400008e0000010
+00001180000900000010
+000011c0000920000010
+00001200000940000010
+00001240000960000010
+00001280000980000010
+000012c00009a0000010
+000013000009c0000010
+000013400009e0000010
diff -ruN a/tests/cases/ceiling_standard_cfg.hex b/tests/cases/ceiling_standard_cfg.hex
--- a/tests/cases/ceiling_standard_cfg.hex
+++ b/tests/cases/ceiling_standard_cfg.hex
@@ -0,0 +1,10 @@
+// generated by python3 model/make_cases.py, case ceiling_standard
+0000000008
+0200281008
+0300040018
+043f000002
+0510141c28
+060a0b0c0e
+07400800c8
+0100000003
+8200000000
diff -ruN a/tests/cases/ceiling_standard_exp.hex b/tests/cases/ceiling_standard_exp.hex
--- a/tests/cases/ceiling_standard_exp.hex
+++ b/tests/cases/ceiling_standard_exp.hex
@@ -0,0 +1,4 @@
+// generated by python3 model/make_cases.py, case ceiling_standard
+0000000000000000000000000000000000000000000000000002
+01000000002808710971ffffffffffffffff9e00c83014041518
+01008000002d083b097dffffffffffffffffdf81143813282a18
diff -ruN a/tests/cases/ceiling_standard_s0.hex b/tests/cases/ceiling_standard_s0.hex
--- a/tests/cases/ceiling_standard_s0.hex
+++ b/tests/cases/ceiling_standard_s0.hex
@@ -0,0 +1,110 @@
+// generated by python3 model/make_cases.py, case ceiling_standard
+0000000000000000006c
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001206200d0294280
+000001400000e0000010
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+00000280000180000010
+000002c00001a0000010
+000002e0b001b00c2080
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000004e06202b075a580
+000004f06402b8804660
+000005000002c0000010
+000005006602c07625c0
+000005106802c8854620
+000005206a02d07c6600
+000005306c02d87c0600
+000005400002e0000010
+000005406e02e0924740
+000005607002f0b0a8c0
+00000580000300000010
+00000580720300c0a920
+00000590740308f12b60
+000005907e0309f817c0
+000005a07603114c0f60
+000005b0800319f837e0
+000005c0000320000010
+000005c0780321ecd760
+000005f07a0338436320
+00000600000340000010
+000006007c03404f2380
+000006007e0347ffffe0
+000006107e03483922c0
+00000620800350566400
+000006208203505dc4c0
+00000640000360000010
+00000680000380000010
+000006c00003a0000010
+000006e07e03b1f817e0
+000007000003c0000010
+000007008003c1f837e0
+000007001203c02dc280
+000007207c03d7ffffe0
+000007400003e0000010
+00000780000400000010
+00000790220408176140
+000007c0000420000010
+00000800000440000010
+00000840000460000010
+00000880000480000010
+000008c00004a0000010
+000009000004c0000010
+000009400004e0000010
+00000980000500000010
+000009c0000520000010
+00000a00000540000010
+00000a102405481dc120
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000bc00e0620124100
+00000c00000640000010
+00000c40000660000010
+00000c80000680000010
+00000cc00006a0000010
+00000d000006c0000010
+00000d400006e0000010
+00000d80000700000010
+00000dc0000720000010
+00000e00000740000010
+00000e40000760000010
+00000e80000780000010
+00000ec00007a0000010
+00000f000007c0000010
+00000f400007e0000010
+00000f80000800000010
+00000fc0000820000010
+00001000000840000010
+00001040000860000010
+00001080000880000010
+000010c00008a0000010
+000011000008c0000010
+000011400008e0000010
+00001180000900000010
+000011c0000920000010
+00001200000940000010
+00001240000960000010
+00001280000980000010
+000012c00009a0000010
+000013000009c0000010
+000013400009e0000010
diff -ruN a/tests/cases/ceiling_standard_s1.hex b/tests/cases/ceiling_standard_s1.hex
--- a/tests/cases/ceiling_standard_s1.hex
+++ b/tests/cases/ceiling_standard_s1.hex
@@ -0,0 +1,107 @@
+// generated by python3 model/make_cases.py, case ceiling_standard
+00000000000000000069
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001400000e0000010
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+0000024038016023c200
+00000280000180000010
+000002c00001a0000010
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000005000002c0000010
+000005400002e0000010
+00000580000300000010
+000005c0000320000010
+00000600000340000010
+00000640000360000010
+00000680000380000010
+000006c00003a0000010
+000006f08603b81380c0
+000007000003c0000010
+000007400003e0000010
+000007608e03f09ee720
+00000780000400000010
+000007808c04009907c0
+000007a08a0410aa6820
+000007c0000420000010
+000007c0880420b36880
+000007d0860428cf4980
+000007e0840430e32b20
+00000800000440000010
+00000800820441088d00
+000008007a044023a1e0
+0000081080044946af20
+000008207e0451c715a0
+00000820820451fff800
+00000840000460000010
+000008407c0462879e00
+00000870840479f81800
+00000880000480000010
+000008807a04802cc280
+000008907804884ac3c0
+000008a076049038a2c0
+000008a074049063c4a0
+000008c00004a0000010
+000008e07404b2975f20
+000008f07604ba941f00
+000009000004c0000010
+000009007804c2a4ffe0
+000009107a04ca9dbf40
+000009400004e0000010
+00000980000500000010
+00000980820502001820
+00000990800509f81840
+000009c0000520000010
+00000a00000540000010
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000bc0e20620146100
+00000c00000640000010
+00000c40000660000010
+00000c80000680000010
+00000cc00006a0000010
+00000d000006c0000010
+00000d400006e0000010
+00000d80000700000010
+00000dc0000720000010
+00000e00000740000010
+00000e40000760000010
+00000e80000780000010
+00000ec00007a0000010
+00000f000007c0000010
+00000f400007e0000010
+00000f80000800000010
+00000fc0000820000010
+00001000000840000010
+00001040000860000010
+00001080000880000010
+000010c00008a0000010
+000011000008c0000010
+000011400008e0000010
+00001180000900000010
+000011c0000920000010
+00001200000940000010
+00001240000960000010
+00001280000980000010
+000012c00009a0000010
+000013000009c0000010
+000013400009e0000010
diff -ruN a/tests/cases/ceiling_written_cfg.hex b/tests/cases/ceiling_written_cfg.hex
--- a/tests/cases/ceiling_written_cfg.hex
+++ b/tests/cases/ceiling_written_cfg.hex
@@ -0,0 +1,10 @@
+// generated by python3 model/make_cases.py, case ceiling_written
+0000000008
+0200281008
+0300040018
+040a000002
+0510141c28
+060a0b0c0e
+07400800c8
+0100000003
+8200000000
diff -ruN a/tests/cases/ceiling_written_exp.hex b/tests/cases/ceiling_written_exp.hex
--- a/tests/cases/ceiling_written_exp.hex
+++ b/tests/cases/ceiling_written_exp.hex
@@ -0,0 +1,4 @@
+// generated by python3 model/make_cases.py, case ceiling_written
+0000000000000000000000000000000000000000000000000002
+01000000002708710973ffffffffffffffff9e00c81803231517
+01008000003108710977ffffffffffffffffdf01182804c71520
diff -ruN a/tests/cases/ceiling_written_s0.hex b/tests/cases/ceiling_written_s0.hex
--- a/tests/cases/ceiling_written_s0.hex
+++ b/tests/cases/ceiling_written_s0.hex
@@ -0,0 +1,108 @@
+// generated by python3 model/make_cases.py, case ceiling_written
+0000000000000000006a
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001400000e0000010
+000001705400f826c1e0
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+00000280000180000010
+000002c00001a0000010
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000004f06202b87b05c0
+000005000002c0000010
+000005006402c07ec640
+000005106602c886e680
+000005206802d07225e0
+000005306a02d87d85e0
+000005400002e0000010
+000005506c02e87a85c0
+000005606e02f08c06c0
+000005707002f8b388e0
+00000580000300000010
+00000580720300c64920
+000005907e03085003c0
+000005a0740310e96b00
+000005b0760319497000
+000005b0800318502460
+000005c0000320000010
+000005c0780321ed5780
+000005f07a033867c4c0
+000005f07c0338622500
+000005f07e03382d4200
+000005f0800338570420
+00000600000340000010
+000006008203404fa3a0
+000006007e0347ffffe0
+000006304e035808e080
+00000640000360000010
+00000680000380000010
+000006c00003a0000010
+000006e07e03b0500400
+000007000003c0000010
+000007008003c0502440
+000007207c03d7ffffe0
+000007400003e0000010
+00000780000400000010
+000007c0000420000010
+00000800000440000010
+00000840000460000010
+00000880000480000010
+000008c00004a0000010
+000009000004c0000010
+000009106604c824a200
+000009400004e0000010
+00000980000500000010
+000009c0000520000010
+00000a00000540000010
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000be02e06302f01e0
+00000c20000650000010
+00000c60000670000010
+00000ca0000690000010
+00000ce00006b0000010
+00000d200006d0000010
+00000d600006f0000010
+00000da0000710000010
+00000de0000730000010
+00000e20000750000010
+00000e60000770000010
+00000ea0000790000010
+00000ee00007b0000010
+00000f200007d0000010
+00000f600007f0000010
+00000fa0000810000010
+00000fe0000830000010
+00001020000850000010
+00001060000870000010
+000010a0000890000010
+000010e00008b0000010
+000011200008d0000010
+000011600008f0000010
+000011a0000910000010
+000011e0000930000010
+00001220000950000010
+00001260000970000010
+000012a0000990000010
+000012e00009b0000010
+000013200009d0000010
+000013600009f0000010
diff -ruN a/tests/cases/ceiling_written_s1.hex b/tests/cases/ceiling_written_s1.hex
--- a/tests/cases/ceiling_written_s1.hex
+++ b/tests/cases/ceiling_written_s1.hex
@@ -0,0 +1,109 @@
+// generated by python3 model/make_cases.py, case ceiling_written
+0000000000000000006b
+00000000000000000010
+00000000000040000010
+00000040000060000010
+00000080000080000010
+000000c00000a0000010
+000001000000c0000010
+000001400000e0000010
+00000180000100000010
+000001c0000120000010
+00000200000140000010
+00000240000160000010
+00000280000180000010
+000002c00001a0000010
+000003000001c0000010
+000003400001e0000010
+00000380000200000010
+000003c0000220000010
+00000400000240000010
+00000440000260000010
+00000480000280000010
+000004c00002a0000010
+000005000002c0000010
+000005400002e0000010
+00000580000300000010
+000005c0000320000010
+00000600000340000010
+00000640000360000010
+000006608203702e21e0
+00000680000380000010
+00000690ee038813e160
+000006c00003a0000010
+000007000003c0000010
+000007400003e0000010
+000007708e03f89c8720
+00000780000400000010
+000007908c0408a56820
+00000790d604080b6060
+000007a08a04109c6780
+000007b0880418bc8940
+000007c0000420000010
+000007c0860420be4900
+000007d0840428e3aae0
+000007e0a804302261c0
+000007f082043900ac00
+00000800000440000010
+0000081080044939aec0
+000008207e0451c73520
+0000082082045057e3c0
+00000840000460000010
+000008407c0462883e80
+00000870840478500400
+00000880000480000010
+000008807a048044c3a0
+00000880780480514440
+0000088076048030c2e0
+00000890740488578400
+000008c00004a0000010
+000008d07a04a826e1a0
+000008e07404b0f42b40
+000008f07604b8eb6ae0
+000009000004c0000010
+000009007804c0f7eb80
+000009107a04c8fa6ba0
+000009400004e0000010
+00000980000500000010
+00000980820500580480
+00000990800508500420
+000009c0000520000010
+00000a00000540000010
+00000a40000560000010
+00000a80000580000010
+00000ac00005a0000010
+00000b000005c0000010
+00000b400005e0000010
+00000b80000600000010
+00000bc0000620000010
+00000bd0c606281e61a0
+00000c20000650000010
+00000c60000670000010
+00000ca0000690000010
+00000ce00006b0000010
+00000d200006d0000010
+00000d600006f0000010
+00000da0000710000010
+00000de0000730000010
+00000e20000750000010
+00000e60000770000010
+00000ea0000790000010
+00000ee00007b0000010
+00000f200007d0000010
+00000f600007f0000010
+00000fa0000810000010
+00000fe0000830000010
+00001020000850000010
+00001060000870000010
+000010a0000890000010
+000010e00008b0000010
+000011200008d0000010
+000011600008f0000010
+000011a0000910000010
+000011e0000930000010
+00001220000950000010
+00001260000970000010
+000012a0000990000010
+000012e00009b0000010
+000013200009d0000010
+000013600009f0000010
diff -ruN a/tests/cases/homes_exp.hex b/tests/cases/homes_exp.hex
--- a/tests/cases/homes_exp.hex
+++ b/tests/cases/homes_exp.hex
@@ -1,4 +1,4 @@
 // generated by python3 model/make_cases.py, case homes
 0000000000000000000000000000000000000000000000000002
-01000000021d07c908cdffffffffffffffff8000b4702ae43217
+01000000021d07c908cdffffffffffffffff8000b46822e43117
 0100000002760855099bffffffffffffffff800280180424061c
diff -ruN a/tests/cases/saturation_exp.hex b/tests/cases/saturation_exp.hex
--- a/tests/cases/saturation_exp.hex
+++ b/tests/cases/saturation_exp.hex
@@ -1,3 +1,3 @@
 // generated by python3 model/make_cases.py, case saturation
 0000000000000000000000000000000000000000000000000001
-01008000006407e908e9ffffffffffffffffc00259fffffeff17
+01008000006407e908e9ffffffffffffffff4002580000000017
diff -ruN a/tests/cases/table_saturated_exp.hex b/tests/cases/table_saturated_exp.hex
--- a/tests/cases/table_saturated_exp.hex
+++ b/tests/cases/table_saturated_exp.hex
@@ -1,26 +1,26 @@
 // generated by python3 model/make_cases.py, case table_saturated
 0000000000000000000000000000000000000000000000000018
-0101000000f408030000ffffffffffffffff820321ffffe8ef15
-0102000000f507f10000ffffffffffffffff860321ffffe7cb14
-0103000000f607ef0000ffffffffffffffff8a0321ffffe7d915
-0104000000f707ed0000ffffffffffffffff8e0321ffffe7c815
-0105000000f807eb0000ffffffffffffffff920321ffffe7c316
-0106000000f907e90000ffffffffffffffff960321ffffe7c516
-0107000000fa07e70000ffffffffffffffff9a0321ffffe7e216
-0108000000fb07e50000ffffffffffffffff9e0321ffffe7c217
-0109000000fc07e30000ffffffffffffffffa20321ffffe7cc17
-010a000000fd07e10000ffffffffffffffffa60321ffffe7bf17
-010b000000fe07df0000ffffffffffffffffaa0321ffffe7e117
-010c000000ff07dd0000ffffffffffffffffae0321ffffe7bc18
-010d0000010007db0000ffffffffffffffffb20321ffffe7d518
-010e0000010107d90000ffffffffffffffffb60321ffffe7b918
-010f0000010207d70000ffffffffffffffffba0321ffffe7bf18
-01100000010307d50000ffffffffffffffffbe0321ffffe7b619
-0111800000ac07f30000ffffffffffffffffc20321ffffe7d819
-0112800000ad07cf0000ffffffffffffffffc60321ffffe7b31a
-0113800000ae07cd0000ffffffffffffffffca0321ffffe7c81a
-0114800000af07cb0000ffffffffffffffffce0321ffffe7b01a
-0115800000b007c90000ffffffffffffffffd20321ffffe7d21b
-0116800000b107c70000ffffffffffffffffd60321ffffe7ad1b
-0117800000b207c50000ffffffffffffffffda0321ffffe7cf1b
-0118800000b307c30000ffffffffffffffffde0321ffffe7aa1c
+0101000000f408030000ffffffffffffffff0203200800a2d815
+0102000000f507f10000ffffffffffffffff0603200800c2b414
+0103000000f607ef0000ffffffffffffffff0a03200800e2c215
+0104000000f707ed0000ffffffffffffffff0e0320080102b115
+0105000000f807eb0000ffffffffffffffff120320080122ac16
+0106000000f907e90000ffffffffffffffff160320080142ae16
+0107000000fa07e70000ffffffffffffffff1a0320080162cb16
+0108000000fb07e50000ffffffffffffffff1e03200800a2ab17
+0109000000fc07e30000ffffffffffffffff2203200800c2b517
+010a000000fd07e10000ffffffffffffffff2603200800e2a817
+010b000000fe07df0000ffffffffffffffff2a0320080102ca17
+010c000000ff07dd0000ffffffffffffffff2e0320080122a518
+010d0000010007db0000ffffffffffffffff320320080142be18
+010e0000010107d90000ffffffffffffffff360320080162a218
+010f0000010207d70000ffffffffffffffff3a03200800a2a818
+01100000010307d50000ffffffffffffffff3e03200800c29f19
+0111800000ac07f30000ffffffffffffffff4203200800e2c119
+0112800000ad07cf0000ffffffffffffffff4603200801029c1a
+0113800000ae07cd0000ffffffffffffffff4a0320080122b11a
+0114800000af07cb0000ffffffffffffffff4e0320080142991a
+0115800000b007c90000ffffffffffffffff520320080162bb1b
+0116800000b107c70000ffffffffffffffff5603200800a2961b
+0117800000b207c50000ffffffffffffffff5a03200800c2b81b
+0118800000b307c30000ffffffffffffffff5e03200800e2931c
