diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 from xhci_model import (  # noqa: E402
     ACK, ACTIVE_BASE, BULK, CMD_READ, CMD_WRITE, CONTROL, CTX_CMD, CTX_DATA_HI, CTX_DATA_LO,
     CTX_INDEX, DISABLED, DROPPED, ERDY, HOST_CREDITS_BASE, IDLE, IN_FLIGHT_BASE, NRDY, PARKED,
-    PARKED_BASE, PORTS, READY, RESERVED_TYPE, STALE_CPL, STATUS, STATUS_RING_EMPTY, TAGS, WORD_MASK,
+    PARKED_BASE, PORT_PAUSE, PORTS, READY, RESERVED_TYPE, STALE_CPL, STATUS, STATUS_RING_EMPTY, TAGS, WORD_MASK,
     XhciModel, apply_event, bank_of, completion_word, context_index, doorbell_word, field, field_mask,
     header_event, header_word, host_credit_word, own_eligible, pack_context, split_index,
 )
@@ -67,7 +67,8 @@
         self.completions = [0] * PORTS
         self.allocated = [set() for _ in range(PORTS)]
         self.freed = [set() for _ in range(PORTS)]
-        self.could_grant = [model.host_credits[port] > 0 and model.in_flight(port) < TAGS for port in range(PORTS)]
+        self.could_grant = [not model.paused(port) and model.host_credits[port] > 0 and model.in_flight(port) < TAGS
+                            for port in range(PORTS)]
         self.ring_empty = False
 
 
@@ -154,8 +155,8 @@
         model = self.model
         for index, (start, events) in interval.contexts.items():
             port = field(start, "port")
-            could_grant = (interval.could_grant[port] or interval.host_returns[port] > 0
-                           or interval.completions[port] > 0)
+            could_grant = not model.paused(port) and (interval.could_grant[port] or interval.host_returns[port] > 0
+                                                      or interval.completions[port] > 0)
             self._check_orders(index, start, events, could_grant)
 
         for port in range(PORTS):
@@ -230,7 +231,18 @@
             self.banks.add(bank_of(target))
         if address & 0xFFC in (DROPPED, STALE_CPL):
             self._need_quiet("counter clear")
-        self.model.reg_write(address, data)
+
+        # Commands of a port in flight when its pause takes effect may still be issued, so the write waits for a
+        # QUIET. A clear lets the port's heads be granted at once.
+        if address & 0xFFC == PORT_PAUSE:
+            self._need_quiet("PORT_PAUSE write")
+            if self.model.port_pause & ~data & 0xF:
+                self._run(lambda: self.model.reg_write(address, data))
+            else:
+                self.model.reg_write(address, data)
+            self.interval.could_grant = Interval(self.model).could_grant
+        else:
+            self.model.reg_write(address, data)
         self._emit("REGW", a=address, b=data, note=note)
 
     def ctx_write(self, index, word):
@@ -254,7 +266,7 @@
         self._emit("EXPECT_CTX", a=index, b=word & mask, note=describe(word))
 
     def expect_reg(self, address):
-        if address & 0xFFC >= 0x020:
+        if address & 0xFFC >= 0x020 and address & 0xFFC != PORT_PAUSE:
             self._need_quiet("EXPECT_REG of a count")
         self._emit("EXPECT_REG", a=address, b=self.model.reg_read(address))
 
@@ -620,7 +632,7 @@
 def registers():
     case = CaseBuilder("registers")
     generator = random.Random(0x5EED)
-    undefined = (0x014, 0x018, 0x01C, 0x068, 0x06C, 0x070, 0x0FC, 0x100, 0x400, 0x800, 0xFFC)
+    undefined = (0x014, 0x018, 0x01C, 0x074, 0x06C, 0x070, 0x0FC, 0x100, 0x400, 0x800, 0xFFC)
 
     def every_register():
         for address in (STATUS, CTX_INDEX, CTX_DATA_LO, CTX_DATA_HI, CTX_CMD):
@@ -628,6 +640,7 @@
         expect_counts(case, PARKED_BASE, ACTIVE_BASE, HOST_CREDITS_BASE, IN_FLIGHT_BASE)
         case.expect_reg(DROPPED)
         case.expect_reg(STALE_CPL)
+        case.expect_reg(PORT_PAUSE)
 
     # Reset values and holes in the map
     case.ready(1)
@@ -646,6 +659,16 @@
         case.reg_write(address, 0xFFFFFFFF)
         case.expect_reg(address)
 
+    # PORT_PAUSE keeps bits 3 to 0
+    case.reg_write(PORT_PAUSE, 0xFFFFFFFF)
+    case.expect_reg(PORT_PAUSE)
+    case.reg_write(PORT_PAUSE | 3, 0xFFFFFFF5)
+    case.expect_reg(PORT_PAUSE | 1)
+    case.quiet()
+    case.reg_write(PORT_PAUSE, 0xFFFFFFF0)
+    case.expect_reg(PORT_PAUSE)
+    case.quiet()
+
     # Staging registers keep only their defined bits
     case.reg_write(CTX_INDEX, 0xFFFFFFFF)
     case.expect_reg(CTX_INDEX)
@@ -864,11 +887,103 @@
     return case
 
 
+def port_pause():
+    case = CaseBuilder("port_pause")
+    contexts = {}
+    for port in range(PORTS):
+        for number in range(3):
+            slot = 40 + 3 * port + number
+            bank = (3 * port + number) % 8
+            contexts[(port, number)] = context_index(slot, 8 | ((bank ^ slot) & 7))
+
+    def hdr(port, number, kind, seq=0, nump=0):
+        slot, dci = split_index(contexts[(port, number)])
+        case.header(port, kind, slot, dci, seq, nump)
+
+    def check(ports):
+        for port in ports:
+            for number in range(3):
+                case.expect_bursts(contexts[(port, number)])
+        for port in ports:
+            for number in range(3):
+                case.expect_ctx(contexts[(port, number)])
+
+    # Two bulk endpoints and a control endpoint on every port
+    case.ready(1)
+    case.auto_complete(4, 0)
+    for (port, number), index in contexts.items():
+        case.ctx_write(index, endpoint(READY, port, CONTROL if number == 2 else BULK, 1))
+    for port in range(PORTS):
+        case.host_credit(port, 31)
+    case.quiet()
+    expect_counts(case, HOST_CREDITS_BASE)
+
+    # Ports 1 and 2 paused: their endpoints are appended but not granted
+    case.reg_write(PORT_PAUSE, 0xFFFFFFF6)
+    case.expect_reg(PORT_PAUSE)
+    for (port, number), index in contexts.items():
+        case.doorbell(*split_index(index), 0x6000 + index)
+        hdr(port, number, ACK, number, 4)
+    case.quiet()
+    check(range(PORTS))
+    expect_counts(case, ACTIVE_BASE, HOST_CREDITS_BASE, IN_FLIGHT_BASE)
+
+    # Events on paused ports. NRDY parks the heads of port 1, which stay listed, and the control endpoint of port 2
+    # takes new credits.
+    for number in range(3):
+        hdr(1, number, NRDY)
+    hdr(2, 2, ERDY, nump=6)
+    case.doorbell(*split_index(contexts[(2, 0)]), 0x6100)
+    case.quiet()
+    check((1, 2))
+    expect_counts(case, PARKED_BASE, ACTIVE_BASE)
+
+    # Writing the set bits again changes nothing
+    case.reg_write(PORT_PAUSE, 0x6)
+    case.quiet()
+    check((1, 2))
+
+    # Clearing port 1 drops its parked heads, and ERDY brings them back
+    case.reg_write(PORT_PAUSE, 0x4)
+    case.quiet()
+    case.expect_reg(PORT_PAUSE)
+    check((1,))
+    for number in range(3):
+        hdr(1, number, ERDY, nump=2)
+    case.quiet()
+    check((1, 2))
+    expect_counts(case, PARKED_BASE, ACTIVE_BASE, HOST_CREDITS_BASE)
+
+    # Clearing port 2 serves its endpoints
+    case.reg_write(PORT_PAUSE, 0x0)
+    case.quiet()
+    check((2,))
+    expect_counts(case, HOST_CREDITS_BASE, IN_FLIGHT_BASE)
+
+    # Every port paused while host credits return and endpoints are appended, then every port cleared
+    case.reg_write(PORT_PAUSE, 0xF)
+    for port in range(PORTS):
+        case.host_credit(port, 5)
+        for number in range(3):
+            hdr(port, number, ACK, 8 + number, 3)
+    case.quiet()
+    check(range(PORTS))
+    expect_counts(case, HOST_CREDITS_BASE, ACTIVE_BASE)
+    case.reg_write(PORT_PAUSE, 0x0)
+    case.quiet()
+    check(range(PORTS))
+    expect_counts(case, HOST_CREDITS_BASE, IN_FLIGHT_BASE)
+    case.expect_reg(PORT_PAUSE)
+    case.end()
+    return case
+
+
 CASES = {
     "park_revive": park_revive,
     "credits": credits,
     "registers": registers,
     "same_endpoint": same_endpoint,
+    "port_pause": port_pause,
 }
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
 from xhci_model import (  # noqa: E402
     ACK, ACTIVE_BASE, BULK, CMD_READ, CMD_WRITE, CONTROL, CTX_CMD, CTX_DATA_HI, CTX_DATA_LO, CTX_INDEX,
     DISABLED, DROPPED, ERDY, FIFO_DEPTH, HOST_CREDITS_BASE, IDLE, IN_FLIGHT_BASE, NRDY, PARKED, PARKED_BASE,
-    READY, RESERVED_TYPE, STALE_CPL, STATUS, STATUS_RING_EMPTY, TAGS, WORD_MASK, PortNotReady,
+    PORT_PAUSE, READY, RESERVED_TYPE, STALE_CPL, STATUS, STATUS_RING_EMPTY, TAGS, WORD_MASK, PortNotReady,
     UndefinedOperation, XhciModel, bank_of, burst_word, completion_word, context_index, decode_burst,
     decode_header, doorbell_word, field, field_mask, header_word, host_credit_word, pack_context, row_of,
 )
@@ -408,7 +408,7 @@
 
 # Registers
 RESET_VALUES = {STATUS: 1 | (FIFO_DEPTH << 8), CTX_INDEX: 0, CTX_DATA_LO: 0, CTX_DATA_HI: 0, CTX_CMD: 0,
-                DROPPED: 0, STALE_CPL: 0}
+                DROPPED: 0, STALE_CPL: 0, PORT_PAUSE: 0}
 for _port in range(4):
     for _base in (PARKED_BASE, ACTIVE_BASE, HOST_CREDITS_BASE, IN_FLIGHT_BASE):
         RESET_VALUES[_base + 4 * _port] = 0
@@ -543,6 +543,129 @@
         model.header(2, header_word(ACK, 1, 1))
 
 
+# Port pause
+def stream_setup(model, port, count, nump, cls=BULK, slot0=32):
+    """Endpoints of one packet per burst, served once their ACK arrives, in the order of the list."""
+    indexes = [context_index(slot0 + number, 1 + number % 31) for number in range(count)]
+    for index in indexes:
+        model.write_context(index, endpoint(READY, port=port, cls=cls))
+    for index in indexes:
+        serve(model, index, nump=nump)
+    return indexes
+
+
+def test_port_pause_keeps_four_bits():
+    model = XhciModel()
+    model.reg_write(PORT_PAUSE, 0xFFFFFFFF)
+    assert model.reg_read(PORT_PAUSE) == 0xF
+    model.reg_write(PORT_PAUSE | 3, 0xA5A5A5A5)
+    assert model.reg_read(PORT_PAUSE | 1) == 0x5
+    model.reg_write(PORT_PAUSE, 0xFFFFFFF0)
+    assert model.reg_read(PORT_PAUSE) == 0
+
+
+def test_paused_port_is_neither_granted_nor_dropped():
+    model = XhciModel()
+    model.completion(host_credit_word(1, 31))
+    model.completion(host_credit_word(2, 31))
+    model.reg_write(PORT_PAUSE, 1 << 1)
+    paused = stream_setup(model, 1, 3, nump=2)
+    free = stream_setup(model, 2, 2, nump=1, slot0=40)
+    assert [burst.index for burst in model.bursts] == free
+    assert model.listed(1, BULK) == paused
+    assert model.reg_read(ACTIVE_BASE + 4) == 3
+
+    # NRDY parks a head, which stays listed while the port is paused
+    model.header(1, header_word(NRDY, paused[0] >> 5, paused[0] & 0x1F))
+    assert field(model.context(paused[0]), "listed") == 1
+    assert model.listed(1, BULK) == paused
+    assert (model.reg_read(PARKED_BASE + 4), model.reg_read(ACTIVE_BASE + 4)) == (1, 2)
+    model.completion(host_credit_word(1, 4))
+    assert model.reg_read(HOST_CREDITS_BASE + 4) == 35
+    assert model.bursts[2:] == []
+
+
+def test_paused_port_keeps_taking_events_and_retiring_bursts():
+    index, parked = context_index(9, 3), context_index(9, 4)
+    model = make(index, port=3, max_burst=3)
+    model.write_context(parked, endpoint(PARKED, port=3, max_burst=7, work=1))
+    model.completion(host_credit_word(3, 31))
+    serve(model, index, nump=4)
+    assert model.in_flight(3) == 1
+    model.reg_write(PORT_PAUSE, 0x8)
+    model.completion(completion_word(3, 0))
+    assert model.in_flight(3) == 0
+    model.header(3, header_word(ERDY, 9, 4, nump=5))
+    model.header(3, header_word(ACK, 9, 3, seq=11, nump=6))
+    model.doorbell(doorbell_word(9, 3, 0x3333))
+    assert field(model.context(parked), "state") == READY
+    assert model.listed(3, BULK) == [parked, index]
+    assert (field(model.context(index), "credits"), field(model.context(index), "stream")) == (6, 0x3333)
+    assert len(model.bursts) == 1
+    model.reg_write(PORT_PAUSE, 0x0)
+    assert [(burst.index, burst.length) for burst in model.bursts[1:]] == [(parked, 5), (index, 4), (index, 2)]
+
+
+def test_clear_resumes_where_the_list_stood():
+    host = 7
+    model = XhciModel()
+    model.completion(host_credit_word(2, host))
+    model.reg_write(PORT_PAUSE, 0x4)
+    members = stream_setup(model, 2, 12, nump=2)
+    assert model.bursts == []
+    model.reg_write(PORT_PAUSE, 0x0)
+    assert len(model.bursts) == host
+    model.reg_write(PORT_PAUSE, 0x4)
+    model.completion(host_credit_word(2, 31))
+    assert len(model.bursts) == host
+    model.reg_write(PORT_PAUSE, 0x0)
+
+    # Six chains, so the members i and i + 6 share one and each takes two turns
+    expected = members * 2
+    assert [burst.index for burst in model.bursts] == expected
+    assert model.listed(2, BULK) == []
+
+
+def test_paused_port_takes_no_turn_among_the_ports():
+    model = XhciModel()
+    for port in range(3):
+        stream_setup(model, port, 2, nump=2, slot0=10 + 4 * port)
+    model.reg_write(PORT_PAUSE, 0x2)
+    model.host_credits = [31] * 4
+    model._schedule()
+    assert [burst.port for burst in model.bursts] == [0, 2] * 4
+    model.reg_write(PORT_PAUSE, 0x0)
+    assert [burst.port for burst in model.bursts[8:]] == [1] * 4
+
+
+def test_head_waiting_to_be_dropped_is_dropped_after_the_clear():
+    index = context_index(7, 2)
+    model = make(index, port=0)
+    serve(model, index, nump=4)
+    model.reg_write(PORT_PAUSE, 0x1)
+    model.header(0, header_word(NRDY, 7, 2))
+    assert model.listed(0, BULK) == [index]
+    model.reg_write(PORT_PAUSE, 0x1)
+    model.reg_write(PORT_PAUSE, 0x1 | 0x8)
+    assert model.listed(0, BULK) == [index]
+    model.reg_write(PORT_PAUSE, 0x8)
+    assert model.listed(0, BULK) == []
+    assert field(model.context(index), "listed") == 0
+    assert model.bursts == []
+
+
+def test_core_reset_clears_port_pause():
+    model = XhciModel()
+    model.reg_write(PORT_PAUSE, 0xB)
+    model.core_reset()
+    assert model.reg_read(PORT_PAUSE) == 0
+    index = context_index(3, 3)
+    model.write_context(index, endpoint(READY, port=3))
+    model.completion(host_credit_word(3, 2))
+    serve(model, index, nump=2)
+    assert [burst.index for burst in model.bursts] == [index, index]
+
+
 # Case generator
 def test_racy_inputs_are_refused():
     def grant_between_events(case):
@@ -591,6 +714,13 @@
         case.doorbell(1, 2)
         case.quiet()
 
+    def pause_with_traffic(case):
+        case.ctx_write(context_index(1, 2), endpoint(READY, port=0))
+        case.host_credit(0, 31)
+        case.doorbell(1, 2)
+        case.header(0, ACK, 1, 2, 0, 5)
+        case.reg_write(PORT_PAUSE, 0x1)
+
     def headers_on_two_ports(case):
         case.ctx_write(context_index(1, 2), endpoint(IDLE, port=0))
         case.header(0, ACK, 1, 2, 0, 5)
@@ -605,6 +735,7 @@
         completion_of_a_fresh_tag: "taken or freed in this interval",
         doorbell_may_overtake_the_header: "granted between its events",
         headers_on_two_ports: "another order of its streams",
+        pause_with_traffic: "PORT_PAUSE write needs a QUIET",
     }
     for racy, reason in reasons.items():
         with pytest.raises(gen_cases.TimingHazard, match=reason):
diff -ru a/model/xhci_model.py b/model/xhci_model.py
--- a/model/xhci_model.py
+++ b/model/xhci_model.py
@@ -42,6 +42,7 @@
 IN_FLIGHT_BASE = 0x050
 DROPPED = 0x060
 STALE_CPL = 0x064
+PORT_PAUSE = 0x068
 CMD_READ, CMD_WRITE = 1, 2
 
 
@@ -236,6 +237,7 @@
         self.host_credits = [0] * PORTS
         self.dropped = 0
         self.stale = 0
+        self.port_pause = 0
         self.staging_index = 0
         self.staging_word = 0
 
@@ -354,13 +356,19 @@
     def _port_can_grant(self, port):
         return self.host_credits[port] > 0 and self._free_tag(port) is not None
 
+    def paused(self, port):
+        return (self.port_pause >> port) & 1 == 1
+
     def _schedule(self):
         while self._action():
             pass
 
+    # A paused port takes no turn, so its heads are neither granted nor dropped and its pointers stay
     def _action(self):
         for offset in range(PORTS):
             port = (self.port_pointer + offset) % PORTS
+            if self.paused(port):
+                continue
             for cls in (CONTROL, BULK):
                 ready_list = self.lists[port][cls]
                 count = len(ready_list.chains)
@@ -434,6 +442,8 @@
             return self.dropped
         if address == STALE_CPL:
             return self.stale
+        if address == PORT_PAUSE:
+            return self.port_pause
         return 0
 
     def reg_write(self, address, data):
@@ -455,6 +465,9 @@
             self.dropped = 0
         elif address == STALE_CPL:
             self.stale = 0
+        elif address == PORT_PAUSE:
+            self.port_pause = data & 0xF
+            self._schedule()
 
     def _write_context(self, index, word):
         old = self.contexts[index]
@@ -498,7 +511,7 @@
         return None if tag is None else tag.index
 
     def blocked(self, port):
-        """Contexts of a port that are listed and eligible but wait for a host credit or a tag."""
+        """Contexts of a port that are listed and eligible but wait for a host credit, a tag or the pause."""
         return [index for cls in (CONTROL, BULK) for index in self.lists[port][cls].members()
                 if own_eligible(self.contexts[index])]
 
