# ==========================================================================
# test_model.py : self-checks of the reference model
# ==========================================================================

import math

import numpy as np
import pytest

import downlink as dl
import gold
import search
import srch
import tables
from tables import FRAME_CHIPS, SSC_ALLOCATION, log2q

PERIOD = (1 << 18) - 1


# --------------------------------------------------------------------------
# Scrambling codes against TS 25.213 section 5.2.2
# --------------------------------------------------------------------------

def direct_sequences():
    x = [0] * (PERIOD + 18)
    y = [0] * (PERIOD + 18)
    x[0] = 1
    for i in range(18):
        y[i] = 1
    for i in range(PERIOD):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    return np.array(x[:PERIOD]), np.array(y[:PERIOD])


@pytest.fixture(scope="module")
def sequences():
    return direct_sequences()


def direct_code(sequences, code, first, count):
    """S_dl,n(i) = Z_n(i) + j Z_n((i + 131,072) mod (2^18 - 1))."""
    x, y = sequences
    i = first + np.arange(count)
    z = lambda k: x[(k + code) % PERIOD] ^ y[k % PERIOD]
    return 1 - 2 * z(i), 1 - 2 * z(i + 131072)


@pytest.mark.parametrize("code", [0, 16, 1000, 8176, 8191])
def test_frame_code_matches_the_standard(sequences, code):
    chips_i, chips_q = gold.frame_code(code)
    want_i, want_q = direct_code(sequences, code, 0, FRAME_CHIPS)
    assert (chips_i == want_i).all()
    assert (chips_q == want_q).all()


@pytest.mark.parametrize("code, phase", [(16, 0), (5, 1001), (4000, 12800), (8176, 38144), (8191, 38390)])
def test_generator_jump_ahead_and_frame_restart(sequences, code, phase):
    chips_i, chips_q = gold.CodeGenerator(code, phase).chips(1536)
    index = (phase + np.arange(1536)) % FRAME_CHIPS
    want_i, want_q = direct_code(sequences, code, 0, FRAME_CHIPS)
    assert (chips_i == want_i[index]).all()
    assert (chips_q == want_q[index]).all()


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def test_ssc_allocation_is_comma_free():
    words = [tuple(row) for row in SSC_ALLOCATION]
    assert len(words) == 64 and all(len(w) == 15 for w in words)
    seen = {}
    for g, word in enumerate(words):
        for s in range(15):
            shifted = word[s:] + word[:s]
            assert shifted not in seen, "group %d shift %d equals group %d shift %d" % ((g, s) + seen[shifted])
            seen[shifted] = (g, s)


def blocks(notation, block):
    """Chips of a sequence written in blocks, as TS 25.213 section 5.2.3 does."""
    chips = []
    for item in notation.split():
        sign = -1 if item.startswith("-") else 1
        chips += [sign * v for v in block]
    return tuple(chips)


def test_sync_codes_follow_the_standard_notation():
    a = (1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1)
    b = a[:8] + tuple(-v for v in a[8:])
    assert tables.PSC == blocks("a a a -a -a a -a -a a a a -a a -a a a", a)
    assert tables.SSC_Z == blocks("b b b -b b b -b -b b -b b -b -b -b -b -b", b)


def test_log2q_within_one_unit():
    # The table gives 142 at f = 119 against 140.99, so the bound is 1.01.
    # Bits below the eight after the leading one are dropped, so x is compared
    # with its value truncated to nine significant bits.
    for x in range(1, 1 << 20):
        k = x.bit_length() - 1
        truncated = (x >> max(0, k - 8)) << max(0, k - 8)
        assert abs(log2q(x) - 256 * math.log2(truncated)) <= 1.01, x


# --------------------------------------------------------------------------
# Search arithmetic
# --------------------------------------------------------------------------

def test_peak_picker_keeps_peaks_apart():
    values = np.zeros(2560, dtype=np.int64)
    values[100] = 900
    values[110] = 800                     # inside the exclusion zone of 100
    values[2555] = 700                    # 9 chips from 4, across the wrap
    values[4] = 750
    values[[300, 600, 900, 1200, 1500, 1800]] = [10, 20, 30, 40, 50, 60]
    values[2000] = 5
    picked = search.pick_peaks(values, 16)
    assert picked[:2] == [(100, 900), (4, 750)]
    assert [p for p, _ in picked] == [100, 4, 1800, 1500, 1200, 900, 600, 300]


def test_a_cell_is_found_at_its_code_group_and_timing():
    cell = dl.Cell(213, 2 * 5120 * 3 + 1501, [dl.Path(0, 1.0), dl.Path(6, 0.5, 1.0)], cpich=0.5, psc=0.7,
                   ssc=0.7, data=0.5)
    samples_i, samples_q = dl.samples([cell], 90000, noise=1.2, seed=3)

    accumulated = search.slot_energy(samples_i, samples_q, 510, 1, 6)
    position, _ = search.pick_peaks(accumulated, 16)[0]
    assert position == (cell.timing % 5120) // 2

    energies = search.code_energy(samples_i, samples_q, 10240, 10240, position, 1, 7)
    group, shift, _ = search.decode(energies)
    frame_timing = 5120 * shift + 2 * position
    assert group == cell.group
    assert frame_timing == cell.timing - 1

    first = 20000
    buffer_i = samples_i[first:first + 4096]
    buffer_q = samples_q[first:first + 4096]
    capture = (buffer_i, buffer_q, first, int((buffer_i ** 2 + buffer_q ** 2).sum()))
    result = search.verification(capture, group, frame_timing, 8, 64)
    assert result["verified"]
    assert result["code"] == cell.code
    assert result["timing"] == cell.timing

    profile = search.path_search(capture, result["code"], result["timing"] - 32, 8, 4, 96)
    assert profile["strongest"] == 32
    assert 38 in profile["detected"]


# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------

@pytest.mark.parametrize("words, code", [
    ([0x55000001], 1),
    ([0x20020002, 0, 0], 2),
    ([0x12010003], 3),
    ([0x21020004, 16, 0, 0], 4),
    ([0x12010005, 76800], 5),
    ([0x02010006, 0x040D], 5),
    ([0x01120007] + [0] * 18, 5),
    ([0x02010008, 0x040C], 0),
])
def test_packet_checks_in_table_order(words, code):
    samples = (np.zeros(1, dtype=bool), np.zeros(1, dtype=np.int64), np.zeros(1, dtype=np.int64))
    model = srch.Srch(samples, [], [], 8, srch.corners(8)[0])
    assert model.check_packet(srch.Packet(0, words))[0] == code


# --------------------------------------------------------------------------
# Scheduler
# --------------------------------------------------------------------------

def idle_samples(count):
    return np.zeros(count, dtype=bool), np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)


def test_job_packets_wait_for_a_free_queue_entry():
    # The late corner executes a packet three cycles after its last word, so
    # a second VERIFY reaches its last word before the first one is queued.
    verify = [srch.Packet(10, [(srch.OP_VERIFY << 24) | (1 << 16) | tag, (3 << 17) | 1000]) for tag in (1, 2)]
    model = srch.Srch(idle_samples(400), verify, [], 8, srch.corners(8)[1])
    model.queue = [srch.Job("verify", 99) for _ in range(srch.QUEUE_SIZE - 1)]
    model.capture_pending = {"start": 70000, "tag": 98}
    model.run()
    assert len(model.queue) == srch.QUEUE_SIZE
    assert model.packet_index == 1


def test_abort_lets_the_dwell_in_progress_report_and_queues_nothing_after_it():
    cell = dl.Cell(213, 2 * 5120 * 3 + 1501, [dl.Path(0, 1.0), dl.Path(6, 0.5, 1.0)], cpich=0.5, psc=0.7,
                   ssc=0.7, data=0.5)
    buffer_i, buffer_q = dl.samples([cell], 4096, noise=1.2, seed=3)
    abort = srch.Packet(40, [(srch.OP_ABORT << 24) | 5])
    model = srch.Srch(idle_samples(2000), [abort], [], 8, srch.corners(8)[1])
    model.buffer = (buffer_i, buffer_q, 0, int((buffer_i ** 2 + buffer_q ** 2).sum()))

    # two hypotheses of a round, the first of which verifies
    round_ = srch.Round(7)
    round_.state = "dwells"
    round_.jobs_to_enter = [srch.Job("verify", 7, group=cell.group, timing=cell.timing - 1, hypothesis=h,
                                     round=round_) for h in (0, 1)]
    round_.jobs_open = 2
    model.round = round_
    reports = model.run()

    assert [(r.kind, r.tag) for r in reports] == [(srch.RPT_VERIFY, 7)]
    assert reports[0].payload[0] >> 30 == 0b11
    assert model.regs[srch.REG_SLOT] == 0
    assert model.round is None and not model.queue


def test_slot_is_latched_at_the_verification_result():
    # The queue is full, so the path search waits while the host writes SLOT.
    model = srch.Srch(idle_samples(10), [], [], 8, srch.corners(8)[1])
    round_ = srch.Round(7)
    round_.state = "dwells"
    round_.jobs_open = 1
    model.round = round_
    model.queue = [srch.Job("verify", 99) for _ in range(srch.QUEUE_SIZE)]
    model.write_register(srch.REG_SLOT, 5)
    result = srch.Job("verify", 7, hypothesis=2, round=round_, result={"verified": True, "timing": 1000, "code": 16})
    model.round_result(result)
    model.write_register(srch.REG_SLOT, 9)
    assert not model.try_round_jobs()

    model.queue.pop(0)
    assert model.try_round_jobs()
    path = model.queue[-1]
    assert (path.kind, path.slot, path.window, path.hypothesis) == ("path", 5, 1000 - 32, 2)
    assert model.regs[srch.REG_SLOT] == 9


# --------------------------------------------------------------------------
# ABORT, jobs before any capture and capture start
# --------------------------------------------------------------------------

def noise_samples(count, seed=1):
    rng = np.random.default_rng(seed)
    return (np.ones(count, dtype=bool), rng.integers(-8, 8, count, dtype=np.int64),
            rng.integers(-8, 8, count, dtype=np.int64))


def header(opcode, length, tag):
    return (opcode << 24) | (length << 16) | tag


def test_abort_leaves_a_running_host_capture_to_complete():
    packets = [srch.Packet(10, [header(srch.OP_CAPTURE, 1, 3), 100]),
               srch.Packet(100 + 2500, [header(srch.OP_ABORT, 0, 4)]),
               srch.Packet(100 + 4200, [header(srch.OP_READ, 1, 5), (1 << 8) | srch.REG_STATUS]),
               srch.Packet(100 + 4200, [header(srch.OP_VERIFY, 1, 6), (3 << 17) | 1000])]
    for corner in srch.corners(8):
        model = srch.Srch(noise_samples(100 + 4300), packets, [], 8, corner)
        reports = model.run()
        assert [(r.kind, r.tag) for r in reports] == [(srch.RPT_CAPTURE, 3), (srch.RPT_REG_DATA, 5),
                                                      (srch.RPT_VERIFY, 6)]
        assert reports[0].payload[0] == 100
        assert reports[1].payload == [srch.STATUS_BUFFER]
        assert reports[2].payload[6] & 0x1FFFF == 100


def test_abort_drops_a_pending_capture_and_stops_the_rounds_own():
    model = srch.Srch(idle_samples(10), [], [], 8, srch.corners(8)[0])
    abort = srch.Packet(0, [header(srch.OP_ABORT, 0, 4)])
    model.capture_pending = {"start": 5000, "tag": 3}
    model.execute(abort, model.check_packet(abort))
    assert model.capture_pending is None

    round_ = srch.Round(7)
    model.round = round_
    model.capture_running = {"tag": 7, "round": round_, "first": 0, "start": 0}
    model.execute(abort, model.check_packet(abort))
    assert model.round is None and model.capture_running is None and model.buffer is None
    assert not model.status() & srch.STATUS_BUFFER


@pytest.mark.parametrize("opcode, payload", [(srch.OP_VERIFY, [(3 << 17) | 1000]), (srch.OP_PATH, [16, 1000])])
def test_a_job_that_no_capture_can_drain_fails_with_code_7(opcode, payload):
    model = srch.Srch(idle_samples(10), [], [], 8, srch.corners(8)[0])
    job = srch.Packet(0, [header(opcode, len(payload), 9)] + payload)
    model.queue = [srch.Job("verify", 99) for _ in range(srch.QUEUE_SIZE)]
    assert model.check_packet(job) == (7, opcode, 9)

    # held instead while anything can still drain the queue
    for name, value in (("buffer", ([], [], 0, 0)), ("capture_pending", {"start": 5000, "tag": 3}),
                        ("capture_running", {"tag": 3, "first": 0, "start": 0}), ("round", srch.Round(7))):
        setattr(model, name, value)
        assert model.check_packet(job)[0] == 0
        assert not model.can_accept(model.check_packet(job))
        setattr(model, name, None)

    # and queued with an entry free
    model.queue.pop()
    assert model.check_packet(job)[0] == 0


def test_nine_jobs_before_the_first_capture_then_a_capture():
    packets = [srch.Packet(10, [header(srch.OP_VERIFY, 1, tag), (3 << 17) | 1000]) for tag in range(1, 10)]
    packets += [srch.Packet(10, [header(srch.OP_CAPTURE, 1, 10), 2000]),
                srch.Packet(10, [header(srch.OP_READ, 1, 11), (1 << 8) | srch.REG_STATUS])]
    for corner in srch.corners(8):
        model = srch.Srch(noise_samples(2000 + 4200), packets, [], 8, corner)
        reports = model.run()
        kinds = [(r.kind, r.tag) for r in reports]
        assert kinds[:3] == [(srch.RPT_ERROR, 9), (srch.RPT_REG_DATA, 11), (srch.RPT_CAPTURE, 10)]
        assert reports[0].payload == [(srch.OP_VERIFY << 8) | 7]
        assert reports[1].payload == [0]
        assert sorted(kinds[3:]) == [(srch.RPT_VERIFY, tag) for tag in range(1, 9)]


def test_round_settings_are_latched_at_the_first_sample_of_each_step():
    step1 = 5 * 5120 + 510 - 4 * 5120
    step2 = 4 * 5120
    packets = [srch.Packet(3000, [header(srch.OP_SEARCH, 0, 1)]),
               srch.Packet(3000, [header(srch.OP_WRITE, 2, 2), srch.REG_PSC, 0x00050302]),
               srch.Packet(3000, [header(srch.OP_WRITE, 2, 3), srch.REG_SSC, 0x00000902]),
               srch.Packet(0, [header(srch.OP_WRITE, 2, 4), srch.REG_SSC, 0x00000301],
                           after=(header(srch.RPT_STEP1, 8, 1), 0))]
    model = srch.Srch(noise_samples(step2 + 10), packets, [], 8, srch.corners(8)[1])
    model.run()
    r = model.round
    assert (r.step1_start, r.psc_slots, r.psc_shift, r.psc_excl) == (step1, 2, 3, 5)
    assert (r.step2_start, r.ssc_frames, r.ssc_shift) == (step2, 1, 3)
    assert r.capture_at == step2
    step1_report = next(rep for rep in model.reports if rep.kind == srch.RPT_STEP1)
    written = next(t for t, tag in model.writes if tag == 4)
    assert step1_report.end < written < model.edge(step2)


def test_a_capture_at_hc_0_starts_with_the_first_sample_after_either_reset():
    count = 30 + 4200
    valid, samples_i, samples_q = noise_samples(3 * count)
    for start in (0, count, 2 * count):
        valid[start:start + 30] = False
    events = [srch.Event(count - 1, 1, 4), srch.Event(2 * count - 1, 2, 2)]
    packets = [srch.Packet(1, [header(srch.OP_CAPTURE, 1, 1), 0]),
               srch.Packet(count + 2, [header(srch.OP_CAPTURE, 1, 2), 0]),
               srch.Packet(2 * count + 5, [header(srch.OP_CAPTURE, 1, 3), 0])]
    for corner in srch.corners(8):
        model = srch.Srch((valid, samples_i, samples_q), packets, events, 8, corner)
        reports = [r for r in model.run() if r.kind == srch.RPT_CAPTURE and r.status == "sent"]
        assert [(r.tag, r.payload[0]) for r in reports] == [(1, 0), (2, 0), (3, 0)]
