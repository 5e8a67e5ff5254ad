# Engine cycle model

from collections import deque

from bytemodel import KEY, Blanker, Classifier, Tracker
from rules import split, probe_row

ZERO_BEAT = (0, 0, False)
CORE_PERIOD = 1066
CORE_FIRST_EDGE = 533
APB_PERIOD = 10000
APB_FIRST_EDGE = 5000

DELAY_LINE = 128
RESULT_TAGS = 32
CREDITS = 8
EVENT_QUEUE_DEPTH = 12
REQUEST_FIFO = 8
PREFETCH = 3

ID_VALUE = 0x4A524531
LANE_CFG_RESET = 0x00402A00
CLEAR_ROWS = 256
COUNTER_MASK = (1 << 48) - 1


class Slice:
    """Two-entry register slice; data shows the entry at the read pointer."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [ZERO_BEAT, ZERO_BEAT]
        self.read_pointer = 0
        self.write_pointer = 0
        self.count = 0

    def ready(self, reset):
        return not reset and self.count != 2

    def valid(self):
        return self.count != 0

    def data(self):
        return self.entries[self.read_pointer]

    def step(self, reset, in_valid, in_beat, out_ready):
        if reset:
            self.reset()
            return
        write = in_valid and self.count != 2
        read = self.count != 0 and out_ready
        if write:
            self.entries[self.write_pointer] = in_beat
            self.write_pointer ^= 1
        if read:
            self.read_pointer ^= 1
        self.count += int(write) - int(read)


class Lane:
    def __init__(self, eco=False, event_queue_depth=EVENT_QUEUE_DEPTH):
        self.eco = eco
        self.event_queue_depth = event_queue_depth
        self.history = None
        # ECO: local results written, beside an lkr write, and past a full request FIFO
        self.local_results = dict(written=0, beside_lkr=0, past_full_fifo=0)
        self.reset()

    def reset(self):
        self.classifier = Classifier(self.eco)
        self.tracker = Tracker(self.eco)
        self.blanker = Blanker(self.eco)
        self.in_fifo = deque()
        self.cb = None
        self.cb_next = 0
        self.event_queue = deque()
        self.request_fifo = deque()
        self.key_number = 0
        self.outstanding = 0
        self.credits = CREDITS
        self.lkq = (False, 0, 0)
        self.results = [None] * RESULT_TAGS
        self.take_pointer = 0
        self.delay_line = deque()
        self.in_flight = None
        self.prefetch = deque()
        self.b1 = None
        self.b2 = None
        self.b3 = None
        self.out_valid = False
        self.out_beat = ZERO_BEAT
        self.sts = dict(beat=0, key=0, escaped_key=0, doc=0, depth_error=0,
                        malformed=0, protocol_error=0, match=0, idle=1)

    def s_ready(self, reset, enable):
        return not reset and enable and len(self.in_fifo) != 2

    def idle(self):
        return (not self.in_fifo and self.cb is None and not self.event_queue
                and not self.request_fifo and not self.lkq[0] and not self.delay_line
                and self.in_flight is None and not self.prefetch and self.b1 is None
                and self.b2 is None and self.b3 is None and not self.out_valid
                and self.credits == CREDITS and self.outstanding == 0)

    def step(self, reset, cfg, s_valid, s_beat, m_ready, lkq_ready, lkr):
        if reset:
            self.reset()
            return
        enable, fill, limit = cfg

        # Decide every move from the values at the start of the cycle
        write_in = s_valid and enable and len(self.in_fifo) != 2
        cb = self.cb
        remaining = len(cb.events) - self.cb_next if cb is not None else 0
        emit = cb is not None and remaining > 0 and len(self.event_queue) < self.event_queue_depth
        done = cb is not None and (remaining == 0 or (remaining == 1 and emit))
        load = bool(self.in_fifo) and (cb is None or done) and len(self.delay_line) < DELAY_LINE

        pop = False
        fifo_full = len(self.request_fifo) == REQUEST_FIFO
        if self.event_queue:
            head = self.event_queue[0]
            # ECO: a key after the overflow sends no lookup, so it waits for a
            # result slot but not for the request FIFO
            local = self.eco and self.tracker.overflow
            pop = not (head.kind == KEY and (fifo_full and not local or self.outstanding == RESULT_TAGS))
        send = bool(self.request_fifo) and self.credits > 0

        out_take = self.out_valid and m_ready
        b3_move = self.b3 is not None and (not self.out_valid or m_ready)
        b2_move = False
        if self.b2 is not None and (self.b3 is None or b3_move):
            count = self.b2.results
            b2_move = all(self.results[(self.take_pointer + i) % RESULT_TAGS] is not None
                          for i in range(count))
        b1_move = self.b1 is not None and (self.b2 is None or b2_move)
        pf_pop = bool(self.prefetch) and (self.b1 is None or b1_move)
        read = bool(self.delay_line) and len(self.prefetch) + (self.in_flight is not None) < PREFETCH
        idle = self.idle()

        sts = dict(beat=0, key=0, escaped_key=0, doc=0, depth_error=0,
                   malformed=0, protocol_error=0, match=0, idle=int(idle))

        # Output stage and blank stage
        if b3_move:
            self.out_beat = (self.b3.out_data, self.b3.out_keep, self.b3.last)
            self.out_valid = True
        elif out_take:
            self.out_valid = False
        new_b3 = self.b3 if not b3_move else None

        # Release stage takes the beat's results in key order
        if b2_move:
            beat = self.b2
            redacts = []
            for _ in range(beat.results):
                redacts.append(self.results[self.take_pointer])
                self.results[self.take_pointer] = None
                self.take_pointer = (self.take_pointer + 1) % RESULT_TAGS
            self.outstanding -= beat.results
            sts["match"] = sum(redacts)
            beat.out_data = self.blanker.blank(beat, redacts)
            new_b3 = beat
        self.b3 = new_b3
        if b1_move:
            self.b2 = self.b1
        elif b2_move:
            self.b2 = None
        if pf_pop:
            self.b1 = self.prefetch.popleft()
        elif b1_move:
            self.b1 = None

        # Delay line read lands in the prefetch buffer a cycle later
        if self.in_flight is not None:
            self.prefetch.append(self.in_flight)
            self.in_flight = None
        if read:
            self.in_flight = self.delay_line.popleft()

        # Result table
        if lkr[0]:
            _, tag, hit, action = lkr
            self.results[tag] = bool(hit and action & 1)

        # Lookup port
        if send:
            path, tag = self.request_fifo.popleft()
            self.lkq = (True, path, tag)
        else:
            self.lkq = (False, self.lkq[1], self.lkq[2])
        self.credits += int(lkq_ready) - int(send)

        # Path tracker
        if pop:
            event = self.event_queue.popleft()
            result = self.tracker.process(event)
            if result.lookup is not None:
                self.request_fifo.append((result.lookup, self.key_number))
                self.key_number = (self.key_number + 1) % RESULT_TAGS
                self.outstanding += 1
            elif result.local:
                # ECO: the result lands in the table at the same edge as one from lkr
                if self.results[self.key_number] is not None or lkr[0] and lkr[1] == self.key_number:
                    raise AssertionError(f"local result at tag {self.key_number}, which is in use")
                self.local_results["written"] += 1
                self.local_results["beside_lkr"] += bool(lkr[0])
                self.local_results["past_full_fifo"] += fifo_full
                self.results[self.key_number] = False
                self.key_number = (self.key_number + 1) % RESULT_TAGS
                self.outstanding += 1
            sts["key"] = int(result.key)
            sts["escaped_key"] = int(result.escaped)
            sts["doc"] = int(result.doc)
            sts["depth_error"] = int(result.depth_error)
            sts["malformed"] = int(result.malformed)

        # Classifier
        if emit:
            self.event_queue.append(cb.events[self.cb_next])
            self.cb_next += 1
        if load:
            data, keep, last = self.in_fifo.popleft()
            beat = self.classifier.classify(data, keep, last, fill, limit)
            self.cb = beat
            self.cb_next = 0
            self.delay_line.append(beat)
            if self.history is not None:
                self.history.append((beat.fill, beat.limit))
            sts["beat"] = 1
            sts["protocol_error"] = int(beat.broke)
        elif done:
            self.cb = None

        if write_in:
            self.in_fifo.append(s_beat)
        self.sts = sts


class Policy:
    def __init__(self):
        self.rows = [[0] * 256 for _ in range(8)]
        self.cycle = 0
        self.coverage = {"reads": 0, "shared_reads": 0, "waiting_probes": 0, "rule_writes": [],
                         "row_reads": {}}
        self.reset()

    def reset(self):
        self.in_fifo = [deque() for _ in range(4)]
        self.order = [deque() for _ in range(4)]
        self.lkq_ready = [False] * 4
        self.out = [(False, 0, False, 0)] * 4
        self.probe_queue = [[deque() for _ in range(8)] for _ in range(4)]
        self.answers = [[deque() for _ in range(8)] for _ in range(4)]
        self.read_stage = [[None] * 8 for _ in range(4)]
        self.compare_stage = [[None] * 8 for _ in range(4)]
        self.pointer = [0] * 8
        self.clear_row = 0
        self.rule_state = "idle"
        self.rule_access = None
        self.rule_data = 0
        self.rsp_data = 0

    def clearing(self):
        return self.clear_row < CLEAR_ROWS

    def rule_req_ready(self, reset):
        return not reset and self.rule_state == "idle" and not self.clearing()

    def rule_rsp(self):
        return self.rule_state == "rsp", self.rsp_data

    def step(self, reset, lkq, lkr_ready, rule_req, rule_rsp_ready):
        self.cycle += 1
        if reset:
            self.reset()
            return
        clearing = self.clearing()

        # Join: both answers of the oldest request
        joins = [None] * 4
        for lane in range(4):
            out_free = not self.out[lane][0] or lkr_ready[lane]
            if self.order[lane] and out_free:
                tag, bank_a, bank_b = self.order[lane][0]
                if self.answers[lane][bank_a] and self.answers[lane][bank_b]:
                    joins[lane] = (tag, bank_a, bank_b)

        # Bank arbitration
        served = []
        rule_bank = self.rule_access[1] if self.rule_state == "take" else None
        if not clearing:
            for bank in range(8):
                if bank == rule_bank:
                    continue
                candidates = []
                for offset in range(4):
                    lane = (self.pointer[bank] + offset) % 4
                    if not self.probe_queue[lane][bank]:
                        continue
                    in_flight = (self.read_stage[lane][bank] is not None) + \
                        (self.compare_stage[lane][bank] is not None)
                    if len(self.answers[lane][bank]) + in_flight < 4:
                        candidates.append(lane)
                if not candidates:
                    continue
                winner = candidates[0]
                row = self.probe_queue[winner][bank][0][0]
                lanes = [lane for lane in candidates if self.probe_queue[lane][bank][0][0] == row]
                served.append((bank, row, lanes))
                self.pointer[bank] = (winner + 1) % 4
                coverage = self.coverage
                coverage["reads"] += 1
                coverage["shared_reads"] += len(lanes) > 1
                coverage["waiting_probes"] += len(candidates) - len(lanes)
                coverage["row_reads"].setdefault((bank, row), []).append(self.cycle)

        # Probe split of each lane's head request
        moves = [None] * 4
        for lane in range(4):
            if not self.in_fifo[lane]:
                continue
            path, tag = self.in_fifo[lane][0]
            bank_a, row_a, bank_b, row_b, hash_tag = split(path)
            if (len(self.probe_queue[lane][bank_a]) < 4 and len(self.probe_queue[lane][bank_b]) < 4
                    and len(self.order[lane]) < 8):
                moves[lane] = (tag, bank_a, row_a, bank_b, row_b, hash_tag)

        # Answers land; compare stage follows the read stage
        for lane in range(4):
            for bank in range(8):
                if self.compare_stage[lane][bank] is not None:
                    self.answers[lane][bank].append(self.compare_stage[lane][bank])
                self.compare_stage[lane][bank] = self.read_stage[lane][bank]
                self.read_stage[lane][bank] = None

        # Joined results into the output registers
        for lane in range(4):
            if joins[lane] is not None:
                tag, bank_a, bank_b = joins[lane]
                self.order[lane].popleft()
                hit_a, action_a = self.answers[lane][bank_a].popleft()
                hit_b, action_b = self.answers[lane][bank_b].popleft()
                if hit_a:
                    self.out[lane] = (True, tag, True, action_a)
                elif hit_b:
                    self.out[lane] = (True, tag, True, action_b)
                else:
                    self.out[lane] = (True, tag, False, 0)
            elif lkr_ready[lane]:
                self.out[lane] = (False,) + self.out[lane][1:]

        # Served probes compare against the row as read this cycle
        for bank, row, lanes in served:
            value = self.rows[bank][row]
            for lane in lanes:
                _, probe_tag = self.probe_queue[lane][bank].popleft()
                self.read_stage[lane][bank] = probe_row(value, probe_tag)

        # Probe queues, order FIFOs and credit return
        for lane in range(4):
            move = moves[lane]
            self.lkq_ready[lane] = move is not None
            if move is not None:
                tag, bank_a, row_a, bank_b, row_b, hash_tag = move
                self.in_fifo[lane].popleft()
                self.probe_queue[lane][bank_a].append((row_a, hash_tag))
                self.probe_queue[lane][bank_b].append((row_b, hash_tag))
                self.order[lane].append((tag, bank_a, bank_b))
            valid, path, tag = lkq[lane]
            if valid:
                self.in_fifo[lane].append((path, tag))

        # Rule access and table clear
        if self.rule_state == "rsp":
            if rule_rsp_ready:
                self.rule_state = "idle"
        elif self.rule_state == "registered":
            self.rsp_data = self.rule_data
            self.rule_state = "rsp"
        elif self.rule_state == "take":
            write, bank, row, data = self.rule_access
            if write:
                self.rows[bank][row] = data
                self.rule_data = 0
                self.coverage["rule_writes"].append((self.cycle, bank, row))
            else:
                self.rule_data = self.rows[bank][row]
            self.rule_state = "registered"
        elif self.rule_state == "idle" and not clearing and rule_req[0]:
            self.rule_access = rule_req[1:]
            self.rule_state = "take"
        if clearing:
            for bank in range(8):
                self.rows[bank][self.clear_row] = 0
            self.clear_row += 1


class Core:
    """Core clock domain of jre_top: slices, links, lanes, policy, registers."""

    def __init__(self, eco=False, event_queue_depth=EVENT_QUEUE_DEPTH):
        self.lanes = [Lane(eco, event_queue_depth) for _ in range(4)]
        self.policy = Policy()
        # Two synchronizer stages, then the distribution flops
        self.reset_sync = [None, None, None]
        self.req_sync = [0, 0]
        self.ack_rdata = 0
        self.ack_err = 0
        self.reset_seen = False
        self.reset_active = None
        self.reset_state()

    def reset_state(self):
        for lane in self.lanes:
            lane.reset()
        self.policy.reset()
        self.in_edge = [Slice() for _ in range(4)]
        self.in_channel = [None, None, Slice(), Slice()]
        self.out_channel = [Slice(), Slice(), None, None]
        self.out_edge = [Slice() for _ in range(4)]
        self.lkq_link = [(False, 0, 0)] * 4
        self.lkq_ready_link = [False] * 4
        self.lkr_link = [(False, 0, False, 0)] * 4
        self.lkr_ready_link = [False] * 4
        self.lane_cfg = [(False, 0x2A, 64)] * 4
        self.err_status = 0
        self.counters = [[0] * 5 for _ in range(4)]
        self.count_high = 0
        self.rule_rdata = 0
        self.sequencer = "idle"
        self.rule_req = (False, False, 0, 0, 0)
        self.req_previous = 1
        self.ack = 0
        self.busy = 0
        self.core_in_reset = 1

    # Port values in the current cycle
    def s_ready(self, lane):
        return self.in_edge[lane].ready(self.reset_active is not False)

    def m_valid(self, lane):
        return self.out_edge[lane].valid()

    def m_beat(self, lane):
        return self.out_edge[lane].data()

    def read_register(self, address, sts):
        if 0x100 <= address < 0x110:
            enable, fill, limit = self.lane_cfg[(address - 0x100) // 4]
            return int(enable) | (fill << 8) | (limit << 16)
        if address == 0x110:
            return sum(sts[n]["idle"] << n for n in range(4))
        if address == 0x114:
            return self.err_status
        if 0x130 <= address < 0x140:
            word = (address - 0x130) // 4
            return (self.rule_rdata >> (32 * word)) & 0xFFFFFFFF
        if 0x200 <= address < 0x300:
            lane = (address - 0x200) // 0x40
            offset = (address - 0x200) % 0x40
            counter = offset // 8
            if counter < 5:
                if offset % 8 == 0:
                    value = self.counters[lane][counter]
                    self.count_high = value >> 32
                    return value & 0xFFFFFFFF
                return self.count_high
        return 0

    def edge(self, pins, apb):
        """Advance over one rising clk edge; pins hold the inputs of the ending cycle."""
        reset = self.reset_active

        # Reset and request synchronizers sample at the edge
        self.reset_sync = [pins["rst_n"], self.reset_sync[0], self.reset_sync[1]]
        req_now = self.req_sync[1]
        self.req_sync = [apb.req, self.req_sync[0]]

        if reset or reset is None:
            self.reset_seen = self.reset_seen or bool(reset)
            self.reset_state()
            self.reset_active = None if self.reset_sync[2] is None else not self.reset_sync[2]
            return

        # Values at the start of the cycle
        lanes = self.lanes
        cfg = list(self.lane_cfg)
        sts = [lane.sts for lane in lanes]
        lane_out = [(lane.out_valid, lane.out_beat) for lane in lanes]
        lane_lkq = [lane.lkq for lane in lanes]
        s_ready_lane = [lanes[n].s_ready(False, cfg[n][0]) for n in range(4)]
        in_last = [self.in_channel[n] or self.in_edge[n] for n in range(4)]
        out_first = [self.out_channel[n] or self.out_edge[n] for n in range(4)]
        m_ready_lane = [out_first[n].ready(False) for n in range(4)]
        rule_req = self.rule_req
        rule_req_ready = self.policy.rule_req_ready(False)
        rsp_valid, rsp_data = self.policy.rule_rsp()
        policy_lkq_ready = list(self.policy.lkq_ready)
        policy_out = list(self.policy.out)
        errors = 0
        for n in range(4):
            errors |= (sts[n]["depth_error"] << n) | (sts[n]["protocol_error"] << (4 + n)) \
                | (sts[n]["malformed"] << (8 + n))

        # Act on a rising edge of the synchronized request and hold busy until ack falls
        act = req_now and not self.req_previous
        self.req_previous = req_now
        ack_next = self.ack
        busy_next = self.busy or act
        if self.ack and not req_now:
            ack_next = 0
            busy_next = 0
        err_next = self.err_status | errors
        if act:
            address = apb.address & 0xFFC
            if not apb.write:
                self.ack_rdata = self.read_register(address, sts)
                self.ack_err = 0
                ack_next = 1
            elif address == 0x120:
                data = (apb.rule_data[0] | (apb.rule_data[1] << 32)
                        | (apb.rule_data[2] << 64) | (apb.rule_data[3] << 96))
                self.rule_req = (True, bool(apb.wdata & 1), (apb.wdata >> 8) & 7,
                                 (apb.wdata >> 16) & 0xFF, data)
                self.sequencer = "request"
            else:
                error = False
                if 0x100 <= address < 0x110:
                    n = (address - 0x100) // 4
                    enable = bool(apb.wdata & 1)
                    fill = (apb.wdata >> 8) & 0xFF
                    limit = (apb.wdata >> 16) & 0x1FF
                    old_enable, old_fill, old_limit = cfg[n]
                    changes = fill != old_fill or limit != old_limit
                    lane_busy = old_enable or not sts[n]["idle"]
                    if limit == 0 or limit > 256 or (changes and lane_busy):
                        error = True
                    else:
                        self.lane_cfg[n] = (enable, fill, limit)
                elif address == 0x114:
                    err_next = (self.err_status & ~apb.wdata & 0xFFF) | errors
                self.ack_rdata = 0
                self.ack_err = int(error)
                ack_next = 1
        self.err_status = err_next

        # Rule-write sequencer
        if self.sequencer == "request" and not act:
            if rule_req_ready:
                self.rule_req = (False,) + self.rule_req[1:]
                self.sequencer = "response"
        elif self.sequencer == "response" and rsp_valid:
            if not self.rule_req[1]:
                self.rule_rdata = rsp_data
            self.sequencer = "idle"
            self.ack_rdata = 0
            self.ack_err = 0
            ack_next = 1
        self.ack = ack_next
        self.busy = int(busy_next)

        # Counters add the lanes' status
        for n in range(4):
            status = sts[n]
            counts = self.counters[n]
            counts[0] = (counts[0] + status["doc"]) & COUNTER_MASK
            counts[1] = (counts[1] + status["beat"]) & COUNTER_MASK
            counts[2] = (counts[2] + status["key"]) & COUNTER_MASK
            counts[3] = (counts[3] + status["match"]) & COUNTER_MASK
            counts[4] = (counts[4] + status["depth_error"]) & COUNTER_MASK

        # Lanes and the policy
        for n in range(4):
            lanes[n].step(False, cfg[n], in_last[n].valid(), in_last[n].data(),
                          m_ready_lane[n], self.lkq_ready_link[n], self.lkr_link[n])
        self.policy.step(False, self.lkq_link, self.lkr_ready_link, rule_req, True)

        # Input slices
        for n in range(4):
            edge = self.in_edge[n]
            channel = self.in_channel[n]
            beat = (pins[f"s{n}_tdata"], pins[f"s{n}_tkeep"], pins[f"s{n}_tlast"])
            if channel is None:
                edge.step(False, pins[f"s{n}_tvalid"], beat, s_ready_lane[n])
            else:
                edge_valid, edge_beat = edge.valid(), edge.data()
                channel_ready = channel.ready(False)
                channel.step(False, edge_valid, edge_beat, s_ready_lane[n])
                edge.step(False, pins[f"s{n}_tvalid"], beat, channel_ready)

        # Output slices
        for n in range(4):
            lane_valid, lane_beat = lane_out[n]
            edge = self.out_edge[n]
            channel = self.out_channel[n]
            if channel is None:
                edge.step(False, lane_valid, lane_beat, pins[f"m{n}_tready"])
            else:
                channel_valid, channel_beat = channel.valid(), channel.data()
                edge_ready = edge.ready(False)
                channel.step(False, lane_valid, lane_beat, edge_ready)
                edge.step(False, channel_valid, channel_beat, pins[f"m{n}_tready"])

        # Link registers in the channel
        self.lkq_link = lane_lkq
        self.lkq_ready_link = policy_lkq_ready
        self.lkr_link = policy_out
        self.lkr_ready_link = [True] * 4

        self.core_in_reset = 0
        self.reset_active = not self.reset_sync[2]


class ApbView:
    __slots__ = ("req", "address", "wdata", "write", "rule_data")


class ApbSide:
    """APB clock domain of jre_top: APB registers, access state machine, interrupt."""

    def __init__(self):
        self.reset_sync = [None, None]
        self.ack_sync = [0, 0]
        self.busy_sync = [0, 0]
        self.cir_sync = [1, 1]
        self.sticky_sync = [0, 0]
        self.reset_active = None
        self.reset_seen = False
        self.reset_state()

    def reset_state(self):
        self.state = "idle"
        self.req = 0
        self.address = 0
        self.wdata = 0
        self.write = False
        self.irq_enable = 0
        self.rule_data = [0, 0, 0, 0]
        self.irq = 0
        self.rdata = 0
        self.err = 0

    def read_register(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.cir_sync[1]
        if address == 0x008:
            return self.sticky_sync[1]
        if address == 0x00C:
            return self.irq_enable
        if 0x010 <= address < 0x020:
            return self.rule_data[(address - 0x010) // 4]
        return 0

    def outputs(self, pins):
        """(prdata, pready, pslverr, irq) in the current cycle."""
        access = pins["psel"] and pins["penable"]
        core_address = (pins["paddr"] & 0xFFF) >= 0x100
        pready = 0
        if self.reset_active is False and access:
            pready = int(not core_address or self.state == "done")
        pslverr = int(bool(pready and core_address and self.err))
        prdata = 0
        if pready and not pins["pwrite"]:
            prdata = self.rdata if core_address else self.read_register(pins["paddr"])
        return prdata, pready, pslverr, self.irq

    def edge(self, pins, core):
        reset = self.reset_active

        # Synchronizers sample at the edge
        self.reset_sync = [pins["presetn"], self.reset_sync[0]]
        ack_now = self.ack_sync[1]
        busy_now = self.busy_sync[1]
        cir_now = self.cir_sync[1]
        sticky_now = self.sticky_sync[1]
        self.ack_sync = [core.ack, self.ack_sync[0]]
        self.busy_sync = [core.busy, self.busy_sync[0]]
        self.cir_sync = [core.core_in_reset, self.cir_sync[0]]
        self.sticky_sync = [core.err_status, self.sticky_sync[0]]

        if reset or reset is None:
            self.reset_seen = self.reset_seen or bool(reset)
            self.reset_state()
            self.reset_active = None if self.reset_sync[1] is None else not self.reset_sync[1]
            return

        access = pins["psel"] and pins["penable"]
        address = pins["paddr"] & 0xFFF
        core_address = address >= 0x100

        # Interrupt from the enables before this cycle's write
        irq_next = int(bool(sticky_now & self.irq_enable))

        # APB-side register writes complete with no wait state
        if access and not core_address and pins["pwrite"]:
            word = address & 0xFFC
            if word == 0x00C:
                self.irq_enable = pins["pwdata"] & 0xFFF
            elif 0x010 <= word < 0x020:
                self.rule_data[(word - 0x010) // 4] = pins["pwdata"]

        # Core access state machine
        state = self.state
        if state == "done":
            self.state = "idle"
        elif state in ("idle", "wait") and (state == "wait" or (access and core_address)):
            if cir_now:
                self.state = "done"
                self.err = 1
                self.rdata = 0
            elif not ack_now and not busy_now:
                self.address = address
                self.wdata = pins["pwdata"]
                self.write = bool(pins["pwrite"])
                self.req = 1
                self.state = "request"
            else:
                self.state = "wait"
        elif state == "request":
            if cir_now:
                self.req = 0
                self.state = "done"
                self.err = 1
                self.rdata = 0
            elif ack_now:
                self.rdata = core.ack_rdata if not self.write else 0
                self.err = core.ack_err
                self.req = 0
                self.state = "done"
        self.irq = irq_next
        self.reset_active = not self.reset_sync[1]


def core_time(cycle):
    return CORE_FIRST_EDGE + CORE_PERIOD * cycle


def apb_time(cycle):
    return APB_FIRST_EDGE + APB_PERIOD * cycle


class Engine:
    """Both clock domains, advanced edge by edge in time order."""

    def __init__(self, eco=False, event_queue_depth=EVENT_QUEUE_DEPTH):
        self.core = Core(eco, event_queue_depth)
        self.apb = ApbSide()
        self.core_cycle = 0
        self.apb_cycle = 0

    def core_outputs(self):
        core = self.core
        values = {}
        for n in range(4):
            data, keep, last = core.m_beat(n)
            values[f"m{n}_tdata"] = data
            values[f"m{n}_tkeep"] = keep
            values[f"m{n}_tlast"] = int(last)
            values[f"m{n}_tvalid"] = int(core.m_valid(n))
            values[f"s{n}_tready"] = int(core.s_ready(n))
        return values

    def apb_outputs(self, pins):
        prdata, pready, pslverr, irq = self.apb.outputs(pins)
        return dict(prdata=prdata, pready=pready, pslverr=pslverr, irq=irq)

    def next_edge_is_core(self):
        return core_time(self.core_cycle) < apb_time(self.apb_cycle)

    def core_edge(self, pins):
        self.core.edge(pins, self._apb_view())
        self.core_cycle += 1

    def apb_edge(self, pins):
        self.apb.edge(pins, self.core)
        self.apb_cycle += 1

    def _apb_view(self):
        view = ApbView()
        apb = self.apb
        view.req = apb.req
        view.address = apb.address
        view.wdata = apb.wdata
        view.write = apb.write
        view.rule_data = list(apb.rule_data)
        return view
