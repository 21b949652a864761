# ==========================================================================
# srch.py : packets, registers, scheduler and reports of srch
# ==========================================================================

import dataclasses
import heapq

import numpy as np

import search
from tables import FRAME_SAMPLES, SLOT_SAMPLES

CLK = 13.333                     # ns
SMP = 130.208                    # ns
FIRST_EDGE = 1000.0              # ns after the first rst_n release
QUEUE_SIZE = 8

ID_VALUE = 0x53524348

OP_WRITE   = 0x01
OP_READ    = 0x02
OP_SEARCH  = 0x10
OP_ABORT   = 0x11
OP_CAPTURE = 0x12
OP_VERIFY  = 0x20
OP_PATH    = 0x21
OP_PROFILE = 0x30

OP_LENGTH = {OP_READ: 1, OP_SEARCH: 0, OP_ABORT: 0, OP_CAPTURE: 1, OP_VERIFY: 1, OP_PATH: 2, OP_PROFILE: 1}

RPT_REG_DATA = 0x81
RPT_ERROR    = 0x82
RPT_STATUS   = 0x83
RPT_STEP1    = 0x90
RPT_STEP2    = 0x91
RPT_CAPTURE  = 0x92
RPT_DONE     = 0x93
RPT_VERIFY   = 0xA0
RPT_PATH     = 0xA1
RPT_PROFILE  = 0xB0

REG_ID, REG_BUILD, REG_PSC, REG_SSC, REG_VER, REG_PATH, REG_STATUS, REG_SLOT, REG_TIME = range(9)
REG_COUNT = 16

RESET_VALUES = {REG_PSC: 0x00100601, REG_SSC: 0x00000701, REG_VER: 0x00000040, REG_PATH: 0x80206004,
                REG_STATUS: 0, REG_SLOT: 0}
WRITE_MASKS = {REG_PSC: 0x003F0F0F, REG_SSC: 0x00000F0F, REG_VER: 0x000000FF, REG_PATH: 0x80FFFF07,
               REG_SLOT: 0x0000000F}

STATUS_OVERFLOW = 1 << 0
STATUS_RESTART  = 1 << 1
STATUS_ROUND    = 1 << 2
STATUS_BUFFER   = 1 << 3

SOURCES = ("dwell", "search", "config", "profile")


class ModelError(Exception):
    """The case asks for an outcome that the model cannot fix."""


# --------------------------------------------------------------------------
# Case input and timing corners
# --------------------------------------------------------------------------

@dataclasses.dataclass
class Packet:
    gate: int
    words: list                  # tdata words, tlast on the last one only
    note: str = ""
    after: tuple = None          # (header, occurrence) of a report that must have left first


@dataclasses.dataclass
class Event:
    index: int
    code: int
    length: int
    phase: int = 0


@dataclasses.dataclass
class Corner:
    name: str
    sample_latency: float        # clk, smp_clk edge to the core's sample
    packet_latency: float        # ns, gate edge to the header word
    accept_latency: float        # clk, last word to the action
    dispatch_latency: float      # clk
    pass_extra: float            # clk per pass over 1,536 + 4 DESP_PER_GEN
    verify_total: float          # clk, code load to result, at least the bank time plus 20
    path_total: float
    pick: float                  # clk, last step 1 sample to STEP1
    decode: float                # clk, last step 2 sample to STEP2
    capture_latency: float       # clk
    report_latency: float        # clk
    restart_latency: float       # clk, smp_rst_n to the core's restart
    release_latency: float       # clk, rst_n release to the first accepted word
    fifo_depth: int              # dwell reports that can be reserved
    config_depth: int            # configuration responses that can wait


def corners(desp_per_gen, smp=SMP, clk=CLK):
    early = Corner("early", sample_latency=3, packet_latency=clk, accept_latency=2, dispatch_latency=1,
                   pass_extra=0, verify_total=0, path_total=0, pick=2560, decode=115200, capture_latency=1,
                   report_latency=1, restart_latency=3, release_latency=2, fifo_depth=8, config_depth=3)
    late = Corner("late", sample_latency=12, packet_latency=2 * smp, accept_latency=3, dispatch_latency=8,
                  pass_extra=8, verify_total=2300, path_total=4500 * 8 // desp_per_gen, pick=5200,
                  decode=120000, capture_latency=8, report_latency=4, restart_latency=6, release_latency=4,
                  fifo_depth=1, config_depth=1)
    return early, late


# --------------------------------------------------------------------------
# Reports and jobs
# --------------------------------------------------------------------------

@dataclasses.dataclass
class Report:
    kind: int
    tag: int
    payload: list
    source: str
    ready: float
    not_compared: set = dataclasses.field(default_factory=set)
    status: str = "pending"      # pending, sent, cut, lost, optional
    start: float = None
    end: float = None
    note: str = ""
    job: object = None

    @property
    def header(self):
        return (self.kind << 24) | (len(self.payload) << 16) | self.tag

    @property
    def words(self):
        return [self.header] + self.payload


@dataclasses.dataclass
class Job:
    kind: str                    # verify or path
    tag: int
    group: int = 0
    timing: int = 0
    code: int = 0
    slot: int = 0
    window: int = 0
    hypothesis: int = 0
    round: object = None
    result: dict = None
    entered: float = None
    finished: float = None


class Round:
    def __init__(self, tag):
        self.tag = tag
        self.state = "wait1"
        self.jobs_to_enter = []
        self.jobs_open = 0
        self.verified = 0
        self.capture_wanted = None
        self.capture_done = False


# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

class Srch:
    def __init__(self, samples, packets, events, desp_per_gen, corner, smp=SMP, clk=CLK):
        self.valid, self.samples_i, self.samples_q = samples
        self.smp = smp
        self.clk = clk
        self.packets = packets
        self.events = events
        self.dpg = desp_per_gen
        self.corner = corner
        self.reports = []
        self.trace = []
        self.heap = []
        self.sequence = 0
        self.now = 0.0
        self.generation = 0
        self.lpass = 1536 + 4 * desp_per_gen
        self.edges = self.edge_times()
        self.tready_low = []
        self.smp_reset_until = None
        self.core_ready = 0.0
        self.core_in_reset = False
        self.packet_index = 0
        self.packet_state = None
        self.last_packet_done = 0.0
        self.next_line = 0
        self.writes = []
        self.reset_core()
        self.schedule_events()

    # ------------------------------------------------------------------
    # Time keeping
    # ------------------------------------------------------------------

    def edge_times(self):
        """smp_clk edge of every line, with the stops of events 4 and 6."""
        stops = {}
        for event in self.events:
            if event.code in (4, 6):
                stops[event.index] = event
        edges = np.empty(len(self.valid))
        t = FIRST_EDGE
        self.event6_times = {}
        for line in range(len(self.valid)):
            if line in stops:
                event = stops[line]
                if event.code == 4:
                    t += event.length * self.smp
                else:
                    assert_time = t + event.phase * self.clk
                    release = assert_time + event.length * self.clk
                    self.event6_times[line] = (assert_time, release)
                    t = release + 64 * self.clk
            edges[line] = t
            t += self.smp
        return edges

    def edge(self, line):
        if line < len(self.edges):
            return self.edges[line]
        return self.edges[-1] + (line - len(self.edges) + 1) * self.smp

    def push(self, time, kind, *args):
        self.sequence += 1
        heapq.heappush(self.heap, (time, self.sequence, kind, self.generation, args))

    def log(self, text):
        self.trace.append((self.now, text))

    def schedule_events(self):
        for event in self.events:
            t = self.edge(event.index) + event.phase * self.clk
            if event.code == 1:
                self.push(t, "rst_assert", t + event.length * self.clk, False)
            elif event.code == 2:
                self.push(t, "smp_rst_assert", t + event.length * self.smp)
            elif event.code == 3:
                self.push(t, "rst_assert", t + event.length * self.clk, True)
            elif event.code == 5:
                start = self.edge(event.index)
                self.tready_low.append((start, start + event.length * self.clk))
            elif event.code == 6:
                assert_time, release = self.event6_times[event.index]
                self.push(assert_time, "rst_assert", release, False)
            elif event.code != 4:
                raise ModelError("unknown event code %d" % event.code)

    # ------------------------------------------------------------------
    # Core state
    # ------------------------------------------------------------------

    def reset_core(self):
        self.regs = dict(RESET_VALUES)
        self.epoch_i = []
        self.epoch_q = []
        self.round = None
        self.capture_pending = None
        self.capture_running = None
        self.buffer = None
        self.queue = []
        self.claimed = 0
        self.bank_free = 0.0
        self.reserved = 0
        self.sources = {name: [] for name in SOURCES}
        self.link = None
        self.profiles = {}
        self.profile_busy = set()

    @property
    def n(self):
        return len(self.epoch_i)

    def hc(self, n):
        return n % FRAME_SAMPLES

    def status(self):
        value = self.regs[REG_STATUS] & (STATUS_OVERFLOW | STATUS_RESTART)
        if self.round is not None:
            value |= STATUS_ROUND
        if self.buffer is not None:
            value |= STATUS_BUFFER
        return value

    def field(self, reg, shift, bits):
        return (self.regs[reg] >> shift) & ((1 << bits) - 1)

    def queue_free(self):
        """Entries that neither a job nor an accepted VERIFY or PATH packet holds."""
        return QUEUE_SIZE - len(self.queue) - self.claimed

    # ------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------

    def run(self):
        while True:
            sample_time = None
            if self.next_line < len(self.valid):
                sample_time = self.edges[self.next_line] + self.corner.sample_latency * self.clk
            if self.heap and (sample_time is None or self.heap[0][0] <= sample_time):
                time, _, kind, generation, args = heapq.heappop(self.heap)
                self.now = max(self.now, time)
                if generation != self.generation and kind in ("result", "pick", "decode", "capture",
                                                              "sent", "restart", "accept"):
                    continue
                getattr(self, "on_" + kind)(*args)
            elif sample_time is not None:
                self.now = max(self.now, sample_time)
                line = self.next_line
                self.next_line += 1
                self.on_sample(line)
            else:
                break
            self.advance()
        for report in self.reports:
            if report.status == "pending":
                report.status = "lost"
                report.note += " never sent"
        return self.reports

    def advance(self):
        """Every state change that waits on a condition, tried after each event."""
        progress = True
        while progress:
            progress = False
            progress |= self.try_packet()
            progress |= self.try_round_jobs()
            progress |= self.try_dispatch()
            progress |= self.try_link()

    # ------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------

    def on_sample(self, line):
        if not self.valid[line] or self.core_in_reset:
            return
        if self.smp_reset_until is not None and self.edges[line] < self.smp_reset_until:
            return
        self.epoch_i.append(int(self.samples_i[line]))
        self.epoch_q.append(int(self.samples_q[line]))
        n = self.n - 1
        hc = self.hc(n)

        if self.capture_pending is not None and hc == self.capture_pending["start"]:
            self.start_capture(n, self.capture_pending)
            self.capture_pending = None
        if self.capture_running is not None and n == self.capture_running["first"] + search.CAPTURE_SIZE - 1:
            self.push(self.now + self.corner.capture_latency * self.clk, "capture", self.capture_running)

        if self.round is not None:
            self.round_sample(n, hc)

    def start_capture(self, n, request):
        if self.now < self.bank_free or (self.queue and self.buffer is not None):
            raise ModelError("capture at hc %d starts with the bank busy or jobs queued" % self.hc(n))
        self.capture_running = dict(request, first=n, start=self.hc(n))
        self.buffer = None
        self.log("capture starts at n %d hc %d" % (n, self.hc(n)))

    def on_capture(self, capture):
        if self.capture_running is not capture:
            return
        first = capture["first"]
        buffer_i = np.array(self.epoch_i[first:first + search.CAPTURE_SIZE], dtype=np.int64)
        buffer_q = np.array(self.epoch_q[first:first + search.CAPTURE_SIZE], dtype=np.int64)
        power = int((buffer_i * buffer_i + buffer_q * buffer_q).sum())
        self.buffer = (buffer_i, buffer_q, capture["start"], power)
        self.capture_running = None
        self.add_report(RPT_CAPTURE, capture["tag"], [capture["start"], power], "search")
        if capture.get("round") is not None and capture["round"] is self.round:
            self.round.capture_done = True
        self.log("capture complete, B %d P %d" % (capture["start"], power))

    # ------------------------------------------------------------------
    # Search round
    # ------------------------------------------------------------------

    def round_sample(self, n, hc):
        r = self.round
        if r.state == "wait1" and hc % SLOT_SAMPLES == 510:
            r.step1_start = n
            r.psc_slots = self.field(REG_PSC, 0, 4)
            r.psc_shift = self.field(REG_PSC, 8, 4)
            r.psc_excl = self.field(REG_PSC, 16, 6)
            r.state = "step1"
            self.log("step 1 starts at n %d" % n)
        elif r.state == "step1" and n == r.step1_start + SLOT_SAMPLES * r.psc_slots - 1:
            samples_i = np.array(self.epoch_i, dtype=np.int64)
            samples_q = np.array(self.epoch_q, dtype=np.int64)
            accumulated = search.slot_energy(samples_i, samples_q, r.step1_start, r.psc_slots, r.psc_shift)
            r.candidates = search.pick_peaks(accumulated, r.psc_excl)
            if len(r.candidates) < search.CANDIDATES:
                raise ModelError("the peak picker kept only %d candidates" % len(r.candidates))
            r.state = "wait2"
            self.push(self.now + self.corner.pick * self.clk, "pick", r)
        elif r.state == "wait2" and hc % SLOT_SAMPLES == SLOT_SAMPLES - 1:
            r.ssc_frames = self.field(REG_SSC, 0, 4)
            r.ssc_shift = self.field(REG_SSC, 8, 4)
        elif r.state == "wait2" and hc % SLOT_SAMPLES == 0:
            r.step2_start = n
            r.step2_hc = hc
            r.step2_last = search.step2_end(n, [c[0] for c in r.candidates], r.ssc_frames)
            r.capture_at = n + FRAME_SAMPLES * (r.ssc_frames - 1)
            r.state = "step2"
            self.log("step 2 starts at n %d" % n)
        if r.state == "step2":
            if n == r.capture_at or (r.capture_wanted and hc % SLOT_SAMPLES == 0):
                self.round_capture(n)
            if n == r.step2_last:
                r.state = "decode"
                self.push(self.now + self.corner.decode * self.clk, "decode", r)

    def round_capture(self, n):
        r = self.round
        if self.capture_pending is not None or self.capture_running is not None:
            raise ModelError("a CAPTURE packet meets the search round's capture")
        if self.now < self.bank_free or self.queue:
            r.capture_wanted = True
            return
        r.capture_wanted = False
        self.start_capture(n, {"tag": r.tag, "round": r})

    def on_pick(self, r):
        if r is not self.round:
            return
        payload = [(j << 16) | value for j, value in r.candidates]
        self.add_report(RPT_STEP1, r.tag, payload, "search")

    def on_decode(self, r):
        if r is not self.round:
            return
        samples_i = np.array(self.epoch_i, dtype=np.int64)
        samples_q = np.array(self.epoch_q, dtype=np.int64)
        r.hypotheses = []
        payload = []
        for index, (j, _) in enumerate(r.candidates):
            accumulated = search.code_energy(samples_i, samples_q, r.step2_start, r.step2_hc, j,
                                             r.ssc_frames, r.ssc_shift)
            g, s, metric = search.decode(accumulated)
            timing = SLOT_SAMPLES * s + 2 * j
            r.hypotheses.append((metric, index, g, timing))
            payload += [(g << 26) | (s << 22) | timing, metric]
        self.add_report(RPT_STEP2, r.tag, payload, "search")
        if not r.capture_done:
            raise ModelError("search round decodes before its capture has completed")
        order = sorted(r.hypotheses, key=lambda h: (-h[0], h[1]))
        r.jobs_to_enter = [Job("verify", r.tag, group=g, timing=t, hypothesis=index, round=r)
                           for _, index, g, t in order]
        r.jobs_open = len(r.jobs_to_enter)
        r.state = "dwells"

    def try_round_jobs(self):
        r = self.round
        if r is None or not r.jobs_to_enter or self.queue_free() <= 0 or self.core_in_reset:
            return False
        job = r.jobs_to_enter.pop(0)
        job.entered = self.now
        self.queue.append(job)
        return True

    def round_result(self, job):
        r = job.round
        if r is not self.round:
            return
        r.jobs_open -= 1
        if job.kind == "verify" and job.result["verified"]:
            r.verified += 1
            if self.field(REG_PATH, 31, 1):
                slot = self.field(REG_SLOT, 0, 4)
                self.regs[REG_SLOT] = (slot + 1) & 0xF
                window = (job.result["timing"] - self.field(REG_PATH, 16, 8)) % FRAME_SAMPLES
                r.jobs_to_enter.append(Job("path", r.tag, code=job.result["code"], slot=slot, window=window,
                                           hypothesis=job.hypothesis, round=r))
                r.jobs_open += 1
        if r.jobs_open == 0 and not r.jobs_to_enter:
            self.add_report(RPT_DONE, r.tag, [r.verified], "search")
            self.round = None

    # ------------------------------------------------------------------
    # Jobs and the generator bank
    # ------------------------------------------------------------------

    def try_dispatch(self):
        if (self.core_in_reset or not self.queue or self.buffer is None or self.now < self.bank_free
                or self.reserved >= self.corner.fifo_depth or self.capture_running is not None):
            return False
        job = self.queue.pop(0)
        load = self.now + self.corner.dispatch_latency * self.clk
        count = 1 if job.kind == "verify" else search.passes(self.dpg)
        bank_time = count * (self.lpass + self.corner.pass_extra) * self.clk
        total = self.corner.verify_total if job.kind == "verify" else self.corner.path_total
        finish = load + max(bank_time + 20 * self.clk, total * self.clk)
        if job.kind == "verify":
            job.result = search.verification(self.buffer, job.group, job.timing, self.dpg,
                                             self.field(REG_VER, 0, 8))
        else:
            job.result = search.path_search(self.buffer, job.code, job.window, self.dpg,
                                            self.field(REG_PATH, 0, 3), self.field(REG_PATH, 8, 8))
            self.profile_busy.add(job.slot)
        self.bank_free = load + bank_time
        self.reserved += 1
        self.push(self.bank_free, "wake")
        self.push(finish, "result", job)
        self.log("dispatch %s tag %d" % (job.kind, job.tag))
        return True

    def on_result(self, job):
        job.finished = self.now
        result = job.result
        from_round = 1 if job.round is not None else 0
        stamp_words = {5, 6}
        if job.kind == "verify":
            word1 = ((int(result["verified"]) << 31) | (from_round << 30) | (job.hypothesis << 27)
                     | (result["code_index"] << 24) | (result["offset"] << 20) | result["timing"])
            payload = [word1, result["energy"], result["others"], (result["group"] << 16) | result["ecio"],
                       0, 0, (self.dpg << 24) | result["capture_start"]]
            report = self.add_report(RPT_VERIFY, job.tag, payload, "dwell", stamp_words)
        else:
            self.profiles[job.slot] = result["profile"]
            self.profile_busy.discard(job.slot)
            word1 = (from_round << 31) | (job.slot << 27) | (job.hypothesis << 24) | result["window_start"]
            word2 = (result["strongest"] << 24) | (result["paths"] << 16) | result["code"]
            payload = [word1, word2, (result["spread"] << 16) | result["ecio"],
                       (result["floor"] << 16) | result["strongest_value"], 0, 0,
                       (self.dpg << 24) | result["capture_start"]]
            report = self.add_report(RPT_PATH, job.tag, payload, "dwell", stamp_words)
        report.job = job
        if job.round is not None:
            self.round_result(job)

    # ------------------------------------------------------------------
    # Report link
    # ------------------------------------------------------------------

    def add_report(self, kind, tag, payload, source, not_compared=(), note=""):
        report = Report(kind, tag, list(payload), source, self.now + self.corner.report_latency * self.clk,
                        set(not_compared), note=note)
        self.reports.append(report)
        self.sources[source].append(report)
        if report.ready > self.now:
            self.push(report.ready, "wake")
        return report

    def on_wake(self):
        pass

    def tready_at(self, t):
        """The first cycle at or after t with m_axis_tready high."""
        moved = True
        while moved:
            moved = False
            for low, high in self.tready_low:
                if low <= t < high:
                    t = high
                    moved = True
        return t

    def try_link(self):
        if self.link is not None or self.core_in_reset:
            return False
        for name in SOURCES:
            waiting = self.sources[name]
            if waiting and waiting[0].ready <= self.now:
                report = waiting.pop(0)
                report.start = self.now
                t = self.now
                for _ in report.words:
                    t = self.tready_at(t) + self.clk
                report.end = t
                self.link = report
                self.push(t, "sent", report)
                return True
        return False

    def find_report(self, header, occurrence):
        found = [r for r in self.reports if r.header == header]
        return found[occurrence] if occurrence < len(found) else None

    def on_sent(self, report):
        report.status = "sent"
        self.link = None
        if report.source == "dwell":
            self.reserved -= 1

    # ------------------------------------------------------------------
    # Configuration link
    # ------------------------------------------------------------------

    def try_packet(self):
        """Moves the bench's current packet on as far as it can go."""
        if self.packet_index >= len(self.packets):
            return False
        packet = self.packets[self.packet_index]
        state = self.packet_state
        if state is None:
            start = max(self.edge(packet.gate) + self.corner.packet_latency, self.last_packet_done + self.clk)
            if packet.after is not None:
                report = self.find_report(*packet.after)
                if report is None or report.status != "sent":
                    return False
                start = max(start, report.end + self.corner.packet_latency)
            self.packet_state = state = {"start": start, "header": None, "accepted": False}
            self.push(start, "wake")
        if state["accepted"]:
            return False
        if self.core_in_reset or self.now < self.core_ready:
            return False
        if state["header"] is None:
            if self.now < state["start"]:
                return False
            state["header"] = self.now
            state["last"] = self.now + (len(packet.words) - 1) * self.clk
            self.push(state["last"], "wake")
            return True
        if self.now < state["last"]:
            return False
        action = self.check_packet(packet)
        if not self.can_accept(action):
            return False
        state["accepted"] = True
        if action[0] == 0 and action[1] in (OP_VERIFY, OP_PATH):
            self.claimed += 1
        self.push(self.now + self.corner.accept_latency * self.clk, "accept", packet, action)
        self.last_packet_done = self.now
        self.packet_index += 1
        self.packet_state = None
        return True

    def on_accept(self, packet, action):
        self.execute(packet, action)

    def check_packet(self, packet):
        """(error code, opcode, tag) with code 0 for a packet that executes."""
        header = packet.words[0]
        opcode = header >> 24
        length = (header >> 16) & 0xFF
        tag = header & 0xFFFF
        payload = packet.words[1:]
        if opcode != OP_WRITE and opcode not in OP_LENGTH:
            return 1, opcode, tag
        if opcode == OP_WRITE:
            if length < 2:
                return 2, opcode, tag
        elif length != OP_LENGTH[opcode]:
            return 2, opcode, tag
        if len(payload) < length:
            return 3, opcode, tag
        if len(payload) > length:
            return 4, opcode, tag
        if opcode == OP_WRITE:
            address = payload[0] & 0xFF
            if length - 1 > 16 or address + length - 2 > 0x0F:
                return 5, opcode, tag
        elif opcode == OP_READ:
            address = payload[0] & 0xFF
            count = (payload[0] >> 8) & 0x1F
            if count == 0 or count > 16 or address + count - 1 > 0x0F:
                return 5, opcode, tag
        elif opcode in (OP_CAPTURE, OP_VERIFY):
            if payload[0] & 0x1FFFF >= FRAME_SAMPLES:
                return 5, opcode, tag
        elif opcode == OP_PATH:
            if payload[1] & 0x1FFFF >= FRAME_SAMPLES:
                return 5, opcode, tag
        if opcode == OP_SEARCH and self.round is not None:
            return 6, opcode, tag
        if opcode in (OP_VERIFY, OP_PATH) and self.queue_free() <= 0 and not self.queue_can_drain():
            return 7, opcode, tag
        return 0, opcode, tag

    def queue_can_drain(self):
        """A full queue drains only on a valid capture or one that is still to come."""
        return (self.buffer is not None or self.capture_pending is not None or self.capture_running is not None
                or self.round is not None)

    def can_accept(self, action):
        code, opcode, _ = action
        if code or opcode == OP_READ:
            return len(self.sources["config"]) < self.corner.config_depth
        if opcode == OP_PROFILE:
            return not self.sources["profile"]
        if opcode in (OP_VERIFY, OP_PATH):
            return self.queue_free() > 0
        if opcode == OP_CAPTURE:
            return self.capture_pending is None
        return True

    def execute(self, packet, action):
        code, opcode, tag = action
        payload = packet.words[1:]
        if code:
            self.add_report(RPT_ERROR, tag, [(opcode << 8) | code], "config")
            self.log("error %d on opcode %02x tag %d %s" % (code, opcode, tag, packet.note))
            return
        self.log("packet %02x tag %d %s" % (opcode, tag, packet.note))
        if opcode == OP_WRITE:
            address = payload[0] & 0xFF
            for offset, value in enumerate(payload[1:]):
                self.write_register(address + offset, value)
            self.writes.append((self.now, tag))
        elif opcode == OP_READ:
            address = payload[0] & 0xFF
            count = (payload[0] >> 8) & 0x1F
            values = [self.read_register(address + k) for k in range(count)]
            hidden = {1 + k for k in range(count) if address + k == REG_TIME}
            self.add_report(RPT_REG_DATA, tag, values, "config", hidden)
        elif opcode == OP_SEARCH:
            self.round = Round(tag)
        elif opcode == OP_ABORT:
            # A running host capture completes. The round's own stops with the
            # round and leaves no valid capture.
            running = self.capture_running
            if running is not None and running.get("round") is not None:
                self.capture_running = None
                self.log("round's capture stopped by ABORT")
            self.round = None
            self.capture_pending = None
            self.queue = []
        elif opcode == OP_CAPTURE:
            self.capture_pending = {"start": payload[0] & 0x1FFFF, "tag": tag}
        elif opcode == OP_VERIFY:
            self.claimed -= 1
            self.queue.append(Job("verify", tag, group=(payload[0] >> 17) & 0x3F, timing=payload[0] & 0x1FFFF))
        elif opcode == OP_PATH:
            self.claimed -= 1
            self.queue.append(Job("path", tag, code=payload[0] & 0x1FFF, slot=(payload[0] >> 16) & 0xF,
                                  window=payload[1] & 0x1FFFF))
        elif opcode == OP_PROFILE:
            slot = payload[0] & 0xF
            if slot in self.profile_busy:
                raise ModelError("PROFILE of slot %d while a path search writes it" % slot)
            profile = self.profiles.get(slot)
            if profile is None:
                words = [0] * 64
                hidden = set(range(2, 66))
            else:
                words = [profile[2 * w] | (profile[2 * w + 1] << 16) for w in range(64)]
                hidden = set()
            self.add_report(RPT_PROFILE, tag, [slot] + words, "profile", hidden)

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_BUILD:
            return self.dpg
        if address == REG_STATUS:
            return self.status()
        if address == REG_TIME:
            return self.hc(self.n)
        return self.regs.get(address, 0)

    def write_register(self, address, value):
        if address == REG_STATUS:
            self.regs[REG_STATUS] &= ~(value & (STATUS_OVERFLOW | STATUS_RESTART))
            return
        if address not in WRITE_MASKS:
            return
        value &= WRITE_MASKS[address]
        if address == REG_PSC and value & 0xF == 0:
            value |= 1
        if address == REG_SSC:
            frames = value & 0xF
            value = (value & ~0xF) | min(max(frames, 1), 8)
        self.regs[address] = value

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def cut_link(self, note):
        """Outcome of rst_n for every report that has not left yet."""
        margin = 8 * self.clk
        for report in self.reports:
            if report.status == "sent" and report.end is not None and report.end > self.now - margin:
                report.status = "optional"
                report.note += " sent just before %s" % note
        if self.link is not None:
            self.link.status = "cut"
            self.link.note += " cut by %s" % note
        for name in SOURCES:
            for report in self.sources[name]:
                report.status = "lost"
                report.note += " lost at %s" % note
        self.link = None

    def on_rst_assert(self, release, with_smp):
        self.log("rst_n asserted")
        self.cut_link("rst_n")
        self.generation += 1
        self.reset_core()
        self.core_in_reset = True
        self.smp_reset_until = max(self.smp_reset_until or 0, release + 2 * self.smp)
        state = self.packet_state
        if state is not None and state["header"] is not None and not state["accepted"]:
            self.log("packet %d cut, restarted after the reset" % self.packet_index)
            state["header"] = None
            state["start"] = release
        self.push(release, "rst_release", with_smp)

    def on_rst_release(self, with_smp):
        self.core_in_reset = False
        self.core_ready = self.now + self.corner.release_latency * self.clk
        self.push(self.core_ready, "wake")
        if with_smp:
            report = self.add_report(RPT_STATUS, 0, [STATUS_RESTART], "search", note="restart after both resets")
            report.status = "optional"
            self.sources["search"].remove(report)

    def on_smp_rst_assert(self, release):
        self.log("smp_rst_n asserted")
        self.smp_reset_until = max(self.smp_reset_until or 0, release + 2 * self.smp)
        self.epoch_i = []
        self.epoch_q = []
        self.push(self.now + self.corner.restart_latency * self.clk, "restart")

    def on_restart(self):
        self.log("restart")
        self.round = None
        self.capture_pending = None
        self.capture_running = None
        self.queue = []
        self.buffer = None
        self.regs[REG_STATUS] |= STATUS_RESTART
        self.add_report(RPT_STATUS, 0, [self.status()], "search")


# --------------------------------------------------------------------------
# Corners merged
# --------------------------------------------------------------------------

def compared_key(report):
    return tuple(w if i not in report.not_compared else None for i, w in enumerate(report.words))


def expected_reports(samples, packets, events, desp_per_gen, smp=SMP, clk=CLK):
    """Reports that the RTL must send, the same at both timing corners.

    Returns the early corner's reports in the order sent, each with its status
    merged over the corners: sent (required) or optional. Raises ModelError if
    the corners disagree on a required report.
    """
    runs = []
    for corner in corners(desp_per_gen, smp, clk):
        model = Srch(samples, packets, events, desp_per_gen, corner, smp, clk)
        runs.append((model, model.run()))

    by_header = []
    for model, reports in runs:
        groups = {}
        for report in reports:
            groups.setdefault(report.header, []).append(report)
        by_header.append(groups)

    headers = set(by_header[0]) | set(by_header[1])
    merged = []
    for header in headers:
        early = by_header[0].get(header, [])
        late = by_header[1].get(header, [])
        early_kept = [r for r in early if r.status != "lost"]
        late_kept = [r for r in late if r.status != "lost"]
        if len(early_kept) != len(late_kept):
            raise ModelError("corners disagree on the number of reports with header %08x: %d and %d"
                             % (header, len(early_kept), len(late_kept)))
        for a, b in zip(early_kept, late_kept):
            if compared_key(a) != compared_key(b):
                raise ModelError("corners disagree on a report with header %08x:\n %s\n %s"
                                 % (header, [hex(w) for w in a.words], [hex(w) for w in b.words]))
            required = a.status == "sent" and b.status == "sent"
            merged.append((a, required))

    def order(item):
        report = item[0]
        return report.start if report.start is not None else report.ready

    merged.sort(key=order)
    return merged, runs
