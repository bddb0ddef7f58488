diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,7 @@
 VID_B = 20          # fid 2, group 2
 VID_C = 30          # fid 3, group 3
 VID_NONE = 40       # never written, so fid 0
+VID_EMPTY = 60      # fid 1, group 7, whose mask is never written
 FID_A = 1
 FID_B = 2
 FID_C = 3
@@ -212,6 +213,95 @@
             script.read_replica(way % LANES, centre, way)
     script.rsync()
 
+    # flood return on lanes 0 to 2, whose relay is on, under the hairpin admission of each class,
+    # with lane 3 left at relay off
+    script.note(8)
+    script.configure({VID_EMPTY: (FID_A, 7)}, {})
+    fixed = station(0x180)
+    fixed_group = 0x0100_5E00_0077
+    script.static(FID_A, fixed, 20)
+    script.static(FID_A, fixed_group, 21)
+    script.settle()
+    thresholds = [[3 + 2 * pcp + lane for pcp in range(8)] for lane in range(LANES)]
+    with script.parallel():
+        for lane in range(LANES):
+            script.wr(lane, LANE_CTRL, int(lane != 3), nowait=True)
+            for pcp in range(8):
+                script.wr(lane, LANE_THRESH + pcp, thresholds[lane][pcp], nowait=True)
+    script.rsync()
+
+    def flood_round(offsets, newcomers=None):
+        script.drain()
+        for lane in range(LANES):
+            for pcp in range(8):
+                script.qd(lane, pcp, max(thresholds[lane][pcp] + offsets[pcp], 0))
+        for lane in range(LANES):
+            src = 40 + lane
+            for pcp in range(8):
+                source = newcomers[lane][pcp] if newcomers else sa_free(lane)
+                script.dsc(lane, station(0x1FF), source, VID_A, pcp, src)
+                script.dsc(lane, station(0x1FF), sa_free(lane), VID_C, pcp, src)
+                script.dsc(lane, BROADCAST, sa_free(lane), VID_B, pcp, src)
+                script.dsc(lane, 0x0100_5E00_0078, sa_free(lane), VID_A, pcp, src)
+                script.dsc(lane, station(0x1FF), sa_free(lane), VID_EMPTY, pcp, src)
+                script.dsc(lane, station(0x1FF), sa_free(lane), VID_NONE, pcp, src)
+                script.dsc(lane, station(0x101), sa_free(lane), VID_A, pcp, src)
+                script.dsc(lane, station(0x100), sa_free(lane), VID_A, pcp, 5)
+                script.dsc(lane, fixed, sa_free(lane), VID_A, pcp, src)
+                script.dsc(lane, fixed, sa_free(lane), VID_A, pcp, 20)
+                script.dsc(lane, fixed_group, sa_free(lane), VID_A, pcp, 21)
+                script.dsc(lane, fixed_group, sa_free(lane), VID_A, pcp, src)
+                script.dsc(lane, station(0x1FF), sa_free(lane), VID_A, pcp, 50 + pcp)
+                script.dsc(lane, station(0x1FF), sa_free(lane), VID_B, pcp, 53 + 2 * (pcp % 2))
+        script.drain()
+
+    # under, exactly at and over every class's threshold, then odd classes alone under it
+    master = script.model.learner.master
+    quiet = [index for index in range(SETS) if not any(master[index])]
+    newcomers = [[mac_in_set(quiet[8 * lane + pcp], FID_A, 0x1A00 + 8 * lane + pcp) for pcp in range(8)]
+                 for lane in range(LANES)]
+    flood_round([-1] * 8, newcomers)
+    flood_round([0] * 8)
+    flood_round([1] * 8)
+    flood_round([-(pcp % 2) for pcp in range(8)])
+    script.settle()
+    for lane in range(LANES):
+        for mac in newcomers[lane]:
+            probe(script, mac, lanes=[lane])
+    # a threshold of 0 never admits
+    with script.parallel():
+        for lane in range(LANES):
+            script.wr(lane, LANE_THRESH + 6, 0, nowait=True)
+    script.rsync()
+    for lane in range(LANES):
+        thresholds[lane][6] = 0
+    flood_round([-8] * 8)
+
+    # queue depth and relay changes with frames in flight: those sent before may see either value
+    for lane in range(LANES):
+        script.qd(lane, 2, 0)
+    before = script.model.copy()
+    after = script.model.copy()
+    after.lanes[0].depth[2] = thresholds[0][2]
+    with script.concurrent():
+        for slot in range(40):
+            script.dsc_either(0, station(0x1FF), sa_free(0), VID_A, 2, 40, before, after)
+        script.qd(0, 2, thresholds[0][2])
+        for slot in range(40):
+            script.dsc(0, station(0x1FF), sa_free(0), VID_A, 2, 40)
+    script.drain()
+    before = script.model.copy()
+    script.wr(1, LANE_CTRL, 0, nowait=True)
+    after = script.model.copy()
+    with script.concurrent():
+        for slot in range(60):
+            script.dsc_either(1, station(0x1FF), sa_free(1), VID_C, 2, 41, before, after)
+    script.rsync()
+    script.drain()
+    for slot in range(8):
+        script.dsc(1, station(0x1FF), sa_free(1), VID_C, 2, 41)
+    script.drain()
+
     check_lane_counters(script)
     check_learner_counters(script)
     script.rd(STOP_TOP, TOP_CNT_RES0, res_slot=0)
diff -ruN a/model/rrp_model.py b/model/rrp_model.py
--- a/model/rrp_model.py
+++ b/model/rrp_model.py
@@ -315,12 +315,16 @@
             return Result(descriptor.handle, 0, KIND_FLOOD, descriptor.pcp, src), None
 
         destination = self.lookup(fid, descriptor.da)
+        admitted = lane.relay_en and lane.depth[descriptor.pcp] < lane.thresh[descriptor.pcp]
         if destination is not None and destination.port != src:
             result = Result(descriptor.handle, 1 << destination.port, KIND_UNICAST, descriptor.pcp, src)
-        elif destination is not None and lane.relay_en and lane.depth[descriptor.pcp] < lane.thresh[descriptor.pcp]:
+        elif destination is not None and admitted:
             result = Result(descriptor.handle, 1 << src, KIND_HAIRPIN, descriptor.pcp, src)
         else:
             mask = lane.flood.get(group, 0) & ~(1 << src) & MASK64
+            if admitted:
+                # flood return, under the hairpin admission
+                mask |= 1 << src
             result = Result(descriptor.handle, mask, KIND_FLOOD, descriptor.pcp, src)
 
         event = None
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -38,6 +38,30 @@
         model.lanes[0].depth[2] = 4
         self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 2, 5, 7))[0].kind, KIND_FLOOD)
 
+    def test_flood_return(self):
+        model = configured()
+        lane = model.lanes[0]
+        lane.flood[2] = 0x0F0F
+        lane.vlan[20] = (2, 2)
+        lane.relay_en = 1
+        lane.thresh[6] = 5
+        lane.depth[6] = 4
+        result, event = model.decide(0, Descriptor(STATION, OTHER, 10, 6, 5, 7))
+        self.assertEqual((result.kind, result.mask, event.kind), (KIND_FLOOD, (1 << 48) - 1, LEARN_NEW))
+        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 20, 6, 5, 7))[0].mask, 0x0F2F)
+        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 20, 6, 50, 7))[0].mask, 0x0F0F | (1 << 50))
+        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 11, 6, 5, 7))[0].mask, 0)
+        model.learner.process(LearnEvent(LEARN_NEW, 1, STATION, 5))
+        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 6, 9, 7))[0].mask, 1 << 5)
+        self.assertEqual(model.decide(0, Descriptor(STATION, OTHER, 10, 6, 5, 7))[0].kind, KIND_HAIRPIN)
+        lane.depth[6] = 5
+        result, _ = model.decide(0, Descriptor(STATION, OTHER, 10, 6, 5, 7))
+        self.assertEqual((result.kind, result.mask), (KIND_FLOOD, ((1 << 48) - 1) & ~(1 << 5)))
+        self.assertEqual(model.decide(0, Descriptor(OTHER, STATION, 20, 6, 5, 7))[0].mask, 0x0F0F)
+        lane.depth[6] = 0
+        lane.relay_en = 0
+        self.assertEqual(model.decide(0, Descriptor(OTHER, STATION, 20, 6, 5, 7))[0].mask, 0x0F0F)
+
     def test_fid_zero_and_group_source(self):
         model = configured()
         result, event = model.decide(1, Descriptor(STATION, OTHER, 11, 0, 3, 1))
