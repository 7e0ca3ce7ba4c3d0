--- a/model/atp_model.py
+++ b/model/atp_model.py
@@ -2,7 +2,8 @@
 
 Each call is one transaction in the order the ports see it: a descriptor
 accepted from transport, a completion taken from the host, a register access.
-The model keeps no cycle timing. Commands come out as soon as their translation
+The model keeps no cycle timing, so a write of CONTROL.prefetch_off applies
+from the next descriptor on. Commands come out as soon as their translation
 is known, requests as soon as an entry is allocated, and a completed entry fills
 the cache and frees at once. Where the block's timing decides an outcome (a
 prefetch dropped against an entry that the model has already freed, an entry
@@ -267,16 +268,20 @@
     return Context(descriptor.base, descriptor.pasid, descriptor.msg_length, descriptor.hint, first, first)
 
 
-def predict(context, va, length):
+def predict(context, va, length, off=False):
     """Advance the predictor for one write packet; return the page to prefetch, in hint units, or None.
 
     Pages are absolute here, which counts the same as from the message's first page. The frontier is raised
-    to the highest page before the comparison, and a change of hint restarts both at the packet's page."""
+    to the highest page before the comparison, and a change of hint restarts both at the packet's page.
+    With off (CONTROL.prefetch_off as the packet sees it) both are raised as usual and nothing is asked,
+    so the frontier stays where it is until a packet raises the highest page above it."""
     if context.restart:
         context.highest = context.frontier = page_of(va, context.hint)
         context.restart = False
     context.highest = max(context.highest, page_of((va + length - 1) & VA_MASK, context.hint))
     context.frontier = max(context.frontier, context.highest)
+    if off:
+        return None
     limit = min(context.highest + PREFETCH_AHEAD, context.last_page())
     if context.frontier < limit:
         context.frontier += 1
@@ -322,6 +327,7 @@
         self.draining = []  # (tag, counted) of answers owed from before a reset
         self.dma_credits = 32
         self.enable = 1
+        self.prefetch_off = 0
         self.rate = 0
         self.reset_core()
 
@@ -350,6 +356,7 @@
 
     def reset_cfg(self):
         self.enable = 1
+        self.prefetch_off = 0
         self.dma_credits = 32
 
     # descriptors
@@ -371,7 +378,7 @@
         va = virtual_address(context.base, descriptor.offset)
         item = Item(descriptor, context.pasid, va, context.hint, 0, 0, descriptor.length)
         out = self._lookup(item)
-        page = predict(context, va, descriptor.length)
+        page = predict(context, va, descriptor.length, self.prefetch_off)
         if page is not None:
             self._prefetch(descriptor.msg, context, page)
         return out
@@ -531,7 +538,7 @@
         if address == REG_ID:
             return ID_VALUE
         if address == REG_CONTROL:
-            return self.enable | (self.rate << 1)
+            return self.enable | (self.rate << 1) | (self.prefetch_off << 2)
         if address == REG_STATUS:
             return int(self.idle()) | (self.rate << 1) | (self.flush_busy << 2)
         if address == REG_DMA_CREDITS:
@@ -545,7 +552,7 @@
 
     def write(self, address, data):
         if address == REG_CONTROL:
-            self.enable, self.rate = data & 1, (data >> 1) & 1
+            self.enable, self.rate, self.prefetch_off = data & 1, (data >> 1) & 1, (data >> 2) & 1
         elif address == REG_DMA_CREDITS:
             self.dma_credits = data & 0xFF
         elif address == REG_COMMAND and data & 1:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -9,7 +9,7 @@
 from atp_model import (  # noqa: E402
     MERGE_DEPTH,
     PREFETCH_RESERVE,
-    PAGE_2M, PAGE_4K, REG_FAULT_LOG, REG_ID, REG_STAT, AtpModel, Command, Completion, Open, Request, Reserved,
+    PAGE_2M, PAGE_4K, REG_CONTROL, REG_FAULT_LOG, REG_ID, REG_STAT, AtpModel, Command, Completion, Open, Request, Reserved,
     Write, decode_descriptor, expected_commands, open_context, physical_address, predict, split, virtual_address,
     write_fault)
 
@@ -144,6 +144,16 @@
     assert context.highest == (0x4000_0000 >> 21) + 3
 
 
+def test_predictor_with_prefetch_off_raises_both_counts_and_asks_nothing():
+    context = open_context(Open(0, 0, 0, 32 * 4096))
+    assert [predict(context, 0, 128) for _ in range(2)] == [1, 2]
+    assert predict(context, 5 * 4096, 128, off=True) is None
+    assert (context.highest, context.frontier) == (5, 5)
+    assert predict(context, 3 * 4096, 128, off=True) is None
+    assert (context.highest, context.frontier) == (5, 5)
+    assert predict(context, 2 * 4096, 128) == 6
+
+
 # translation engine
 
 def opened(model, msg=0, base=0, pasid=1, length=1 << 24, hint=PAGE_4K):
@@ -374,3 +384,97 @@
     model.descriptor(0)
     assert model.read(REG_STAT["desc"]) == 1
     assert model.read(REG_STAT["dropped"]) == 1
+
+
+# prefetch disable
+
+def test_prefetch_off_reads_back_and_only_the_port_reset_clears_it():
+    model = AtpModel()
+    model.write(REG_CONTROL, 0x5)
+    assert model.read(REG_CONTROL) == 0x5
+    model.reset_core()
+    assert model.read(REG_CONTROL) == 0x5
+    model.reset_hif()
+    assert model.read(REG_CONTROL) == 0x5
+    model.reset_cfg()
+    assert model.read(REG_CONTROL) == 0x1
+
+
+def test_prefetch_resumes_from_the_stored_frontier():
+    # Pages 0 and 0 ask for pages 1 and 2. With the bit set, a packet on page 0 leaves the frontier at 2, so
+    # once the bit clears the next packet on page 0 asks for page 3, not for page 1 again.
+    model = AtpModel()
+    opened(model, length=16 * 4096)
+    for seq in range(2):
+        model.descriptor(Write(0, seq, 128 * seq, 128, 0).pack())
+    for request in list(model.requests):
+        answer(model, request, 0x100 + request.vpn)
+    assert [request.vpn for request in model.requests] == [0, 1, 2]
+    model.write(REG_CONTROL, 0x5)
+    assert model.descriptor(Write(0, 2, 256, 128, 0).pack())[0].pa == 0x100100
+    assert len(model.requests) == 3
+    model.write(REG_CONTROL, 0x1)
+    model.descriptor(Write(0, 3, 384, 128, 0).pack())
+    assert [(request.vpn, request.prefetch) for request in model.requests[3:]] == [(3, True)]
+    assert model.stats["pf"] == 3
+
+
+def test_prefetches_allocated_before_the_bit_are_answered_and_counted():
+    model = AtpModel()
+    opened(model, length=32 * 4096)
+    for seq in range(8):
+        model.descriptor(Write(0, seq, 128 * seq, 128, 0).pack())
+    assert [request.vpn for request in model.requests] == list(range(9))
+    model.write(REG_CONTROL, 0x5)
+    for seq in range(8, 14):
+        model.descriptor(Write(0, seq, 4096 + 128 * seq, 128, 0).pack())
+    # page 1 is pending as a prefetch, so these packets merge behind it and ask for nothing
+    assert len(model.requests) == 9
+    assert (model.stats["pf"], model.stats["pf_dropped"], model.stats["merge"]) == (8, 0, 13)
+    out = [command for request in list(model.requests) for command in answer(model, request, 0x40 + request.vpn)]
+    assert sorted(command.seq for command in out) == list(range(14))
+    model.write(REG_CONTROL, 0x1)
+    model.descriptor(Write(0, 14, 2 * 4096, 128, 0).pack())
+    assert [(request.vpn, request.prefetch) for request in model.requests[9:]] == [(9, True)]
+
+
+def test_prefetch_off_drops_nothing_at_the_reserve():
+    model = AtpModel(merge_depth=PREFETCH_RESERVE + 2)
+    opened(model, length=16 * 4096)
+    model.descriptor(Write(0, 0, 0, 128, 0).pack())
+    model.descriptor(Write(0, 1, 128, 128, 0).pack())
+    assert [request.vpn for request in model.requests] == [0, 1]
+    assert model.stats["pf_dropped"] == 1
+    model.write(REG_CONTROL, 0x5)
+    model.descriptor(Write(0, 2, 256, 128, 0).pack())
+    assert model.stats["pf_dropped"] == 1
+    model.write(REG_CONTROL, 0x1)
+    model.descriptor(Write(0, 3, 384, 128, 0).pack())
+    # the dropped page 2 still moved the frontier, so page 3 is the one dropped now
+    assert model.stats["pf_dropped"] == 2 and len(model.requests) == 2
+
+
+def test_demand_misses_go_on_with_prefetch_off():
+    model = AtpModel()
+    opened(model, length=64 * 4096)
+    model.write(REG_CONTROL, 0x5)
+    for seq, page in enumerate([0, 0, 3, 3, 9]):
+        model.descriptor(Write(0, seq, page * 4096 + 64 * seq, 64, 0).pack())
+    assert [(request.vpn, request.prefetch) for request in model.requests] == [(0, False), (3, False), (9, False)]
+    assert model.stats["merge"] == 2
+
+
+def test_port_reset_with_prefetch_off_resumes_prefetching():
+    model = AtpModel()
+    opened(model, length=16 * 4096)
+    model.write(REG_CONTROL, 0x5)
+    model.descriptor(Write(0, 0, 0, 128, 0).pack())
+    model.reset_core()
+    answer(model, model.requests[0], 0x5)
+    # a core reset keeps the bit
+    opened(model, base=0x40000, length=16 * 4096)
+    model.descriptor(Write(0, 0, 0, 128, 0).pack())
+    assert [request.vpn for request in model.requests] == [0, 0x40]
+    model.reset_cfg()
+    model.descriptor(Write(0, 1, 128, 128, 0).pack())
+    assert [(request.vpn, request.prefetch) for request in model.requests[2:]] == [(0x41, True)]
