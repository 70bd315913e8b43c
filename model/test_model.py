"""Self-tests of the reference model"""

import math
import sys

import numpy as np

from . import coding
from . import detector as D
from . import longcode
from . import receiver as RX
from . import tables as T
from . import transmitter as TX

FAILURES = []


def check(name, problems):
    if problems:
        FAILURES.append(name)
        print(f"FAIL {name}: {problems[:3]}", flush=True)
    else:
        print(f"ok   {name}", flush=True)


# Long code
def c2_mask_problems(x_mask, y_mask, samples=4000):
    """Compare c2 from tap masks with the explicitly shifted Gold sequence."""
    problems = []
    if x_mask != T.mat_pow(T.X_STEP, T.LC_C2_SHIFT)[0]:
        problems.append("x mask differs from row 0 of A^16777232")
    if y_mask != T.mat_pow(T.Y_STEP, T.LC_C2_SHIFT)[0]:
        problems.append("y mask differs from row 0 of A^16777232")
    length = T.LC_C2_SHIFT + samples
    code = 0x2C4E1
    xs = longcode.lfsr_sequence(T.x_init(code), T.LC_X_FEEDBACK, length + T.LC_BITS)
    ys = longcode.lfsr_sequence(T.Y_INIT, T.LC_Y_FEEDBACK, length + T.LC_BITS)
    shifted = xs[T.LC_C2_SHIFT:length] ^ ys[T.LC_C2_SHIFT:length]
    masked = (longcode.masked_parity(xs, x_mask, samples)
              ^ longcode.masked_parity(ys, y_mask, samples))
    bad = np.nonzero(shifted != masked)[0]
    if len(bad):
        problems.append(f"c2 differs from the shifted sequence at chips {bad[:4].tolist()}")
    return problems


def sequence_problems():
    """The block LFSR generator against single steps of the register."""
    problems = []
    for code in (0, 1, 0xFFFFFF):
        c1, c2 = longcode.frame_code(code)
        x, y = T.x_init(code), T.Y_INIT
        for n in range(3000):
            b1 = (x ^ y) & 1
            b2 = T.parity(x & T.LC_C2_X_MASK) ^ T.parity(y & T.LC_C2_Y_MASK)
            if b1 != c1[n] or b2 != c2[n]:
                problems.append((code, n))
                break
            x, y = longcode.step_states(x, y, 1)
    return problems


def jump_problems(jump, codes=(0, 1, 0x800000, 0xFFFFFF, 0x5A5A5A, 0x123456)):
    problems = []
    for code in codes:
        x, y = T.x_init(code), T.Y_INIT
        for slot in range(15):
            if T.x_start(code, slot, jump) != x:
                problems.append(("x", code, slot))
            if T.y_start(slot) != y:
                problems.append(("y", code, slot))
            x, y = longcode.step_states(x, y, T.SLOT_CHIPS)
    return problems


# Coding
def permutation_problems(basis):
    rows = [sum(basis[i][n] << n for n in range(5)) for i in range(32)]
    return [] if sorted(rows) == list(range(32)) else ["M(i,0..4) is not a permutation"]


def distance_problems(basis):
    weights = {}
    for word in range(1, 1024):
        weight = sum(coding.encode_info(word, basis)) + sum(
            sum(((word >> n) & 1) * basis[i][n] for n in range(10)) % 2 for i in (30, 31))
        weights[weight] = weights.get(weight, 0) + 1
    # The (32,10) code has weights 12, 16, 20 and 32 only.
    expected = {12: 240, 16: 542, 20: 240, 32: 1}
    return [] if weights == expected else [f"weight distribution {sorted(weights.items())}"]


def round_trip_problems(basis, fast=False, words=range(1024)):
    problems = []
    for word in words:
        etfci, rsn, happy = coding.unpack_info(word)
        bits = coding.encode(etfci, rsn, happy, basis=basis)
        soft = [40 * (1 - 2 * b) for b in bits]
        got = coding.decode(soft, 0, 0, fast=fast)
        # A noiseless word must correlate fully, or a wrong table bit would
        # hide behind the code's error correction.
        if (got["etfci"], got["rsn"], got["happy"]) != (etfci, rsn, happy) \
                or abs(got["score"]) != 40 * 30:
            problems.append(word)
    return problems


def noisy_decode_problems(trials=300, amp=20, sigma=14):
    rng = np.random.default_rng(5)
    wrong = 0
    for _ in range(trials):
        word = int(rng.integers(1024))
        bits = coding.encode_info(word)
        soft = [int(np.clip(round(amp * (1 - 2 * b) + rng.normal(0, sigma)), -128, 127))
                for b in bits]
        got = coding.decode(soft, 0, 0)
        fast = coding.decode(soft, 0, 0, fast=True)
        if got != fast:
            return ["table and transform decoders differ"]
        wrong += got["word"] != word
    # At an amplitude of 20 over a noise deviation of 14 the word error rate
    # is well below 1 %.
    return [] if wrong <= 2 else [f"{wrong} of {trials} words wrong"]


def tie_problems():
    """Equal magnitudes keep the first candidate in (mask, Walsh) order."""
    problems = []
    soft = [0] * 30
    if coding.decode(soft, 0, 0)["word"] != 0:
        problems.append("all-zero input must give mask 0, Walsh 0, positive")
    a = coding.encode_info(0x41)
    b = coding.encode_info(0x01)
    soft = [20 * ((1 - 2 * x) + (1 - 2 * y)) for x, y in zip(a, b)]
    scores = coding.score_table(soft)
    if abs(scores[0][1]) != abs(scores[1][1]):
        problems.append("tie vector has no tie")
    if coding.decode(soft, 0, 0)["mask"] != 0:
        problems.append("tie must keep mask 0")
    return problems


def dtx_problems():
    problems = []
    soft = [10 * (1 - 2 * b) for b in coding.encode_info(0x155)]
    score = coding.decode(soft, 0, 0)["score"]
    edge = score * score << 8
    if coding.decode(soft, edge, 1)["dtx"] != 0:
        problems.append("equal must not be DTX")
    if coding.decode(soft, edge + 1, 1)["dtx"] != 1:
        problems.append("threshold above must be DTX")
    if coding.decode(soft, edge + 1, 1)["etfci"] != 0:
        problems.append("DTX must clear the fields")
    return problems


# Receiver
def lane_problems():
    """A clean single-path slot gives soft values with the sent signs."""
    problems = []
    rng = np.random.default_rng(9)
    for np_count, slot, code in ((8, 0, 77), (3, 14, 0xFFFFFF), (5, 7, 0x123456)):
        word = (int(rng.integers(128)), int(rng.integers(4)), int(rng.integers(2)))
        ue = TX.UE(code, [TX.Epoch(0, np_count, [TX.Path(0, [1.2, 0.9j])])],
                   {g: word for g in range(20)})
        t0 = 2 * T.FRAME_CHIPS + slot * T.SLOT_CHIPS
        chips = TX.quantize(ue.received(t0, T.SLOT_CHIPS), 0.3, rng)
        out = RX.lane_job(chips, np_count, slot, code=code)
        bits = coding.encode(*word)[10 * (slot % 3):10 * (slot % 3) + 10]
        signs = [1 - 2 * b for b in bits]
        if any(v * s <= 0 for v, s in zip(out["v"], signs)):
            problems.append((np_count, slot, out["v"]))
        states = (T.x_start(code, slot), T.y_start(slot))
        again = RX.lane_job(chips, np_count, slot, states=states)
        if again["v"] != out["v"] or again["n"] != out["n"]:
            problems.append("code number and start states disagree")
    return problems


def subframe_problems():
    """Three slots of two paths through combining and decoding."""
    rng = np.random.default_rng(4)
    code = 0x0BEEF1
    word = (93, 2, 1)
    paths = [TX.Path(100, [0.9, 0.5j]), TX.Path(180, [0.4, -0.7])]
    ue = TX.UE(code, [TX.Epoch(0, 6, paths)], {g: word for g in range(20)})
    t0 = 2 * T.FRAME_CHIPS
    chips = TX.quantize(ue.received(t0, T.SUBFRAME_CHIPS + 400), 0.8, rng)
    contributions = []
    for path in paths:
        for slot in range(3):
            start = path.offset + slot * T.SLOT_CHIPS
            out = RX.lane_job(chips[start:start + T.SLOT_CHIPS], 6, slot, code=code)
            contributions.append((slot, out["v"], out["n"]))
    sb, nsum = RX.combine(contributions)
    got = coding.decode(sb, nsum, 256)
    if (got["etfci"], got["rsn"], got["happy"], got["dtx"]) != word + (0,):
        return [got]
    return []


def scaling_problems(scale_h, scale_v, scale_sb, path_noise):
    """Rounding and saturation of the four scaling steps at their edges."""
    problems = []
    cases_h = {15: 0, 16: 1, 47: 1, 48: 2, -16: 0, -17: -1, -48: -1, -49: -2,
               16367: 511, 16368: 511, -16400: -512, 65535: 511, -65536: -512}
    for total, want in cases_h.items():
        if scale_h(total) != want:
            problems.append(("h", total, scale_h(total), want))
    cases_v = {255: 0, 256: 1, 767: 1, 768: 2, -256: 0, -257: -1, -768: -1, -769: -2,
               (1 << 20): 2047, -(1 << 20): -2048}
    got = scale_v(list(cases_v))
    for (total, want), value in zip(cases_v.items(), got):
        if value != want:
            problems.append(("v", total, value, want))
    cases_sb = {3: 0, 4: 1, 11: 1, 12: 2, -4: 0, -5: -1, -12: -1, -13: -2, 1020: 127,
                1016: 127, -1028: -128, 8191: 127, -8192: -128}
    for acc, want in cases_sb.items():
        if scale_sb(acc) != want:
            problems.append(("sb", acc, scale_sb(acc), want))
    cases_n = {((4096, 0), (1, 0)): 1, ((4095, 0), (1, 0)): 0, ((100, 200), (300, 400)): 26,
               ((524287, 524287), (65535, 65535)): (1 << 20) - 1}
    for (mags, qs), want in cases_n.items():
        if path_noise(mags, qs) != want:
            problems.append(("n", mags, qs, path_noise(mags, qs), want))
    return problems


def bias_problems(jobs=24):
    """Noise alone must give soft values and soft bits centred on zero."""
    rng = np.random.default_rng(12)
    values = []
    for k in range(jobs):
        chips = TX.quantize(np.zeros((T.SLOT_CHIPS, 2), dtype=complex), 2.0, rng)
        # Noise alone still gives a channel estimate, so v carries noise too.
        out = RX.lane_job(chips, 8, k % 15, code=0x1357 + k)
        values += out["v"]
    soft = np.array(values, dtype=np.int64).reshape(-1, 4, 10)
    sb = [RX.scale_sb(int(a)) for a in soft.sum(axis=1).flatten()]
    mean_v = float(np.mean(values))
    mean_sb = float(np.mean(sb))
    spread = float(np.std(values)) / math.sqrt(len(values))
    problems = []
    # Floor shifts move every step by half an LSB toward minus infinity.
    if abs(mean_v) > max(0.25, 4 * spread):
        problems.append(f"mean v {mean_v:.3f} (standard error {spread:.3f})")
    if abs(mean_sb) > 0.25:
        problems.append(f"mean soft bit {mean_sb:.3f}")
    return problems


def width_problems():
    problems = []
    try:
        RX.check_width("S", [(1 << 25) - 1, -(1 << 25)], 26)
    except OverflowError as error:
        problems.append(f"in-range S rejected: {error}")
    try:
        RX.check_width("S", [1 << 25], 26)
        problems.append("S = 2^25 accepted in 26 bits")
    except OverflowError:
        pass
    return problems


# Timing model
def expiry_detector():
    det = D.Detector(4)
    ctx = D.Context(5, 3, 0, [1, 0, 0, 0], [300, 0, 0, 0])
    for addr, data in ctx.writes(0):
        det.write(0, addr, data)
    det.write(0, 0x00C, 1)
    det.write(0, 0x004, 1)
    bi_of = {}
    lead = 100
    for index in range(lead + 2 * T.SUBFRAME_CHIPS + 2 * T.BUFFER_CHIPS):
        frame = int(index >= lead and (index - lead) % T.FRAME_CHIPS == 0)
        det.chip(index, 0, frame)
        if det.synced:
            bi_of[index] = (det.bi - 1) % T.BUFFER_CHIPS
    return det, bi_of


def expiry_problems(base_shift=0):
    """The expiry chip of each result is the one that overwrites its first chip."""
    det, bi_of = expiry_detector()
    problems = []
    if len(det.results) < 2:
        return ["fewer than two results"]
    for res in det.results:
        base = (res.base + base_shift) % T.BUFFER_CHIPS
        want = next((i for i in sorted(bi_of) if i > res.t_last and bi_of[i] == base), None)
        got = det.expire_index(res)
        if got != want:
            problems.append((res.subframe, got, want))
    return problems


def wrap_problems(wrap_age=D.WRAP_AGE):
    """A result enqueued after its first chip was overwritten expires at once."""
    det, bi_of = expiry_detector()
    problems = []
    for res in det.results:
        overwrite = det.expire_index(res)
        if overwrite is None:
            continue
        by_age = {(bi_of[i] - res.base) % T.BUFFER_CHIPS: i for i in sorted(bi_of)
                  if res.t_last - T.BUFFER_CHIPS < i < overwrite}
        # Enqueue times, each with the expiry chip that the rule gives
        cases = [(res.t_last + 1, overwrite), (overwrite - 1, overwrite),
                 (overwrite + 1, overwrite + 1), (overwrite + 154, overwrite + 154),
                 (overwrite + 3000, overwrite + 3000)]
        if D.WRAP_AGE in by_age and D.WRAP_AGE - 1 in by_age:
            cases.append((by_age[D.WRAP_AGE] + 1, overwrite))
            cases.append((by_age[D.WRAP_AGE - 1] + 1, by_age[D.WRAP_AGE - 1] + 1))
        else:
            problems.append(("no chip at the wrap age", res.subframe))
        for enqueue, want in cases:
            got = det.expiry_at(res, enqueue, wrap_age)
            if got != want:
                problems.append((res.subframe, enqueue, got, want))
    return problems


def timing_problems():
    problems = []
    if D.sdiff(70, 38300) != 170 or D.sdiff(38300, 70) != -170:
        problems.append("sdiff across the frame wrap")

    # Two new paths at 5110 and 5130, committed at frame chip 7680, start
    # in the same subframe.
    det = TimedDetector()
    det.run_to(7680)
    det.program(0, D.Context(5, 4, 0, [1, 1, 0, 0], [5110, 5130, 0, 0]))
    if det.users[0].start_k != 1:
        problems.append(f"start subframe {det.users[0].start_k}, expected 1")
    return problems


LEAD = 100


class TimedDetector(D.Detector):
    """A detector fed with empty chips, frame chip 0 at stream index LEAD."""

    def __init__(self):
        super().__init__(4)
        self.index = 0
        self.write(0, 0x004, 1)

    def run_to(self, fc):
        """Accept chips up to frame chip fc of the first frame."""
        while self.index <= LEAD + fc:
            self.chip(self.index, 0, int(self.index == LEAD))
            self.index += 1

    def program(self, user, ctx):
        for addr, data in ctx.writes(user):
            self.write(self.index, addr, data)
        self.write(self.index, 0x00C, 1 << user)

    def subframes(self):
        return [(r.user, r.subframe, r.error) for r in self.results]


def running_detector(offset=300, thr=100):
    """One user with one path, committed before the frame pulse."""
    det = TimedDetector()
    det.program(0, D.Context(5, 3, thr, [1, 0, 0, 0], [offset, 0, 0, 0]))
    return det


def commit_between_problems():
    """A running user's commit waits for the next slot-2 ready event."""
    problems = []

    # Write between subframe 0's close (8044) and subframe 1's slot-0 event
    det = running_detector()
    det.run_to(8100)
    det.write(det.index, 0x408, 200)
    det.write(det.index, 0x00C, 1)
    if not det.users[0].commit_pending:
        problems.append("commit written between subframes applied at once")
    det.run_to(15723)
    if not det.users[0].commit_pending:
        problems.append("commit applied before subframe 1 closed")
    det.run_to(15724)
    if det.users[0].commit_pending or det.users[0].start_k != 3:
        problems.append(f"after subframe 1 closed: pending {det.users[0].commit_pending}, "
                        f"start subframe {det.users[0].start_k}, expected 3")
    if det.subframes() != [(0, 0, 0), (0, 1, 0)] or det.results[-1].thr != 100:
        problems.append(f"results {det.subframes()}, expected subframes 0 and 1 at threshold 100")

    # Write before the close, applied at it, K from the ready chip 8044
    det = running_detector()
    det.run_to(8000)
    det.write(det.index, 0x00C, 1)
    det.run_to(8044)
    if det.users[0].commit_pending or det.users[0].start_k != 2:
        problems.append(f"commit pending at the close: start subframe {det.users[0].start_k}, "
                        "expected 2")
    return problems


def start_at_write_problems():
    """At a write, K is taken from the frame chip of the last accepted chip."""
    problems = []
    det = TimedDetector()
    det.run_to(1000)
    det.program(0, D.Context(5, 3, 0, [1, 0, 0, 0], [1256, 0, 0, 0]))
    det.program(1, D.Context(6, 3, 0, [1, 0, 0, 0], [1255, 0, 0, 0]))
    got = (det.users[0].start_k, det.users[1].start_k)
    if got != (0, 1):
        problems.append(f"start subframes {got} at 256 and 255 chips, expected (0, 1)")
    return problems


def resync_commit_problems():
    """A commit pending at a re-synchronisation is applied there, K from frame chip 0."""
    problems = []
    det = running_detector()
    det.run_to(4000)
    det.write(det.index, 0x410, (1 << 31) | 500)
    det.write(det.index, 0x00C, 1)
    det.run_to(4999)
    det.chip(det.index, 0, 1)
    user = det.users[0]
    if user.commit_pending or user.active.offsets[0] != 500 or user.start_k != 0:
        problems.append(f"after the re-synchronisation: pending {user.commit_pending}, "
                        f"offset {user.active.offsets[0]}, start subframe {user.start_k}")
    if det.subframes() != [(0, 0, 1)] or det.lost_subframes != 1:
        problems.append(f"results {det.subframes()}, lost {det.lost_subframes}, "
                        "expected one error result for subframe 0")
    return problems


def enable_problems():
    """An enable change flushes the users, and no job is queued while enable is 0."""
    problems = []
    det = running_detector()
    det.run_to(3990)
    det.write(det.index, 0x410, (1 << 31) | 700)
    det.write(det.index, 0x00C, 1)
    det.run_to(4000)

    # Clear enable with subframe 0 open and the commit pending
    det.write(det.index, 0x004, 0)
    user = det.users[0]
    if det.subframes() != [(0, 0, 1)] or det.lost_subframes != 1:
        problems.append(f"at the clear: results {det.subframes()}, lost {det.lost_subframes}")
    if user.commit_pending or user.active.offsets[0] != 700 or user.start_k != 1:
        problems.append(f"at the clear: pending {user.commit_pending}, offset "
                        f"{user.active.offsets[0]}, start subframe {user.start_k}, expected 1")

    # Stay idle past the slot-0 event of subframe 1 at 11004
    jobs = len(det.jobs)
    det.run_to(12000)
    if len(det.jobs) != jobs:
        problems.append(f"{len(det.jobs) - jobs} jobs queued while enable was 0")

    # Set enable at 12000, so the user restarts at subframe 2 (16060)
    det.write(det.index, 0x004, 1)
    if user.start_k != 2:
        problems.append(f"at the set: start subframe {user.start_k}, expected 2")
    det.run_to(16060 + T.SLOT_CHIPS + T.READY_GUARD)
    slots = [(job.slot, job.t_ready - LEAD) for job in det.jobs[jobs:]]
    if slots != [(6, 18684)]:
        problems.append(f"jobs after the set {slots}, expected slot 6 at frame chip 18684")
    return problems


def main():
    print("test_model: long code", flush=True)
    check("c2 masks against the shifted sequence", c2_mask_problems(T.LC_C2_X_MASK, T.LC_C2_Y_MASK))
    check("block generator against single steps", sequence_problems())
    check("jump matrix and y table against stepping", jump_problems(T.LC_X_JUMP))

    print("test_model: coding", flush=True)
    basis = T.rm_basis()
    check("basis columns 0..4 form a permutation", permutation_problems(basis))
    check("(32,10) weight distribution", distance_problems(basis))
    check("round trip, all 1024 words", round_trip_problems(basis))
    check("round trip through the transform decoder", round_trip_problems(basis, fast=True,
                                                                         words=range(0, 1024, 7)))
    check("decode under noise", noisy_decode_problems())
    check("tie rule", tie_problems())
    check("DTX compare", dtx_problems())

    print("test_model: receiver and timing", flush=True)
    check("lane soft values", lane_problems())
    check("subframe decode", subframe_problems())
    check("timing rules", timing_problems())
    check("commit of a running user between subframes", commit_between_problems())
    check("start subframe from the last accepted chip", start_at_write_problems())
    check("commit pending at a re-synchronisation", resync_commit_problems())
    check("enable changes", enable_problems())
    check("result expiry chip", expiry_problems())
    check("result expiry when the count has wrapped", wrap_problems())

    print("test_model: numerics", flush=True)
    check("rounding and saturation of h, v, sb and n",
          scaling_problems(RX.scale_h, RX.scale_v, RX.scale_sb, RX.path_noise))
    check("soft values and soft bits of noise centred on zero", bias_problems())
    check("register width check", width_problems())

    # Each check must fail on a wrong input; these runs are expected to fail.
    print("test_model: checks on deliberately wrong tables and numerics", flush=True)
    bad_basis = [row[:] for row in basis]
    bad_basis[17][7] ^= 1
    bad_jump = list(T.LC_X_JUMP)
    bad_jump[3] ^= 1 << 11
    floor_h = lambda total: int(RX.sat_array(int(total) >> 5, 10))
    floor_v = lambda soft: [int(x) for x in RX.sat_array(np.asarray(soft) >> 9, 12)]
    floor_sb = lambda acc: coding.sat(acc >> 3, 8)
    noise_14 = lambda mags, qs: coding.usat((mags[0] * qs[0] + mags[1] * qs[1]) >> 14, 20)
    saved = RX.scale_v, RX.scale_sb
    RX.scale_v, RX.scale_sb = floor_v, floor_sb
    try:
        floor_bias = bias_problems()
    finally:
        RX.scale_v, RX.scale_sb = saved
    negatives = {
        "scaling check with a floor h": scaling_problems(floor_h, RX.scale_v, RX.scale_sb,
                                                         RX.path_noise),
        "scaling check with a floor v": scaling_problems(RX.scale_h, floor_v, RX.scale_sb,
                                                         RX.path_noise),
        "scaling check with a floor sb": scaling_problems(RX.scale_h, RX.scale_v, floor_sb,
                                                          RX.path_noise),
        "scaling check with a noise shift of 14": scaling_problems(RX.scale_h, RX.scale_v,
                                                                   RX.scale_sb, noise_14),
        "bias check with floor v and sb": floor_bias,
        "expiry check against a base one chip off": expiry_problems(base_shift=1),
        "wrap check without the wrap test": wrap_problems(wrap_age=0),
        "round trip with basis bit M(17,7) flipped": round_trip_problems(bad_basis),
        "weight distribution with M(17,7) flipped": distance_problems(bad_basis),
        "c2 check with x mask bit 5 flipped": c2_mask_problems(T.LC_C2_X_MASK ^ 32, T.LC_C2_Y_MASK),
        "jump check with a jump bit flipped": jump_problems(bad_jump, codes=(0x5A5A5A,)),
    }
    for name, problems in negatives.items():
        if problems:
            print(f"ok   {name}: fails as it must ({len(problems)} problems, first {problems[0]})",
                  flush=True)
        else:
            FAILURES.append(name)
            print(f"FAIL {name}: the check passed a wrong table", flush=True)

    if FAILURES:
        print(f"test_model: {len(FAILURES)} FAILED: {FAILURES}", flush=True)
        sys.exit(1)
    print("test_model: all checks passed", flush=True)


if __name__ == "__main__":
    main()
