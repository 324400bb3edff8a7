--- /dev/null
+++ b/model/irq.py
@@ -0,0 +1,65 @@
+from dataclasses import dataclass
+
+CTRL_HOLD = 1 << 0
+CTRL_TABLE_LOADED = 1 << 1
+CTRL_IRQ_MASK = 1 << 2
+
+
+@dataclass
+class InterruptState:
+    hold: bool = False
+    table_loaded: bool = False
+    irq_mask: bool = False
+    pending: bool = False         # IRQ bit 0
+    clear_due: bool = False       # IRQ write of 1 applied, bit 0 clears at the next edge
+    port: bool = False            # irq
+
+    def edge(self, reset=False, completion=False, irq_write=None, ctrl_write=None):
+        """Advance one clk edge.
+
+        completion is the handshake of beat 6 at this edge. irq_write and
+        ctrl_write are the data of an IRQ or CTRL write that the core applies at
+        this edge, or None. The fabric reset has no input here, because an access
+        that it abandons never reaches the core.
+        """
+        if irq_write is not None and ctrl_write is not None:
+            raise ValueError("the core applies one access at a time")
+
+        if reset:
+            self.hold = False
+            self.table_loaded = False
+            self.irq_mask = False
+            self.pending = False
+            self.clear_due = False
+            self.port = False
+            return self
+
+        # IRQ bit 0, a completion wins over a clear
+        if completion:
+            self.pending = True
+        elif self.clear_due:
+            self.pending = False
+        self.clear_due = irq_write is not None and bool(irq_write & 1)
+
+        # CTRL
+        if ctrl_write is not None:
+            self.hold = bool(ctrl_write & CTRL_HOLD)
+            self.table_loaded = bool(ctrl_write & CTRL_TABLE_LOADED)
+            self.irq_mask = bool(ctrl_write & CTRL_IRQ_MASK)
+
+        # Both values as they stand after this edge
+        self.port = self.pending and not self.irq_mask
+        return self
+
+    @property
+    def ctrl(self):
+        return (CTRL_HOLD * self.hold) | (CTRL_TABLE_LOADED * self.table_loaded) | (CTRL_IRQ_MASK * self.irq_mask)
+
+    @property
+    def irq(self):
+        return int(self.pending)
+
+    @property
+    def ingest_waits(self):
+        # The wait on HOLD after a packet uses bit 0, whatever the mask holds
+        return self.hold and self.pending
--- /dev/null
+++ b/tests/model/test_irq.py
@@ -0,0 +1,250 @@
+import random
+
+import pytest
+
+from model.irq import CTRL_HOLD, CTRL_IRQ_MASK, CTRL_TABLE_LOADED, InterruptState
+
+
+def snapshot(state):
+    return (state.irq, state.ctrl, int(state.port))
+
+
+def run(state, edges):
+    trace = []
+    for event in edges:
+        state.edge(**event)
+        trace.append(snapshot(state))
+    return trace
+
+
+def pending_with_mask(mask):
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_IRQ_MASK if mask else 0)
+    state.edge(completion=True)
+    assert state.pending
+    return state
+
+
+def assert_port_follows(trace):
+    for irq, ctrl, port in trace:
+        assert port == (irq and not ctrl & CTRL_IRQ_MASK)
+
+
+# NORMAL OPERATION
+
+def test_reset_values():
+    state = InterruptState()
+    state.edge(reset=True)
+    assert snapshot(state) == (0, 0, 0)
+
+
+def test_completion_without_mask_shows_at_once():
+    state = InterruptState()
+    assert snapshot(state.edge(completion=True)) == (1, 0, 1)
+
+
+def test_clear_reaches_bit_0_one_edge_after_the_write():
+    state = pending_with_mask(False)
+    trace = run(state, [{"irq_write": 1}, {}])
+    assert trace == [(1, 0, 1), (0, 0, 0)]
+
+
+def test_irq_write_of_0_clears_nothing():
+    state = pending_with_mask(False)
+    assert run(state, [{"irq_write": 0xFFFFFFFE}, {}]) == [(1, 0, 1), (1, 0, 1)]
+
+
+def test_mask_write_acts_at_its_edge():
+    state = pending_with_mask(False)
+    trace = run(state, [{"ctrl_write": CTRL_IRQ_MASK}, {}, {"ctrl_write": 0}])
+    assert trace == [(1, 4, 0), (1, 4, 0), (1, 0, 1)]
+
+
+def test_ctrl_reads_every_field():
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_HOLD | CTRL_IRQ_MASK)
+    assert state.ctrl == 0x5
+    state.edge(ctrl_write=CTRL_TABLE_LOADED)
+    assert state.ctrl == 0x2
+
+
+def test_reserved_ones_in_ctrl_set_the_mask():
+    state = pending_with_mask(False)
+    state.edge(ctrl_write=0xFFFFFFFF)
+    assert state.ctrl == 0x7
+    assert not state.port
+    state.edge(completion=True)
+    assert not state.port
+
+
+def test_ctrl_writes_with_bit_2_at_0_leave_the_port_as_bit_0():
+    state = InterruptState()
+    generator = random.Random(32)
+    for _ in range(2000):
+        event = {"completion": generator.random() < 0.1}
+        choice = generator.randrange(6)
+        if choice == 0:
+            event["ctrl_write"] = generator.getrandbits(32) & ~CTRL_IRQ_MASK
+        elif choice == 1:
+            event["irq_write"] = generator.getrandbits(32)
+        state.edge(**event)
+        assert state.port == state.pending
+
+
+# REQUESTS THAT MEET
+
+@pytest.mark.parametrize("mask", [False, True])
+def test_irq_clear_at_the_edge_of_a_completion_keeps_bit_0(mask):
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_IRQ_MASK if mask else 0)
+    state.edge(completion=True)
+    state.edge(irq_write=1)
+    state.edge(completion=True)
+    assert snapshot(state) == (1, 4 if mask else 0, 0 if mask else 1)
+
+
+def test_irq_write_applied_at_a_completion_clears_it_at_the_next_edge():
+    state = InterruptState()
+    trace = run(state, [{"completion": True, "irq_write": 1}, {}])
+    assert trace == [(1, 0, 1), (0, 0, 0)]
+
+
+def test_mask_set_at_the_edge_of_a_completion():
+    state = InterruptState()
+    trace = run(state, [{}, {"completion": True, "ctrl_write": CTRL_IRQ_MASK}, {}, {}])
+    assert trace[1] == (1, 4, 0)
+    for irq, ctrl, port in trace:
+        assert not (port and ctrl & CTRL_IRQ_MASK)
+    assert trace[-1] == (1, 4, 0)
+
+
+def test_mask_cleared_at_the_edge_of_a_completion():
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_IRQ_MASK)
+    assert snapshot(state.edge(completion=True, ctrl_write=0)) == (1, 0, 1)
+
+
+def test_completion_while_masked_rises_when_the_mask_clears():
+    state = pending_with_mask(True)
+    assert snapshot(state) == (1, 4, 0)
+    trace = run(state, [{}, {"ctrl_write": 0}])
+    assert trace == [(1, 4, 0), (1, 0, 1)]
+
+
+def test_completion_while_masked_cleared_first_stays_low():
+    state = pending_with_mask(True)
+    trace = run(state, [{"irq_write": 1}, {}, {"ctrl_write": 0}, {}])
+    assert trace == [(1, 4, 0), (0, 4, 0), (0, 0, 0), (0, 0, 0)]
+
+
+def test_ctrl_and_irq_writes_never_at_one_edge():
+    state = InterruptState()
+    with pytest.raises(ValueError):
+        state.edge(irq_write=1, ctrl_write=CTRL_IRQ_MASK)
+
+
+def test_ctrl_then_irq_write_in_order():
+    state = pending_with_mask(False)
+    trace = run(state, [{"ctrl_write": CTRL_IRQ_MASK}, {"irq_write": 1}, {}, {"ctrl_write": 0}])
+    assert trace == [(1, 4, 0), (1, 4, 0), (0, 4, 0), (0, 0, 0)]
+
+
+def test_irq_then_ctrl_write_in_order():
+    state = pending_with_mask(True)
+    trace = run(state, [{"irq_write": 1}, {"ctrl_write": 0}])
+    assert trace == [(1, 4, 0), (0, 0, 0)]
+
+
+def test_hold_and_mask_wait_for_bit_0():
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_HOLD | CTRL_IRQ_MASK)
+    state.edge(completion=True)
+    assert state.ingest_waits and not state.port
+    state.edge(irq_write=1)
+    assert state.ingest_waits and not state.port
+    state.edge()
+    assert not state.ingest_waits and not state.port
+
+
+def test_hold_and_mask_set_at_the_edge_of_a_completion():
+    state = InterruptState()
+    state.edge(completion=True, ctrl_write=CTRL_HOLD | CTRL_IRQ_MASK)
+    assert state.ingest_waits and not state.port
+
+
+# RESETS
+
+def test_core_reset_clears_mask_bit_0_and_port_at_its_first_edge():
+    state = pending_with_mask(False)
+    state.edge(ctrl_write=CTRL_HOLD | CTRL_TABLE_LOADED)
+    assert state.port
+    trace = run(state, [{"reset": True}] * 16)
+    assert trace == [(0, 0, 0)] * 16
+
+
+def test_core_reset_clears_a_set_mask():
+    state = pending_with_mask(True)
+    state.edge(reset=True)
+    assert snapshot(state) == (0, 0, 0)
+    state.edge(completion=True)
+    assert snapshot(state) == (1, 0, 1)
+
+
+def test_core_reset_drops_a_clear_in_flight():
+    state = pending_with_mask(False)
+    state.edge(irq_write=1)
+    state.edge(reset=True)
+    state.edge(completion=True)
+    assert run(state, [{}, {}]) == [(1, 0, 1), (1, 0, 1)]
+
+
+def test_core_reset_wins_over_writes_and_completions():
+    state = InterruptState()
+    state.edge(reset=True, completion=True, ctrl_write=0x7)
+    assert snapshot(state) == (0, 0, 0)
+
+
+def test_access_in_the_first_cycle_after_core_reset():
+    state = pending_with_mask(False)
+    state.edge(reset=True)
+    assert snapshot(state.edge(ctrl_write=CTRL_IRQ_MASK)) == (0, 4, 0)
+    assert snapshot(state.edge(completion=True)) == (1, 4, 0)
+
+
+@pytest.mark.parametrize("mask", [False, True])
+def test_fabric_reset_alone_keeps_mask_and_bit_0(mask):
+    # No access reaches the core while the fabric is in reset, so only
+    # completions arrive in those edges.
+    state = InterruptState()
+    state.edge(ctrl_write=CTRL_IRQ_MASK if mask else 0)
+    before = snapshot(state)
+    trace = run(state, [{}] * 8 + [{"completion": True}] + [{}] * 8)
+    assert trace[:8] == [before] * 8
+    assert trace[8:] == [(1, 4 if mask else 0, 0 if mask else 1)] * 9
+    assert_port_follows(trace)
+
+
+def test_first_access_after_fabric_reset():
+    state = pending_with_mask(True)
+    run(state, [{}] * 8)
+    assert snapshot(state.edge(ctrl_write=0)) == (1, 0, 1)
+
+
+# RANDOM SEQUENCES
+
+def test_port_equals_bit_0_and_not_mask_after_every_edge():
+    state = InterruptState()
+    generator = random.Random(7)
+    trace = []
+    for _ in range(20000):
+        event = {"reset": generator.random() < 0.01, "completion": generator.random() < 0.1}
+        choice = generator.randrange(4)
+        if choice == 0:
+            event["ctrl_write"] = generator.getrandbits(3)
+        elif choice == 1:
+            event["irq_write"] = generator.getrandbits(1)
+        state.edge(**event)
+        trace.append(snapshot(state))
+    assert_port_follows(trace)
+    assert {port for _, _, port in trace} == {0, 1}
+    assert {(irq, ctrl >> 2) for irq, ctrl, _ in trace} == {(0, 0), (0, 1), (1, 0), (1, 1)}
