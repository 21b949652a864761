#!/usr/bin/env python3
# ==========================================================================
# make_cases.py : writes the testbench cases of tests/cases
# ==========================================================================

import argparse
import math
import pathlib
import sys
import textwrap

import numpy as np

import downlink as dl
import search
import srch
from srch import CLK, SMP
from tables import FRAME_SAMPLES, SLOT_SAMPLES

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

GAP_AFTER_RESET = 30
CAPTURE_START = 200
HOLDING_VERIFIES = 6
SEARCH_SMP = 112.0

# clk period of the cases being written (--period-ns)
period = CLK

# Lines before the second SEARCH of reset_pick and the phase of its reset, by
# clk period. Each pair was read from a probe of the RTL with the peak
# picker's state left without reset: at 13.333 ns in the fourth mutant run
# record (section 2), and at 11.111 ns on the base revision as the only phase
# from 180 to 220 at which the testbench then fails. The registered stream
# links of the 90 MHz grade moved that phase from 197 to 198. Both pairs date
# from when the scheduler started step 1 at the SEARCH. Step 1 now starts with
# the sample at hc 510, at least 510 samples after the release, so no pair can
# make a stale pick end step 1 (fifth mutant run record), and the case keeps
# its figures as a reset during a pick.
PICK_TIMING = {13.333: (300, 198), 11.111: (245, 198)}


def lines(clk_cycles, smp=SMP):
    return int(math.ceil(clk_cycles * period / smp))


def clk_cycles(line_count, smp=SMP):
    return int(line_count * smp / period)


def held_cycles(cycles):
    """clk cycles at the case period that last at least as long as cycles at 13.333 ns.

    The small offset keeps float error from adding a cycle at 13.333 ns itself.
    """
    return int(math.ceil(cycles * CLK / period - 1e-9))


def next_sample(n, offset):
    """First sample from n on at offset within its time-base slot."""
    return n + (offset - n) % SLOT_SAMPLES


def header(opcode, length, tag):
    return (opcode << 24) | (length << 16) | tag


# --------------------------------------------------------------------------
# Case builder
# --------------------------------------------------------------------------

class Case:
    def __init__(self, name, dpg, seed, title, smp=SMP):
        self.name = name
        self.smp = smp
        self.dpg = dpg
        self.title = title
        self.seed = seed
        self.valid = []
        self.samples_i = []
        self.samples_q = []
        self.packets = []
        self.events = []
        self.tag = 0
        self.chunk = 0
        self.cells = []
        self.noise = 0.0
        self.segment_n = 0
        self.tail_cycles = 0
        self.segment_line = 0

    # sample stream

    @property
    def line(self):
        return len(self.valid)

    @property
    def n(self):
        """Time base of the next valid sample in the current segment."""
        return self.segment_n

    def segment(self, cells, noise):
        """A new downlink whose time base starts at 0 with its first sample."""
        self.cells = cells
        self.noise = noise
        self.segment_n = 0
        self.segment_line = self.line

    def samples(self, count):
        if count <= 0:
            return
        self.chunk += 1
        samples_i, samples_q = dl.samples(self.cells, count, self.noise, self.seed * 1000 + self.chunk,
                                          first=self.segment_n)
        self.valid += [1] * count
        self.samples_i += samples_i.tolist()
        self.samples_q += samples_q.tolist()
        self.segment_n += count

    def samples_to(self, n):
        self.samples(n - self.segment_n)

    def truncate(self, n):
        """Ends the stream after sample n of the segment, keeping the noise before it."""
        self.require(n <= self.segment_n, "truncated past the end of the stream")
        line = self.segment_line
        kept = 0
        while kept < n:
            kept += self.valid[line]
            line += 1
        del self.valid[line:], self.samples_i[line:], self.samples_q[line:]
        self.segment_n = n

    def idle(self, count):
        self.valid += [0] * count
        self.samples_i += [0] * count
        self.samples_q += [0] * count

    def gappy_samples(self, count, rng, longest=40):
        """count valid samples broken by runs of smp_valid low."""
        while count > 0:
            run = min(count, int(rng.integers(1, 700)))
            self.samples(run)
            count -= run
            if count:
                self.idle(int(rng.integers(1, longest + 1)))

    # packets and events

    def next_tag(self):
        self.tag += 1
        return self.tag

    def send(self, words, note="", gate=None, after=None):
        gate = self.line if gate is None else gate
        self.packets.append(srch.Packet(gate, list(words), note, after))
        return words[0] & 0xFFFF

    def write(self, address, values, note="WRITE", after=None):
        tag = self.next_tag()
        return self.send([header(srch.OP_WRITE, 1 + len(values), tag), address] + list(values), note, after=after)

    def read(self, address, count, note="READ", after=None):
        tag = self.next_tag()
        return self.send([header(srch.OP_READ, 1, tag), (count << 8) | address], note, after=after)

    def search_round(self, note="SEARCH"):
        return self.send([header(srch.OP_SEARCH, 0, self.next_tag())], note)

    def abort(self, note="ABORT", after=None):
        return self.send([header(srch.OP_ABORT, 0, self.next_tag())], note, after=after)

    def capture(self, start, note="CAPTURE", gate=None):
        return self.send([header(srch.OP_CAPTURE, 1, self.next_tag()), start], note, gate)

    def verify(self, group, timing, note="VERIFY", after=None):
        return self.send([header(srch.OP_VERIFY, 1, self.next_tag()), (group << 17) | timing], note, after=after)

    def path(self, code, slot, window, note="PATH", after=None):
        tag = self.next_tag()
        return self.send([header(srch.OP_PATH, 2, tag), (slot << 16) | code, window], note, after=after)

    def profile(self, slot, note="PROFILE", after=None):
        return self.send([header(srch.OP_PROFILE, 1, self.next_tag()), slot], note, after=after)

    def event(self, code, length, phase=0):
        self.events.append(srch.Event(self.line, code, length, phase))

    def reset(self, code, length, phase=0):
        """A reset event at the next line, then smp_valid low past its release.

        An rst_n length is given in clk cycles at 13.333 ns and held as time,
        because the resets have minimum low times in ns.
        """
        if code in (1, 3, 6):
            length = held_cycles(length)
        self.event(code, length, phase)
        hold = {1: 1, 2: length, 3: length, 6: 1}[code]
        self.idle(hold + GAP_AFTER_RESET)

    # model run

    def arrays(self):
        return (np.array(self.valid, dtype=bool), np.array(self.samples_i, dtype=np.int64),
                np.array(self.samples_q, dtype=np.int64))

    def run(self):
        self.merged, self.runs = srch.expected_reports(self.arrays(), self.packets, self.events, self.dpg, self.smp,
                                                         period)
        return self.merged

    def finish(self):
        """Runs the model and measures the late corner's work past the last sample.

        The stream ends where the builder left it, because dwells and reports
        need no samples. The bench waits the measured time for them.
        """
        self.run()
        for model, _ in self.runs:
            r = model.round
            self.require(r is None or r.state not in ("wait1", "step1", "wait2", "step2"),
                         "%s corner: the round still waits for samples at the end" % model.corner.name)
            self.require(model.capture_pending is None and model.capture_running is None,
                         "%s corner: a capture still waits for samples at the end" % model.corner.name)
        late = self.runs[1][0]
        last = max([r.end for r in late.reports if r.end is not None] + [late.now])
        self.tail_cycles = max(0, int(math.ceil((last - late.edge(self.line - 1)) / period)))
        return self.merged

    def ready_lines(self, kind, tag):
        """Line at which each corner has the first report of a type and tag ready."""
        found = []
        for corner in srch.corners(self.dpg, self.smp, period):
            model = srch.Srch(self.arrays(), self.packets, self.events, self.dpg, corner, self.smp, period)
            report = next(r for r in model.run() if r.kind == kind and r.tag == tag)
            found.append((report.ready - srch.FIRST_EDGE) / self.smp)
        return found

    def expected_index(self, header, occurrence):
        """Index in expected.hex of a required report, by header and occurrence."""
        seen = 0
        for index, (report, required) in enumerate(self.merged):
            if report.header == header:
                if seen == occurrence:
                    self.require(required, "a packet waits for an optional report")
                    return index
                seen += 1
        raise srch.ModelError("%s: no report %08x number %d to wait for" % (self.name, header, occurrence))

    def round_results(self, tag, runs=None):
        """Per corner, the round's jobs that completed, in order of completion."""
        if runs is None:
            runs = [srch.Srch(self.arrays(), self.packets, self.events, self.dpg, corner, self.smp, period)
                    for corner in srch.corners(self.dpg, self.smp, period)]
            for model in runs:
                model.run()
        found = []
        for model in runs:
            jobs = [r.job for r in model.reports if r.job is not None and r.job.round is not None
                    and r.job.tag == tag]
            found.append(sorted(jobs, key=lambda job: job.finished))
        return found

    def results(self, kind):
        """Early-corner results of dwell reports of one type, in order sent."""
        return [r for r, _ in self.merged if r.kind == kind]

    def require(self, condition, text):
        if not condition:
            raise srch.ModelError("%s: %s" % (self.name, text))

    # files

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        sample_lines = ["%03x" % ((v << 8) | ((i & 0xF) << 4) | (q & 0xF))
                        for v, i, q in zip(self.valid, self.samples_i, self.samples_q)]
        packet_lines = []
        for packet in self.packets:
            gate = packet.gate
            if packet.after is not None:
                gate = self.expected_index(*packet.after) | (1 << 23)
            for k, word in enumerate(packet.words):
                last = 1 if k == len(packet.words) - 1 else 0
                packet_lines.append("%016x" % ((gate << 40) | (last << 32) | word))
        expected_lines = []
        for report, required in self.merged:
            words = report.words
            for k, word in enumerate(words):
                flags = (1 if k == len(words) - 1 else 0)
                flags |= 2 if k in report.not_compared else 0
                flags |= 0 if required else 4
                value = 0 if k in report.not_compared else word
                expected_lines.append("%010x" % ((flags << 32) | value))
        event_lines = ["%016x" % ((e.index << 40) | (e.code << 32) | ((e.phase & 0xFF) << 24) | e.length)
                       for e in self.events]
        params = [len(sample_lines), len(packet_lines), len(expected_lines), len(event_lines), self.dpg,
                  self.tail_cycles, int(round(self.smp * 1000)), 0]
        for name, content in (("params.hex", ["%08x" % p for p in params]), ("samples.hex", sample_lines),
                              ("packets.hex", packet_lines), ("expected.hex", expected_lines),
                              ("events.hex", event_lines)):
            (folder / name).write_text("".join(line + "\n" for line in content))

    def print_trace(self):
        for run, _ in self.runs:
            print("  %s corner" % run.corner.name)
            for time, text in run.trace:
                print("  %10.1f  %s" % ((time - srch.FIRST_EDGE) / self.smp, text))
        print("  reports")
        for report, required in self.merged:
            print("  %10.1f  %02x tag %d %s %s" % (((report.start or report.ready) - srch.FIRST_EDGE) / self.smp,
                                                report.kind, report.tag, report.status if required else "optional",
                                                report.note.strip()))

    def summary(self):
        optional = [r for r, required in self.merged if not required]
        return {
            "lines": self.line,
            "packets": len(self.packets),
            "reports": len(self.merged),
            "optional": len(optional),
            "events": len(self.events),
        }


REPORT_LENGTH = {srch.RPT_VERIFY: 7, srch.RPT_PATH: 7, srch.RPT_CAPTURE: 2, srch.RPT_STEP1: 8, srch.RPT_STEP2: 16,
                 srch.RPT_DONE: 1, srch.RPT_STATUS: 1, srch.RPT_ERROR: 1, srch.RPT_PROFILE: 65}


def report(kind, tag, occurrence=0):
    """A report to wait for: its header and its place among reports with that header."""
    return (kind << 24) | (REPORT_LENGTH[kind] << 16) | tag, occurrence


def late_dwell_lines(dpg, kind, smp=SMP):
    return lines(2300 if kind == "verify" else 4500 * 8 // dpg, smp)


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def workload(dpg):
    case = Case("workload", dpg, 11, "Back-to-back verification and path search")
    cells = [
        dl.Cell(137, 23456, [dl.Path(0, 1.0), dl.Path(9, 0.5, 1.3)], cpich=0.55, psc=0.5, ssc=0.5,
                data=0.6, data_seed=21),
        dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5, data=0.4, data_seed=22),
        dl.Cell(45, 51277, [dl.Path(0, 1.0), dl.Path(3, 0.7, 2.0), dl.Path(20, 0.4, 4.0)], cpich=0.45,
                psc=0.4, ssc=0.4),
        dl.Cell(402, 70000, cpich=0.5, psc=0.4, ssc=0.4, data=0.5, data_seed=24),
    ]
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)

    # Jobs queued during the capture
    path_tags = []
    for slot, cell in enumerate(cells):
        case.verify(cell.group, cell.timing)
        path_tags.append(case.path(cell.code, slot, (cell.timing - 32) % FRAME_SAMPLES))
    done = CAPTURE_START + search.CAPTURE_SIZE
    busy = 4 * late_dwell_lines(dpg, "verify") + 4 * late_dwell_lines(dpg, "path")
    case.samples_to(done + busy + 60)
    case.truncate(done + 20)
    for slot, tag in enumerate(path_tags):
        case.profile(slot, after=report(srch.RPT_PATH, tag))
    case.finish()

    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 4 and all(r.job.result["verified"] for r in verified), "a cell failed")
    case.require(all(r.job.result["code"] == c.code and r.job.result["timing"] == c.timing
                     for r, c in zip(verified, cells)), "a cell verified at the wrong code or timing")
    return case


def search_case(dpg, slot_window=True):
    case = Case("search", dpg, 12, "Round aborted while it verifies, then a whole round", SEARCH_SMP)
    strong = dl.Cell(221, 30718, [dl.Path(0, 1.0), dl.Path(4, 0.8, 1.1), dl.Path(11, 0.6, 2.5),
                                  dl.Path(23, 0.5, 4.0)], cpich=0.6, psc=1.0, ssc=1.0, data=0.4, data_seed=31)
    cells = [
        strong,
        dl.Cell(58, 30718 + 2 * 40, cpich=0.45, psc=0.8, ssc=0.8, data_seed=32),
        dl.Cell(390, 4001, cpich=0.45, psc=0.8, ssc=0.8, data=0.3, data_seed=33),
        dl.Cell(9, 61950, cpich=0.45, psc=0.8, ssc=0.8, data_seed=34),
    ]
    case.segment(cells, noise=1.2)
    case.write(srch.REG_PSC, [0x00100601])
    case.write(srch.REG_SSC, [0x00000701])
    case.samples(400)
    aborted_tag = case.search_round("SEARCH aborted while it verifies")

    # First round: step 1 at n = 510, step 2 and its capture from n = 10,240
    first_step2_end = 10240 + SLOT_SAMPLES * 14 + 2 * 2559 + 511
    case.samples_to(first_step2_end + lines(120000, case.smp) + 100)
    decoded_early, decoded_late = case.ready_lines(srch.RPT_STEP2, aborted_tag)

    # A capture across the decode of both corners holds the first dwell until
    # it completes, so that the ABORT and the stall below meet the same dwell
    # at every corner.
    capture_end = int(decoded_late) + 400
    capture_start = capture_end - search.CAPTURE_SIZE
    capture_gate = capture_start - FRAME_SAMPLES + 100
    case.require(capture_start < decoded_early - 300, "capture does not cover the decode")
    case.require(capture_gate > 10240 + search.CAPTURE_SIZE, "CAPTURE sent before the round's own")
    case.capture(capture_start % FRAME_SAMPLES, "CAPTURE across the decode", capture_gate)

    # ABORT during the first dwell, then the next round
    case.samples_to(capture_end + 60)
    case.abort("ABORT while the first dwell runs")

    # A SEARCH right behind the ABORT can still meet the round (code 6)
    case.samples(5)
    search_tag = case.search_round()
    step1 = next_sample(case.line + 2, 510)
    step2 = next_sample(step1 + SLOT_SAMPLES, 0)
    step2_end = step2 + SLOT_SAMPLES * 14 + 2 * 2559 + 511
    decoded = step2_end + lines(120000, case.smp) + 150

    # Report link low from before the dwell's result until the next round has
    # decoded, so that the aborted round's report waits with the next round's
    # step reports
    case.samples_to(capture_end + 80)
    case.event(5, clk_cycles(decoded - case.line, case.smp))

    # The tail is sized for four despreaders per generator, the slowest path
    # search, because the noise of a chunk depends on its length and the
    # second round must see the same samples at every DESP_PER_GEN.
    dwells = 8 * late_dwell_lines(4, "verify", case.smp) + len(cells) * late_dwell_lines(4, "path", case.smp)
    case.samples_to(decoded + dwells + 100)
    case.truncate(step2_end + 20)

    # Queue held full from after the second verified result, then SLOT written.
    # The packets are gated back into the stream, which keeps the second
    # round's samples as they were.
    slot_tag = None
    if slot_window:
        second = [results[1].finished for results in case.round_results(search_tag)]
        gate = int((max(second) - srch.FIRST_EDGE) / case.smp) + 20
        for _ in range(HOLDING_VERIFIES):
            case.send([header(srch.OP_VERIFY, 1, case.next_tag()), (strong.group << 17) | strong.timing],
                      "VERIFY that holds the queue full", gate)
        slot_tag = case.send([header(srch.OP_WRITE, 2, case.next_tag()), srch.REG_SLOT, 9],
                             "WRITE of SLOT before the held path searches enter", gate)
        case.read(srch.REG_SLOT, 1, "READ of SLOT after the round",
                  after=report(srch.RPT_DONE, search_tag))
    case.finish()

    done = case.results(srch.RPT_DONE)
    case.require([r.tag for r in done] == [search_tag], "DONE tags %s" % [r.tag for r in done])
    found = {(r.job.result["code"], r.job.result["timing"]) for r in case.results(srch.RPT_VERIFY)
             if r.tag == search_tag and r.job.result["verified"]}
    case.require(all((c.code, c.timing) in found for c in cells), "not every cell found: %s" % sorted(found))

    aborted = [r for r, _ in case.merged if r.tag == aborted_tag and r.kind in (srch.RPT_VERIFY, srch.RPT_PATH)]
    case.require([r.kind for r in aborted] == [srch.RPT_VERIFY], "aborted round sent %s" % aborted)
    case.require(aborted[0].job.result["verified"], "the dwell in progress at the ABORT did not verify")
    for model, reports in case.runs:
        held = next(r for r in reports if r.tag == aborted_tag and r.kind == srch.RPT_VERIFY)
        step2_report = next(r for r in reports if r.tag == search_tag and r.kind == srch.RPT_STEP2)
        case.require(held.end > step2_report.ready,
                     "%s corner: the aborted round's report leaves before the STEP2" % model.corner.name)
    if slot_tag is not None:
        for model, _ in case.runs:
            written = next(t for t, tag in model.writes if tag == slot_tag)
            results = case.round_results(search_tag, [model])[0]
            verified = [job for job in results if job.kind == "verify" and job.result["verified"]]
            paths = [job for job in results if job.kind == "path"]
            case.require(all(job.finished < written for job in verified),
                         "%s corner: a verified result after the WRITE of SLOT" % model.corner.name)
            if model.corner.name == "late":
                case.require(paths[-1].entered > written, "late corner: every path search entered before "
                             "the WRITE of SLOT")
    return case


def window(dpg):
    case = Case("window", dpg, 13, "Every delay-window position")
    comb = dl.Cell(77, 40000, [dl.Path(8 * k, 1.0, 0.7 * k) for k in range(16)], cpich=0.35, psc=0.1,
                   ssc=0.1)
    single = dl.Cell(460, 12345, cpich=0.5, psc=0.3, ssc=0.3, data=0.3, data_seed=41)
    other = dl.Cell(203, 12345 + 300, [dl.Path(0, 1.0), dl.Path(7, 0.6, 2.0)], cpich=0.3, psc=0.3, ssc=0.3)
    case.segment([comb, single, other], noise=0.7)
    case.samples(20)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)

    # Comb cell, one path every 8 positions, window shifted by 0 to 7
    path_tags = []
    for shift in range(8):
        path_tags.append(case.path(comb.code, len(path_tags), (comb.timing - shift) % FRAME_SAMPLES))
    for position in (0, 63, 64, 127):
        path_tags.append(case.path(single.code, len(path_tags), (single.timing - position) % FRAME_SAMPLES))
    done = CAPTURE_START + search.CAPTURE_SIZE
    case.samples_to(done + 12 * late_dwell_lines(dpg, "path") + 60)
    case.truncate(done + 20)

    # Each profile is read back once its PATH report has arrived, while the
    # later path searches still write theirs.
    for slot, tag in enumerate(path_tags):
        case.profile(slot, after=report(srch.RPT_PATH, tag))
    case.finish()

    paths = case.results(srch.RPT_PATH)
    covered = set()
    for r in paths[:8]:
        covered |= set(r.job.result["detected"])
    case.require(covered == set(range(128)), "positions not covered: %s" % sorted(set(range(128)) - covered))
    strongest = [r.job.result["strongest"] for r in paths[8:]]
    case.require(strongest == [0, 63, 64, 127], "single path at %s" % strongest)
    return case


def frame_edge(dpg):
    case = Case("frame_edge", dpg, 14, "Frame boundaries inside dwells and timing wrap")
    B = CAPTURE_START
    cells = [
        dl.Cell(100, B + 1000, cpich=0.5, psc=0.3, ssc=0.3),              # frame starts in the V dwell
        dl.Cell(251, B + 2500, cpich=0.5, psc=0.3, ssc=0.3),              # frame starts in the P dwell
        dl.Cell(333, 76796, cpich=0.5, psc=0.3, ssc=0.3, data=0.3),       # timing just below the wrap
        dl.Cell(17, 2, cpich=0.5, psc=0.3, ssc=0.3),                      # T - DESP_PER_GEN / 2 wraps
        dl.Cell(480, 2 * SLOT_SAMPLES - 1, cpich=0.5, psc=0.3, ssc=0.3),  # one half-chip before a slot
        dl.Cell(390, B + 1534, cpich=0.5, psc=0.3, ssc=0.3),              # first boundary 254 chips in
        dl.Cell(420, B + 3195, cpich=0.5, psc=0.3, ssc=0.3),              # path at 125, boundary 255 chips in
    ]
    case.segment(cells, noise=1.2)
    case.samples(20)
    case.capture(B)
    case.samples_to(B + 200)

    for cell in cells:
        case.verify(cell.group, cell.timing)
    windows = [
        (cells[1], (cells[1].timing - 32) % FRAME_SAMPLES),
        (cells[0], (cells[0].timing - 100) % FRAME_SAMPLES),
        (cells[2], FRAME_SAMPLES - 128),                                   # W + 127 at the wrap
        (cells[3], (cells[3].timing - 60) % FRAME_SAMPLES),                # window wraps through 0
        (cells[6], (cells[6].timing - 125) % FRAME_SAMPLES),               # last symbol near the buffer end
    ]
    for slot, (cell, start) in enumerate(windows):
        case.path(cell.code, slot, start)
    done = B + search.CAPTURE_SIZE
    case.samples_to(done + 7 * late_dwell_lines(dpg, "verify") + 5 * late_dwell_lines(dpg, "path") + 60)
    case.truncate(done + 20)
    case.finish()

    verified = case.results(srch.RPT_VERIFY)
    case.require(all(r.job.result["verified"] and r.job.result["timing"] == c.timing
                     for r, c in zip(verified, cells)), "a cell failed verification")
    strongest = [r.job.result["strongest"] for r in case.results(srch.RPT_PATH)]
    case.require(strongest == [32, 100, 124, 60, 125], "path positions %s" % strongest)
    return case


def reset_core(dpg):
    case = Case("reset_core", dpg, 15, "rst_n alone in mid-traffic")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=51),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]
    case.segment(cells, noise=1.4)
    case.samples(10)
    case.write(srch.REG_VER, [0x30, 0x80204003])
    case.read(srch.REG_VER, 2)
    case.samples(10)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)
    case.verify(cells[0].group, cells[0].timing, "VERIFY lost to rst_n while running")
    case.path(cells[1].code, 2, (cells[1].timing - 32) % FRAME_SAMPLES, "PATH lost to rst_n in the queue")

    # rst_n during the first dwell, with a CAPTURE held on its last word
    done = CAPTURE_START + search.CAPTURE_SIZE
    case.samples_to(done + 40)
    case.capture(6000, "CAPTURE pending, lost to rst_n")
    case.samples(1)
    case.capture(100, "CAPTURE held behind the pending one, cut by rst_n and sent again")
    case.samples_to(done + 80)
    case.reset(1, 3, 5)

    # After the reset, defaults and a capture that completes
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.read(srch.REG_PSC, 6, "READ of the defaults after rst_n")
    case.samples_to(100 + 200)
    case.verify(cells[0].group, cells[0].timing)
    case.path(cells[0].code, 3, (cells[0].timing - 32) % FRAME_SAMPLES)
    done = 100 + search.CAPTURE_SIZE
    case.samples_to(done + late_dwell_lines(dpg, "verify") + late_dwell_lines(dpg, "path") + 40)
    case.profile(3)
    case.samples(40)

    # rst_n while a PROFILE report is on m_axis. The stall is held as time,
    # because the reset that cuts the report comes a number of lines later.
    low = held_cycles(400)
    case.event(5, low)
    case.samples(2)
    case.profile(3, "PROFILE cut on m_axis by rst_n")
    case.samples(42)
    case.reset(1, 3, 0)
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.read(srch.REG_ID, 9, "READ after the second rst_n")
    case.samples(20)
    case.finish()

    kinds = [r.kind for r, required in case.merged if required]
    case.require(kinds.count(srch.RPT_VERIFY) == 1 and kinds.count(srch.RPT_PATH) == 1, "lost dwells reported")
    cut = [r for r, required in case.merged if not required]
    case.require(len(cut) == 1 and cut[0].kind == srch.RPT_PROFILE, "PROFILE not cut")
    return case


def reset_smp(dpg):
    case = Case("reset_smp", dpg, 16, "smp_rst_n alone at every FIFO pointer")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=61),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]
    pointers = []

    def samples_to_pointer(value, after=0):
        """Samples so that the pointer is value, after more samples to come."""
        case.samples(8 + (value - after - case.n) % 8)

    def restart(phase):
        pointers.append(case.n % 8)
        case.reset(2, 2, phase)
        case.segment(cells, noise=1.4)

    case.segment(cells, noise=1.4)
    case.samples(20)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)
    case.path(cells[0].code, 1, (cells[0].timing - 32) % FRAME_SAMPLES, "PATH running at the restart")
    case.verify(cells[1].group, cells[1].timing, "VERIFY flushed by the restart")

    # Reset 1 during the path search, with a WRITE on s_axis
    done = CAPTURE_START + search.CAPTURE_SIZE
    case.samples_to(done + 60)
    samples_to_pointer(3)
    case.write(srch.REG_SLOT, [9] + [0] * 8, "WRITE sent as smp_rst_n is asserted")
    restart(4)
    case.samples(late_dwell_lines(dpg, "path") + 20)
    case.profile(1)
    case.read(srch.REG_SLOT, 1, "READ of SLOT kept over smp_rst_n")
    case.samples(40)

    # Reset 2 while a PROFILE report is on m_axis, the stall held as time
    samples_to_pointer(5, after=10)
    case.event(5, held_cycles(60))
    case.samples(1)
    case.profile(1, "PROFILE on m_axis across smp_rst_n")
    case.samples(9)
    restart(0)

    # Resets 3 to 7 at the other pointer values
    for value in (0, 2, 7, 4, 1):
        if value == 7:
            case.samples(4)
            case.write(srch.REG_STATUS, [srch.STATUS_RESTART], "WRITE of RESTART")
            case.read(srch.REG_STATUS, 1)
        samples_to_pointer(value)
        restart(2 + value)

    # rst_n with smp_clk stopped, then reset 8 and work on new samples
    case.samples(12)
    case.reset(6, 3)
    case.segment(cells, noise=1.4)
    samples_to_pointer(6)
    restart(6)
    case.require(sorted(pointers) == list(range(8)), "pointers %s" % pointers)
    case.samples(20)
    case.read(srch.REG_SLOT, 1, "READ of SLOT")
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)
    case.verify(cells[0].group, cells[0].timing)
    case.path(cells[1].code, 4, (cells[1].timing - 32) % FRAME_SAMPLES)
    done = CAPTURE_START + search.CAPTURE_SIZE
    case.samples_to(done + late_dwell_lines(dpg, "verify") + late_dwell_lines(dpg, "path") + 40)
    case.truncate(done + 20)
    case.finish()

    statuses = [r for r, required in case.merged if r.kind == srch.RPT_STATUS and required]
    case.require(len(statuses) == 8, "%d STATUS reports" % len(statuses))
    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 1 and verified[0].job.result["timing"] == cells[0].timing, "time base moved")
    case.require(all(required for _, required in case.merged), "optional reports")
    return case


def reset_both(dpg):
    case = Case("reset_both", dpg, 17, "Both resets and every phase of a FIFO transfer")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=71),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]
    case.segment(cells, noise=1.4)

    # rst_n at each clk cycle of a transfer, then smp_rst_n. The phases
    # cover one smp_clk period at the case period.
    phases = int(math.ceil(SMP / period))
    for code, length in ((1, 3), (2, 2)):
        for phase in range(phases):
            case.samples(11 + phase)
            case.reset(code, length, phase)
            case.segment(cells, noise=1.4)

    # Both together, then new work
    case.samples(15)
    case.reset(3, 20)
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)
    case.verify(cells[0].group, cells[0].timing)
    case.path(cells[1].code, 0, (cells[1].timing - 32) % FRAME_SAMPLES)
    done = CAPTURE_START + search.CAPTURE_SIZE
    case.samples_to(done + late_dwell_lines(dpg, "verify") + late_dwell_lines(dpg, "path") + 40)
    case.truncate(done + 20)
    case.finish()

    statuses = [r for r, required in case.merged if r.kind == srch.RPT_STATUS and required]
    case.require(len(statuses) == phases, "%d STATUS reports" % len(statuses))
    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 1 and verified[0].job.result["timing"] == cells[0].timing, "time base moved")
    return case


def backpressure(dpg):
    case = Case("backpressure", dpg, 18, "Report link held low")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=81),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5),
             dl.Cell(45, 51277, cpich=0.45, psc=0.4, ssc=0.4)]
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.capture(CAPTURE_START)
    case.samples_to(CAPTURE_START + 200)

    jobs = []
    for k in range(10):
        cell = cells[k % 3]
        if k % 5 in (0, 3):
            jobs.append(("path", cell, k))
        else:
            jobs.append(("verify", cell, k))
    for kind, cell, k in jobs[:8]:
        if kind == "path":
            case.path(cell.code, k, (cell.timing - 32) % FRAME_SAMPLES)
        else:
            case.verify(cell.group, cell.timing)

    # m_axis_tready low from before the capture completes until the PROFILE
    # and both READ packets wait behind it
    stall_start = 4000
    done = CAPTURE_START + search.CAPTURE_SIZE
    waiting = done + late_dwell_lines(dpg, "path") + 40
    release = waiting + 200
    case.samples_to(stall_start)
    case.event(5, clk_cycles(release - stall_start))
    case.samples_to(waiting)
    case.profile(0, "PROFILE waiting for the link")
    case.read(srch.REG_PSC, 4, "READ waiting for the link")
    case.read(srch.REG_STATUS, 1, "READ held on s_axis")
    for kind, cell, k in jobs[8:]:
        if kind == "path":
            case.path(cell.code, k, (cell.timing - 32) % FRAME_SAMPLES)
        else:
            case.verify(cell.group, cell.timing)
    case.samples_to(release + 10)
    case.finish()

    dwell = [r for r, required in case.merged if r.kind in (srch.RPT_VERIFY, srch.RPT_PATH) and required]
    case.require(len(dwell) == 10, "%d dwell reports" % len(dwell))
    return case


def config(dpg):
    case = Case("config", dpg, 19, "Malformed packets, registers and a round")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.8, ssc=0.7, data=0.5, data_seed=91),
             dl.Cell(300, 1001, cpich=0.5, psc=0.6, ssc=0.6)]
    case.segment(cells, noise=1.4)
    case.samples(10)

    # Malformed packets
    tag = case.next_tag()
    case.send([header(0x55, 0, tag)], "code 1, unknown opcode")
    case.send([header(0x13, 1, case.next_tag()), 0], "code 1, unused opcode with a payload")
    case.send([header(srch.OP_VERIFY, 2, case.next_tag()), 5, 6], "code 2, VERIFY of length 2")
    case.send([header(srch.OP_WRITE, 1, case.next_tag()), srch.REG_VER], "code 2, WRITE of no register")
    case.send([header(srch.OP_CAPTURE, 1, case.next_tag())], "code 3, tlast on the header")
    case.send([header(srch.OP_PATH, 2, case.next_tag()), 16], "code 3, PATH one word short")
    case.send([header(srch.OP_PATH, 2, case.next_tag()), 16, 100, 7], "code 4, PATH one word long")
    case.send([header(srch.OP_READ, 1, case.next_tag()), 0x0100, 1, 2, 3, 4, 5], "code 4, READ five words long")
    case.send([header(srch.OP_CAPTURE, 1, case.next_tag()), FRAME_SAMPLES], "code 5, CAPTURE at 76,800")
    case.send([header(srch.OP_VERIFY, 1, case.next_tag()), (3 << 17) | 0x1FFFF], "code 5, VERIFY timing")
    case.send([header(srch.OP_PATH, 2, case.next_tag()), 16, 80000], "code 5, PATH window")
    case.send([header(srch.OP_READ, 1, case.next_tag()), 0x0000], "code 5, READ of 0 registers")
    case.send([header(srch.OP_READ, 1, case.next_tag()), 0x1100], "code 5, READ of 17 registers")
    case.send([header(srch.OP_READ, 1, case.next_tag()), 0x040E], "code 5, READ past 0x0F")
    case.send([header(srch.OP_WRITE, 18, case.next_tag()), 0] + [0x11] * 17, "code 5, WRITE of 17 registers")
    case.send([header(srch.OP_WRITE, 3, case.next_tag()), 0x0F, 1, 2], "code 5, WRITE past 0x0F")
    case.send([header(srch.OP_WRITE, 2, case.next_tag()), 0x10, 1], "code 5, WRITE at 0x10")
    case.samples(20)

    # Registers, written and read back
    case.write(srch.REG_ID, [0x12345678, 0xFF, 0x00140500, 0x00000F0F, 0x48, 0x00207905, 0xF, 0x2A, 0x1234],
               "WRITE over every register")
    case.write(0x09, [0xFFFFFFFF] * 7, "WRITE of the unused addresses")
    case.read(srch.REG_ID, 16, "READ of every register")
    case.write(srch.REG_PSC, [0x00140500], "WRITE with psc_slots 0")
    case.write(srch.REG_SSC, [0x0000060C], "WRITE with ssc_frames 12")
    case.read(srch.REG_PSC, 2)
    case.write(srch.REG_SSC, [0x00000700])
    case.profile(9, "PROFILE of a slot never written")
    case.samples(400 - case.n)

    # Search round with writes and a second SEARCH during step 1
    round_tag = case.search_round()
    case.samples(1500)
    case.write(srch.REG_PSC, [0x00100F01], "WRITE of PSC during step 1, for the next round")
    case.write(srch.REG_SSC, [0x00000301], "WRITE of SSC during step 1")
    case.write(srch.REG_VER, [0x20])
    case.send([header(srch.OP_SEARCH, 0, case.next_tag())], "code 6, SEARCH during the round")
    case.read(srch.REG_PSC, 5, "READ during step 1")
    case.abort("ABORT after STEP1", after=report(srch.RPT_STEP1, round_tag))
    case.read(srch.REG_STATUS, 1, "READ after ABORT")
    case.samples_to(5630 + lines(5200) + 120)

    # Second round, with psc_shift 15 from the write during step 1. Its step 1
    # energies are zero away from the two cells, so that the first peak
    # replaces the weakest of eight zero entries.
    quiet_tag = case.search_round("SEARCH with a quiet step 1")
    quiet_start = 2 * SLOT_SAMPLES + 510
    case.samples_to(quiet_start + SLOT_SAMPLES + lines(5200) + 60)
    case.truncate(quiet_start + SLOT_SAMPLES + 20)
    case.abort("ABORT after the second STEP1", after=report(srch.RPT_STEP1, quiet_tag))
    case.finish()

    errors = [r.payload[0] & 0xFF for r, _ in case.merged if r.kind == srch.RPT_ERROR]
    case.require(sorted(set(errors)) == [1, 2, 3, 4, 5, 6], "error codes %s" % errors)
    step1 = [r for r, _ in case.merged if r.kind == srch.RPT_STEP1]
    case.require([r.tag for r in step1] == [round_tag, quiet_tag], "STEP1 tags %s" % [r.tag for r in step1])
    peaks = [word for word in step1[1].payload if word & 0xFFFF]
    case.require(len(peaks) == 2, "quiet STEP1 with %d energies above zero" % len(peaks))
    case.require(not any(r.kind in (srch.RPT_STEP2, srch.RPT_DONE) for r, _ in case.merged), "round not aborted")
    return case


def gaps(dpg):
    case = Case("gaps", dpg, 20, "Sample gaps and a stopped smp_clk")
    rng = np.random.default_rng(2020)
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.8, ssc=0.7, data=0.5, data_seed=101),
             dl.Cell(300, 1001, cpich=0.5, psc=0.6, ssc=0.6)]
    case.segment(cells, noise=1.4)
    case.samples(10)
    case.idle(5)
    case.write(srch.REG_PSC, [0x00100102], "WRITE of two PSC slots with psc_shift 1")
    case.samples(385)
    round_tag = case.search_round()

    # Two step 1 slots that saturate, and a capture at the same time, all with gaps
    case.gappy_samples(600, rng)
    case.capture(1300)
    case.gappy_samples(700, rng)
    case.event(4, 25)
    case.gappy_samples(1000, rng)
    case.verify(cells[0].group, cells[0].timing)
    case.path(cells[1].code, 0, (cells[1].timing - 32) % FRAME_SAMPLES)
    case.gappy_samples(1300 + search.CAPTURE_SIZE - case.n, rng)
    case.event(4, 3)
    case.gappy_samples(510 + 2 * SLOT_SAMPLES + lines(5200) + 60 - case.n, rng)
    case.truncate(510 + 2 * SLOT_SAMPLES + 20)
    case.abort("ABORT after STEP1 and the dwells", after=report(srch.RPT_STEP1, round_tag))
    case.finish()

    step1 = [r for r, _ in case.merged if r.kind == srch.RPT_STEP1]
    case.require(len(step1) == 1 and (step1[0].payload[0] & 0xFFFF) == search.ENERGY_MAX, "no saturated STEP1")
    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 1 and verified[0].job.result["verified"], "cell not verified")
    return case


def reset_pick(dpg):
    case = Case("reset_pick", dpg, 21, "rst_n in a peak pick, then SEARCH as that pick would end", SEARCH_SMP)
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.8, ssc=0.5, data=0.5, data_seed=91)]
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.search_round("SEARCH cut by rst_n while it picks")

    # rst_n in the pick, which follows step 1 at n = 510 to 5,629
    case.samples_to(510 + SLOT_SAMPLES + 150)

    # The phase put the release 2,573 cycles before the scheduler entered
    # step 1 for the next SEARCH while step 1 started at the SEARCH, so that a
    # peak picker that kept its state through the reset ended the new step 1
    # at once (PICK_TIMING).
    if period not in PICK_TIMING:
        print("reset_pick: no probe figures at %g ns, so the case does not catch a peak picker without reset"
              % period, file=sys.stderr)
    lines_before, phase = PICK_TIMING.get(period, PICK_TIMING[CLK])
    case.reset(1, 3, phase)
    case.segment(cells, noise=1.4)
    case.samples(lines_before)
    case.search_round("SEARCH as the cut pick would end")
    case.samples(40)
    case.abort("ABORT before step 1 ends")
    case.samples(20)
    case.read(srch.REG_STATUS, 1, "READ of STATUS")
    case.samples(20)
    case.finish()

    case.require([r.kind for r, _ in case.merged] == [srch.RPT_REG_DATA], "reports other than the READ's")
    return case


# --------------------------------------------------------------------------
# Cases of the 90 MHz grade alone
# --------------------------------------------------------------------------

def abort_capture(dpg):
    case = Case("abort_capture", dpg, 22, "ABORT during a host capture and while one is pending")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=111),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]
    case.segment(cells, noise=1.4)
    case.samples(20)
    case.capture(CAPTURE_START, "CAPTURE that makes the buffer valid")
    case.samples_to(CAPTURE_START + search.CAPTURE_SIZE + 20)

    # ABORT once 2,500 samples of a running capture are in
    running = case.n + 400
    running_tag = case.capture(running, "CAPTURE running at the ABORT")
    case.samples_to(running + 2500)
    case.abort("ABORT during the capture")
    case.samples(lines(60000))
    case.read(srch.REG_STATUS, 1, "READ of STATUS after the capture")
    case.verify(cells[0].group, cells[0].timing, "VERIFY on the capture that the ABORT met")
    case.samples(late_dwell_lines(dpg, "verify") + 20)

    # ABORT while a capture is pending, whose start then passes
    pending = case.n + 600
    case.capture(pending, "CAPTURE dropped by ABORT while pending")
    case.abort("ABORT before the capture starts")
    case.read(srch.REG_STATUS, 1, "READ of STATUS after the dropped capture")
    case.verify(cells[1].group, cells[1].timing, "VERIFY on the capture before the dropped one")
    case.samples_to(pending + search.CAPTURE_SIZE + 20)
    case.finish()

    captures = [(r.tag, r.payload[0]) for r in case.results(srch.RPT_CAPTURE)]
    case.require(captures[1:] == [(running_tag, running)], "captures %s" % captures)
    statuses = [r.payload[0] for r in case.results(srch.RPT_REG_DATA)]
    case.require(statuses == [srch.STATUS_BUFFER] * 2, "STATUS %s" % statuses)
    verified = case.results(srch.RPT_VERIFY)
    case.require([r.payload[6] & 0x1FFFF for r in verified] == [running] * 2, "VERIFY on another capture")
    case.require(all(r.job.result["verified"] for r in verified), "a cell failed")
    return case


def jobs_first(dpg):
    case = Case("jobs_first", dpg, 23, "Nine jobs before any capture, after rst_n and after smp_rst_n")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=121),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]
    case.segment(cells, noise=1.4)
    case.samples(20)

    # Nine VERIFY packets after the power-on reset. The ninth cannot be
    # queued while no capture is valid or to come.
    for k in range(9):
        cell = cells[k % 2]
        case.verify(cell.group, cell.timing, "VERIFY %d before any capture" % (k + 1))
    start = case.n + 2000
    case.capture(start, "CAPTURE behind the nine jobs")
    case.read(srch.REG_STATUS, 1)
    case.samples_to(start + search.CAPTURE_SIZE + 8 * late_dwell_lines(dpg, "verify") + 40)

    # The same after smp_rst_n, which empties the buffer, with a PATH ninth
    case.reset(2, 2)
    case.segment(cells, noise=1.4)
    case.samples(20)
    for k in range(7):
        cell = cells[k % 2]
        case.verify(cell.group, cell.timing, "VERIFY %d after smp_rst_n" % (k + 1))
    case.path(cells[0].code, 1, (cells[0].timing - 32) % FRAME_SAMPLES, "PATH 8 after smp_rst_n")
    case.path(cells[1].code, 2, (cells[1].timing - 32) % FRAME_SAMPLES, "PATH 9 after smp_rst_n")
    start = case.n + 2000
    case.capture(start, "CAPTURE behind the nine jobs after smp_rst_n")
    case.read(srch.REG_STATUS, 1)
    done = start + search.CAPTURE_SIZE
    case.samples_to(done + 7 * late_dwell_lines(dpg, "verify") + late_dwell_lines(dpg, "path") + 40)
    case.truncate(done + 20)
    case.finish()

    errors = [r.payload[0] for r in case.results(srch.RPT_ERROR)]
    case.require(errors == [(srch.OP_VERIFY << 8) | 7, (srch.OP_PATH << 8) | 7], "errors %s" % errors)
    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 15 and all(r.job.result["verified"] for r in verified), "a cell failed")
    case.require(len(case.results(srch.RPT_PATH)) == 1, "PATH reports")
    return case


def latch_step(dpg):
    case = Case("latch_step", dpg, 24, "Round settings written after SEARCH, before each step", SEARCH_SMP)
    strong = dl.Cell(221, 30718, [dl.Path(0, 1.0), dl.Path(4, 0.8, 1.1), dl.Path(11, 0.6, 2.5)], cpich=0.6,
                     psc=0.5, ssc=1.0, data=0.4, data_seed=131)
    cells = [strong,
             dl.Cell(58, 30718 + 2 * 40, cpich=0.45, psc=0.4, ssc=0.8, data_seed=132),
             dl.Cell(390, 4001, cpich=0.45, psc=0.4, ssc=0.8, data=0.3, data_seed=133)]
    case.segment(cells, noise=1.2)

    # SEARCH 2,630 samples before step 1, then PSC and SSC written
    case.samples(3000)
    round_tag = case.search_round()
    psc = (2, 3, 5)
    case.write(srch.REG_PSC, [(psc[2] << 16) | (psc[1] << 8) | psc[0]], "WRITE of PSC before step 1")
    case.write(srch.REG_SSC, [0x00000902], "WRITE of SSC before step 1, two frames")
    step1 = next_sample(case.n, 510)
    step2 = next_sample(step1 + psc[0] * SLOT_SAMPLES, 0)

    # SSC written again once STEP1 has arrived, one frame with shift 3
    case.write(srch.REG_SSC, [0x00000301], "WRITE of SSC after STEP1", after=report(srch.RPT_STEP1, round_tag))
    step2_end = step2 + SLOT_SAMPLES * 14 + 2 * 2559 + 511
    case.samples_to(step2_end + lines(120000, case.smp) + 100)
    case.truncate(step2_end + 20)
    case.finish()

    # The settings as they stood at the SEARCH, and at the end of step 1,
    # must give other reports.
    samples_i = np.array(case.samples_i, dtype=np.int64)
    samples_q = np.array(case.samples_q, dtype=np.int64)
    step1_report = case.results(srch.RPT_STEP1)[0].payload
    found = search.pick_peaks(search.slot_energy(samples_i, samples_q, step1, *psc[:2]), psc[2])
    case.require(step1_report == [(j << 16) | value for j, value in found], "STEP1 not at the written PSC")
    before = search.pick_peaks(search.slot_energy(samples_i, samples_q, step1, 1, 6), 16)
    case.require(found != before, "STEP1 the same at the PSC of the SEARCH")
    step2_report = case.results(srch.RPT_STEP2)[0].payload
    for shift, same in ((3, True), (9, False)):
        metrics = [search.decode(search.code_energy(samples_i, samples_q, step2, step2, j, 1, shift))[2]
                   for j, _ in found]
        case.require((metrics == step2_report[1::2]) == same, "STEP2 metrics against ssc_shift %d" % shift)
    case.require(case.results(srch.RPT_CAPTURE)[0].payload[0] == step2 % FRAME_SAMPLES, "round's capture")
    case.require(len(case.results(srch.RPT_VERIFY)) == 8, "VERIFY reports")
    case.require([r.tag for r in case.results(srch.RPT_DONE)] == [round_tag], "no DONE")
    return case


def capture_zero(dpg):
    case = Case("capture_zero", dpg, 25, "CAPTURE at hc 0 before the first sample after each reset")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=141),
             dl.Cell(300, 1001, cpich=0.5, psc=0.5, ssc=0.5)]

    # after the power-on reset, after rst_n and after smp_rst_n
    case.segment(cells, noise=1.4)
    case.idle(GAP_AFTER_RESET)
    case.capture(0, "CAPTURE at hc 0 after the power-on reset", gate=1)
    case.samples(search.CAPTURE_SIZE + 20)
    for code, length, gate in ((1, 3, 3), (2, 2, 6)):
        line = case.line
        case.reset(code, length)
        case.capture(0, "CAPTURE at hc 0 after reset code %d" % code, gate=line + gate)
        case.segment(cells, noise=1.4)
        case.samples(search.CAPTURE_SIZE + 20)
    case.verify(cells[0].group, cells[0].timing)
    case.samples(late_dwell_lines(dpg, "verify") + 20)
    case.truncate(search.CAPTURE_SIZE + 20)
    case.finish()

    captures = [r.payload[0] for r in case.results(srch.RPT_CAPTURE)]
    case.require(captures == [0, 0, 0], "capture starts %s" % captures)
    verified = case.results(srch.RPT_VERIFY)
    case.require(len(verified) == 1 and verified[0].job.result["verified"], "cell not verified")
    return case


def capture_one(dpg):
    case = Case("capture_one", dpg, 26, "CAPTURE at hc 1 before the first sample after power-on")
    cells = [dl.Cell(137, 23456, cpich=0.55, psc=0.5, ssc=0.5, data=0.5, data_seed=151)]
    case.segment(cells, noise=1.4)
    case.idle(GAP_AFTER_RESET)

    # Armed before any sample, the capture must still wait for sample B - 1
    # (hc 0) and start with the second sample.
    case.capture(1, "CAPTURE at hc 1 after the power-on reset", gate=1)
    case.samples(search.CAPTURE_SIZE + 21)
    case.finish()

    captures = [r.payload[0] for r in case.results(srch.RPT_CAPTURE)]
    case.require(captures == [1], "capture starts %s" % captures)
    return case


# Code groups decoded by the cases code_groups_low and code_groups_high
GROUPS_PER_ROUND = search.CANDIDATES
GROUP_ROUNDS = 4


def code_groups(name, seed, first_group, dpg):
    """Search rounds whose eight cells each belong to another code group.

    Over its four rounds the case decodes 32 code groups from first_group on,
    one cell of each group, so that every row of the SSC allocation table
    is the winning hypothesis of one candidate and its metric is compared in
    a STEP2 report. Each round is aborted while its first dwell runs.
    """
    groups = list(range(first_group, first_group + GROUPS_PER_ROUND * GROUP_ROUNDS))
    case = Case(name, dpg, seed, "Search rounds that decode code groups %d to %d" % (groups[0], groups[-1]),
                SEARCH_SMP)
    rng = np.random.default_rng(seed)
    rounds = []
    for r in range(GROUP_ROUNDS):
        members = groups[r::GROUP_ROUNDS]
        # one cell per group, 640 half-chips apart within the slot, each in
        # a frame slot of its own draw, so that the decoded shifts vary
        offsets = [640 * k + 2 * int(rng.integers(8, 300)) for k in range(GROUPS_PER_ROUND)]
        slots = rng.integers(0, 15, size=GROUPS_PER_ROUND)
        cells = [dl.Cell(8 * g + g % 8, SLOT_SAMPLES * int(t) + o, cpich=0.45, psc=0.8, ssc=0.8)
                 for g, o, t in zip(members, offsets, slots)]
        rounds.append(cells)

    case.segment(rounds[0], noise=1.0)
    case.samples(400)
    tags = []
    for r, cells in enumerate(rounds):
        # the cells change after the last round's host capture, so that
        # every capture holds the cells of one round
        case.cells = cells
        tag = case.search_round("SEARCH of round %d" % (r + 1))
        tags.append(tag)
        step1 = next_sample(case.n + 2, 510)
        step2 = next_sample(step1 + SLOT_SAMPLES, 0)
        step2_end = search.step2_end(step2, [c.timing % SLOT_SAMPLES // 2 for c in cells], 1)
        case.samples_to(step2_end + lines(120000, case.smp) + 100)
        decoded_early, decoded_late = case.ready_lines(srch.RPT_STEP2, tag)

        # A host capture across the decode of both corners holds the round's
        # first dwell until it completes, and the ABORT then meets that dwell
        # at every corner (as in the case search).
        capture_end = int(decoded_late) + 400
        capture_start = capture_end - search.CAPTURE_SIZE
        case.require(capture_start < decoded_early - 300, "capture does not cover the decode")
        case.require(capture_start - 2000 > step2 + search.CAPTURE_SIZE, "CAPTURE sent before the round's own")
        case.capture(capture_start % FRAME_SAMPLES, "CAPTURE across the decode of round %d" % (r + 1),
                     capture_start - 2000)
        case.samples_to(capture_end + 60)
        case.abort("ABORT of round %d while its first dwell runs" % (r + 1))
        case.samples(100)
    case.finish()

    errors = case.results(srch.RPT_ERROR)
    case.require(not errors, "ERROR reports %s" % [r.payload for r in errors])
    step2_reports = case.results(srch.RPT_STEP2)
    case.require([r.tag for r in step2_reports] == tags, "STEP2 tags %s" % [r.tag for r in step2_reports])
    decoded = []
    for r, (cells, step2_report) in enumerate(zip(rounds, step2_reports)):
        found = sorted(((word >> 26) & 0x3F, word & 0x3FFFF) for word in step2_report.payload[0::2])
        wanted = sorted((c.group, c.timing) for c in cells)
        case.require(found == wanted, "round %d decoded %s, not %s" % (r + 1, found, wanted))
        decoded += [g for g, _ in found]
    case.require(sorted(decoded) == groups, "groups decoded %s" % sorted(decoded))
    case.require(not case.results(srch.RPT_DONE), "an aborted round sent DONE")
    verified = [r.tag for r in case.results(srch.RPT_VERIFY)]
    case.require(verified == tags, "VERIFY reports of tags %s" % verified)
    return case


def code_groups_low(dpg):
    return code_groups("code_groups_low", 27, 0, dpg)


def code_groups_high(dpg):
    return code_groups("code_groups_high", 28, 32, dpg)


BUILDERS = {
    "workload": workload,
    "search": search_case,
    "window": window,
    "frame_edge": frame_edge,
    "reset_core": reset_core,
    "reset_smp": reset_smp,
    "reset_both": reset_both,
    "backpressure": backpressure,
    "config": config,
    "gaps": gaps,
    "reset_pick": reset_pick,
}

# tests/cases/README.rst is locked as it stood at release 1.0, so a case added
# later is described in its run record instead.
README_LEFT_OUT = ("reset_pick",)

# Cases written for the 90 MHz grade alone (with --suffix), so that the set
# at 13.333 ns stays the locked one
GRADE_BUILDERS = {
    "abort_capture": abort_capture,
    "jobs_first": jobs_first,
    "latch_step": latch_step,
    "capture_zero": capture_zero,
    "capture_one": capture_one,
    "code_groups_low": code_groups_low,
    "code_groups_high": code_groups_high,
}


# --------------------------------------------------------------------------
# README
# --------------------------------------------------------------------------

def case_table(cases, suffix=""):
    rows = [(c.name + suffix, str(c.summary()["lines"]), str(c.summary()["packets"]), str(c.summary()["reports"]),
             str(c.summary()["optional"]), c.title) for c in cases]
    total = sum(c.summary()["lines"] for c in cases)
    rows.append(("Total", str(total), "", "", "", ""))
    return rst_table(("Case", "Lines", "Words", "Reports", "Optional", "Content"), rows)


def readme(cases, dpg):
    return README_TEXT.format(dpg=dpg, table=case_table(cases))


def rst_table(titles, rows, wrap=None):
    """A simple table, with the last column wrapped to wrap characters."""
    if wrap:
        rows = [row[:-1] + tuple(textwrap.wrap(row[-1], wrap)) for row in rows]
    last = len(titles) - 1
    widths = [max(len(str(row[k])) for row in [titles] + rows) for k in range(last)]
    widths.append(max(len(str(text)) for row in [titles] + rows for text in row[last:]))
    rule = " ".join("=" * w for w in widths)

    def line(values):
        return " ".join(str(v).ljust(w) for v, w in zip(values, widths)).rstrip()

    body = []
    for row in rows:
        body.append(line(row[:last + 1]))
        body += [line([""] * last + [more]) for more in row[last + 1:]]
    return "\n".join([rule, line(titles), rule] + body + [rule])


README_TEXT = """..
   ==========================================================================
   README.rst : testbench cases of srch
   ==========================================================================

===========================
Bussum-SRCH testbench cases
===========================

The files in this folder are generated by ``model/make_cases.py`` from the
reference model and must not be edited. To change a case, change the generator
and run ``python3 model/make_cases.py`` (``--desp-per-gen N`` for another
DESP_PER_GEN). The cases were generated for DESP_PER_GEN = {dpg}.

1 Cases
=======

Each case is one folder, named by the testbench plusarg ``+test=NAME``. The
table below gives each case's length in smp_clk lines, the configuration words
that it sends, the reports that it expects and how many of them may be lost to
a reset.

{table}

The cases cover the following.

* workload: a capture, then four VERIFY and four PATH jobs, interleaved, all
  queued while the capture runs. The testbench measures the throughput here.
* search: a first round whose verification waits for a CAPTURE packet that
  runs across its decode, stopped by ABORT during its first dwell, then a
  whole search round with one PSC slot and one SSC frame. The cells are a
  strong cell with four paths and three weaker cells, one of them 40 chips
  from the strong one. The report link is held low from before the aborted
  dwell's result until the second round has decoded, and step 2 of the second
  round runs through the time-base wrap at 76,800. The samples come at
  112 ns, within the 9 MHz that srch takes, and the stream ends with step 2
  of the second round. Six VERIFY packets then hold the job queue full across
  the round's last verified results, and SLOT is written before their path
  searches enter the queue (``--no-slot-window`` leaves them out).
* window: one cell with a path at every eighth position, searched with the
  window moved by 0 to 7 half-chips, so that every position holds a detected
  path in some job, and a single-path cell at positions 0, 63, 64 and 127.
  Every profile is read back as soon as its PATH report has arrived, while
  the later path searches still write theirs.
* frame_edge: cells whose frame starts inside a verification dwell and inside
  a path search, timings of 76,796, 2 and 10,239, and windows that end at or
  run through the wrap.
* reset_core: rst_n of 3 cycles during a dwell while a CAPTURE is held on its
  last word, then the defaults, a capture and dwells after it, and rst_n while
  a PROFILE report is on m_axis.
* reset_smp: smp_rst_n of 2 smp_clk periods at each of the eight FIFO pointer
  values, the first during a path search, one while a PROFILE report is sent
  and one while a WRITE is on s_axis, then rst_n with smp_clk stopped, and a
  capture with dwells on the new time base.
* reset_both: rst_n and smp_rst_n alone at clk phases 0 to 9 after a sample
  edge, both together, then a capture with dwells.
* backpressure: m_axis_tready low from before the capture completes until a
  PROFILE and two READ packets wait behind the dwell reports. Every report
  must arrive after it.
* config: every error code, packets that are too long, register writes and
  read back, a SEARCH, writes and a second SEARCH during step 1, and ABORT
  once STEP1 has arrived, then a round with the PSC register written during
  step 1 (psc_shift 15), whose step 1 is zero away from the two cells'
  peaks.
* gaps: runs of smp_valid low and smp_clk stops during a step 1 of two slots
  whose peaks saturate, and during a capture that overlaps it.

2 Files
=======

Every file is plain hex for ``$readmemh``, one value per line. The files are
listed below.

============ =========================================================================
File         Line content
============ =========================================================================
params.hex   Eight 32-bit words: lines of samples.hex, packets.hex, expected.hex and
             events.hex, DESP_PER_GEN, clk cycles of work after the last sample,
             smp_clk period in ps, then a zero word
samples.hex  One smp_clk cycle: bit 8 smp_valid, bits 7:4 smp_i, bits 3:0 smp_q
packets.hex  One s_axis word: bit 63 G names a report, bits 62:40 gate G, bit 32
             tlast, bits 31:0 tdata
expected.hex One m_axis word: bits 31:0 tdata, bit 32 tlast, bit 33 not compared,
             bit 34 optional packet
events.hex   One event: bits 63:40 smp_clk index, bits 39:32 code, bits 31:24 phase
             in clk cycles, bits 23:0 length
============ =========================================================================

An events.hex with no events is an empty file.

2.1 Samples and packets
-----------------------

Line L of samples.hex is driven on smp_clk cycle L, the first edge coming
1 us after rst_n is released. smp_clk runs at the period in params.hex
(130.208 ns unless a case states another) and clk at 13.333 ns. smp_clk keeps
running with smp_valid low after the last line. A packet may start once the
previous packet has been sent and its gate is open, and all words of one
packet carry the same gate. A gate G opens once G smp_clk cycles have been
driven, or, with bit 63 set, once expected packet G (counted from 0) has been
received. A packet that rst_n cuts is sent again from its header once the
reset has been released.

2.2 Expected reports
--------------------

Reports are listed in the order in which the model sends them. A received
packet is matched to the first unmatched expected packet with the same header
word, and its words are compared except those marked not compared. Cycle
stamps (VERIFY and PATH words 5 and 6), the TIME register and the profile of a
slot that no path search has written are not compared. A packet marked
optional may be missing, and if it arrives it must match. Every other expected
packet must arrive, and no other packet may.

2.3 Events
----------

The events are listed below. The phase delays the event by that many clk
cycles after the smp_clk edge of its index.

==== ======================================================================
Code Event
==== ======================================================================
1    rst_n low for the length in clk cycles
2    smp_rst_n low for the length in smp_clk periods
3    rst_n and smp_rst_n low together and released together
4    smp_clk stopped for the length in smp_clk periods, from the cycle of the
     index, no sample being lost
5    m_axis_tready low for the length in clk cycles
6    smp_clk stopped at the index, rst_n low for the length in clk cycles, and
     smp_clk started again 64 clk cycles after the release
==== ======================================================================

Code 3 is given a length of 20. The cases hold for a length counted in clk
cycles (more than two smp_clk periods) or in smp_clk periods. After every
reset, smp_valid stays low for at least 24 smp_clk cycles past the release, so
the first sample after it has time base 0.

3 Model
=======

The model (model/srch.py) computes every report from the samples, packets and
events, and runs each case at an early and a late timing corner. The corners
differ in the bench and FIFO latencies, the dwell, pick and decoder times
(from the minimum to the throughput limits), and the depths of the dwell
report FIFO and the configuration response queue. A case is written only if
both corners give the same reports, so that no compared outcome rests on a
cycle count. A report that a reset may cut at either corner is marked
optional. The stream ends once no sample is needed, because dwells and
reports need none. The testbench then waits for the remaining reports for the
late corner's time past the last sample plus 50,000 clk cycles, and for
10,000 clk cycles after the last of them.

The model decides the points that the interface specification leaves open as
follows.

* The hypothesis index in VERIFY and PATH reports of a round is the
  candidate's index in STEP1 order.
* The strongest path is the lowest detected position with the largest
  profile value. With no detected path the position and value are 0.
* A verification timing T - floor(DESP_PER_GEN / 2) below 0 wraps to the end
  of the frame, and so do the refined timing and W + 127.
* ABORT sends no report, and a round that is aborted or restarted sends no
  DONE.
* rst_n alone and rst_n with smp_clk stopped send no STATUS report. After
  both resets together a STATUS report may follow.
* A WRITE with a length field of 1 (no register) fails with code 2, and a
  register address past 0x0F is any register that a READ or WRITE reaches.
* A CAPTURE packet can run during step 1 of a search round.
* psc_slots, psc_shift and psc_excl are latched at the first sample of step
  1, and ssc_frames and ssc_shift at the last sample before step 2. ver_thr,
  prf_shift and path_thr are latched when a dwell is dispatched, and ps_pre,
  auto_path and SLOT at the verification result that queues a path search,
  however long that path search then waits for a queue entry.
* A profile slot counts as unwritten again after rst_n.
"""


# --------------------------------------------------------------------------
# README of a set at another clk period
# --------------------------------------------------------------------------

def grade_readme(cases, dpg, suffix):
    def counts(cycles):
        return str(cycles), str(held_cycles(cycles))

    def sweep(clk):
        return "0 to %d" % (math.ceil(SMP / clk) - 1)

    def pick(clk):
        lines_before, phase = PICK_TIMING.get(clk, PICK_TIMING[CLK])
        return "%d, %d lines" % (phase, lines_before)

    rows = [
        ("rst_n alone",) + counts(3) + ("time", "The minimum low time of rst_n (40 ns), for codes 1 and 6."),
        ("Both resets",) + counts(20) + ("time", "The minimum low time of smp_rst_n (260.4 ns), for code 3."),
        ("Phases in reset_both", sweep(CLK), sweep(period), "time",
         "One smp_clk period (130.208 ns), so that a reset meets every clk cycle of a sample transfer."),
        ("Stall in reset_core",) + counts(400) + ("time",
         "Ends a set number of smp_clk lines before the rst_n that cuts the PROFILE report."),
        ("Stall in reset_smp",) + counts(60) + ("time",
         "Holds the PROFILE report on m_axis until smp_rst_n, a set number of lines later."),
        ("Other stalls", "", "", "time", "Computed from a number of smp_clk lines at the case period."),
        ("Phase in reset_pick", pick(CLK), pick(period), "probe",
         "The release came 2,573 cycles before the scheduler entered step 1 for the second SEARCH while "
         "step 1 started at the SEARCH. Both figures were read from a probe of the RTL then."),
        ("Other phases", "0 to 9", "0 to 9", "cycles", "Clk cycles after a sample edge."),
        ("Restart after code 6", "64", "64", "cycles",
         "The testbench counts 64 clk edges, and the interface specification gives no time for it."),
        ("Dwells, picks, decodes", "", "", "cycles",
         "Cycle counts of the RTL, 2,300 to 120,000 (interface specification, section 7). The sample lines "
         "that wait for them are sized at the case period."),
        ("Corner latencies", "", "", "cycles", "Register stages of the RTL in the model, 1 to 12 cycles."),
        ("Work after the last sample", "", "", "cycles",
         "The late corner's time at the case period (params.hex word 6)."),
    ]
    title = "Bussum-SRCH testbench cases at %s ns" % ("%g" % period)
    return GRADE_README_TEXT.format(
        suffix=suffix, period="%g" % period, mhz="%.0f" % (1000 / period), dpg=dpg, rule="=" * len(title),
        title=title, table=case_table(cases, suffix),
        events=rst_table(("Event", "%g ns" % CLK, "%g ns" % period, "Held as", "Reason"), rows, 46))


GRADE_README_TEXT = """..
   ==========================================================================
   README{suffix}.rst : testbench cases of srch at another clk period
   ==========================================================================

{rule}
{title}
{rule}

The cases NAME{suffix} in this folder run srch with clk at {period} ns ({mhz} MHz).
They are generated by ``model/make_cases.py --period-ns {period} --suffix
{suffix}`` from the reference model and must not be edited. ``make cases``
writes them together with the cases at 13.333 ns. The cases were generated
for DESP_PER_GEN = {dpg}. Each case NAME{suffix} whose NAME is a case at 13.333 ns is
made by the builder of case NAME. The files, events and model of every case
are as described in Bussum-SRCH testbench cases, sections 2 and 3. The
testbench must be run with ``+period_ns={period}``.

1 Cases
=======

The table below gives each case's length in smp_clk lines, the configuration
words that it sends, the reports that it expects and how many of them may be
lost to a reset.

{table}

2 Differences from the cases at 13.333 ns
=========================================

The model runs both timing corners at {period} ns, so every latency and work
length that the RTL counts in clk cycles lasts that many cycles of the shorter
period. The parts of a stream that wait for such work are sized at {period} ns,
and the noise of a sample chunk depends on its length. The samples and the
expected reports therefore differ from those of the cases at 13.333 ns, and
some streams are shorter. The cells and the order of packets and events are
those of the case at 13.333 ns, except that reset_both{suffix} sweeps its
resets over the clk phases of one smp_clk period and reset_pick{suffix} has its
own distance from the reset to the second SEARCH (section 2.1).

2.1 Event lengths
-----------------

An event that stands for a time given by the interface specification, or that
is placed against the sample stream, is held as time. Its count is the least
number of cycles at {period} ns that lasts as long as its count at 13.333 ns,
ceil(N x 13.333 / {period}), so the cases at 13.333 ns keep their counts. An
event that the testbench or the RTL counts in clk cycles stays in cycles. The
table below gives each event's count in both sets.

{events}

Events counted in smp_clk periods (smp_rst_n alone and smp_clk stops) and the
idle lines after each reset do not depend on clk and are the same in both
sets.

2.2 Checks keyed to a case name
-------------------------------

The testbench runs some checks only for a case of a given name. Note that
workload{suffix} therefore prints no FIGURE lines and does not check that dwell
pairs were queued during a capture, and backpressure{suffix} does not check that
a dwell was dispatched after its stall.

3 Cases without a set at 13.333 ns
==================================

The cases below are written only with ``--suffix``, so that the set at
13.333 ns stays as it is. Each of the first five checks rules of the
interface specification on ABORT, the job queue, round settings or the start
of a capture, and the last two check the decode of every code group.

* abort_capture{suffix}: a capture that makes the buffer valid, then a CAPTURE
  at TIME + 400 and an ABORT once 2,500 of its samples are in. The capture
  must complete and send its CAPTURE report with the packet's tag, a READ of
  STATUS 60,000 cycles later must show BUFFER, and a VERIFY must run on that
  capture. A CAPTURE 600 samples ahead is then dropped by an ABORT before
  it starts, so no capture follows, STATUS keeps BUFFER and a second VERIFY
  runs on the earlier capture.
* jobs_first{suffix}: nine VERIFY packets back to back after the power-on
  reset, with no capture valid or pending, then a CAPTURE about 2,000 samples
  ahead and a READ of STATUS. The ninth VERIFY fails with error code 7 and
  the eight queued jobs run on the capture. The same follows smp_rst_n,
  which empties the buffer, with seven VERIFY and two PATH packets.
* latch_step{suffix}: a SEARCH 2,630 samples before step 1, then writes of PSC
  (two slots, psc_shift 3, psc_excl 5) and SSC (two frames, ssc_shift 9),
  and a write of SSC (one frame, ssc_shift 3) once STEP1 has arrived, over
  4,000 samples before step 2. Step 1 must use the PSC written, and step 2
  and the round's capture the SSC written last, so the capture starts with
  step 2. The round then runs to its DONE report. The samples come at
  112 ns.
* capture_zero{suffix}: a CAPTURE at hc 0 accepted before the first sample
  after the power-on reset, after rst_n alone and after smp_rst_n alone. Each
  capture must start with that first sample.
* capture_one{suffix}: a CAPTURE at hc 1 accepted before the first sample
  after the power-on reset. The capture must start with the second sample,
  whose hc is 1.
* code_groups_low{suffix} and code_groups_high{suffix}: four search rounds
  each with the reset settings, whose eight single-path cells belong to eight
  code groups, 640 half-chips apart in the slot and each in a frame slot of
  its own draw. Over the two cases every code group from 0 to 63 is decoded
  once, so that each row of the SSC allocation table (3GPP TS 25.213, Table
  4) is the winning hypothesis of one candidate, and its group, shift,
  timing and metric are compared in a STEP2 report. A host CAPTURE runs
  across each round's decode, and an ABORT meets the round's first dwell,
  which sends its VERIFY report. The samples come at 112 ns.

The model decides the following for these cases.

* ABORT leaves a host capture whose first sample has arrived to complete and
  report. A round's capture that runs at the ABORT stops with the round, and
  no capture is then valid.
* A VERIFY or PATH packet whose action is due while the job queue is full,
  no capture is valid, pending or running and no round runs can never be
  queued. It fails with error code 7, which is checked after codes 1 to 5.
"""


def main():
    global period
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--desp-per-gen", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=CLK, help="clk period of the cases")
    parser.add_argument("--suffix", default="", help="added to the name of every case folder and of README")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--trace", action="store_true", help="print the timeline of each case")
    parser.add_argument("--no-slot-window", dest="slot_window", action="store_false",
                        help="search case without SLOT written while its path searches wait for the queue")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if not 0 < args.period_ns < SEARCH_SMP / 2:
        parser.error("clk must run at more than twice the fastest sample rate")
    period = args.period_ns
    builders = dict(BUILDERS, **GRADE_BUILDERS) if args.suffix else BUILDERS
    names = args.names or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error("no case %s%s" % (", ".join(unknown), "" if args.suffix else " without --suffix"))

    built = []
    for name in names:
        if name == "search":
            case = search_case(args.desp_per_gen, args.slot_window)
        else:
            case = builders[name](args.desp_per_gen)
        case.save(args.out / (name + args.suffix))
        print("%-13s %s" % (name + args.suffix, case.summary()))
        if args.trace:
            case.print_trace()
        built.append(case)
    if set(names) == set(builders):
        if args.suffix:
            text = grade_readme(built, args.desp_per_gen, args.suffix)
        else:
            text = readme([case for case in built if case.name not in README_LEFT_OUT], args.desp_per_gen)
        (args.out / ("README%s.rst" % args.suffix)).write_text(text)
        print("total lines %d" % sum(c.line for c in built))


if __name__ == "__main__":
    sys.exit(main())
