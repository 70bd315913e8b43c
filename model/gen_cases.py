"""Generate the test vectors under tests/cases/"""

import argparse
import math
import os
import sys

import numpy as np

from . import coding
from . import detector as D
from . import receiver as RX
from . import tables as T
from . import transmitter as TX

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

OP_WRITE = 1
OP_READ = 2
OP_READ_ERROR = 3
OP_WRITE_ERROR = 4
OP_STALL = 5
OP_RESET = 6
OP_READ_RANGE = 7
DOMAIN_CORE = 0
DOMAIN_CPRI = 1
DOMAIN_HCLK = 2

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_COMMIT = 0x00C
REG_JOB_DROPS = 0x010
REG_RESULT_DROPS = 0x014
REG_LOST_SUBFRAMES = 0x018
REG_SLOT_ERRORS = 0x01C

CPRI_NS = 16.276
CORE_NS = 13.02
HCLK_NS = 20.0
AHB_CYCLES = 25
ACTION_LAG = 1024
SLACK_MARGIN = 300
EXPIRY_MARGIN = 64
EXPIRY_CYCLES = 600
QUEUE_DEPTH = (8, 10)
NOMINAL_THR = 3300
END = "end"


def path_delay(offsets, p):
    """Delay of path p as a chip count, continuous across the frame wrap."""
    return offsets[0] + D.sdiff(offsets[p], offsets[0])


def id_value(lanes):
    return (0xED9C << 16) | (0x01 << 8) | (lanes & 0xF)


class Case:
    def __init__(self, name, description, lanes, gap, chips, pre_roll=1024,
                 sigma=1.0, seed=1):
        self.name = name
        self.description = description
        self.lanes = lanes
        self.gap = gap
        self.chips = chips
        self.pre_roll = pre_roll
        self.sigma = sigma
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.ues = {}
        self.amps = {}
        self.contexts = {}
        self.actions = []
        self.thr = None
        self.allow_decode_differs = False
        self.overload = False
        self.notes = []
        self.last_ready = None
        self.load_window = None
        self.expiry_allowed = False
        self.probe = False
        self.probe_second = ()
        self.probe_first_dtx = True
        self.user_thr = {}
        self.slot_extra = []
        self.slot_missing = []
        self.resyncs = []
        self.changes = []

    # Clock arithmetic
    @property
    def cycles_per_chip(self):
        return self.gap * CPRI_NS / CORE_NS

    def t_abs(self, index):
        return index + 2 * T.FRAME_CHIPS - self.pre_roll

    def index_of_fc(self, fc, frame=0):
        """Stream index of frame chip fc in the frame that starts at pre_roll."""
        return self.pre_roll + frame * T.FRAME_CHIPS + fc

    # Building blocks
    def add_user(self, user, code, np_count, offsets, enables=None, amp=0.5,
                 words=None, dtx=(), beta_ec=0.8, spread_gain=True):
        enables = enables or [1] * len(offsets)
        offsets = list(offsets) + [0] * (D.PATHS - len(offsets))
        enables = list(enables) + [0] * (D.PATHS - len(enables))
        paths = []
        for p in range(D.PATHS):
            if enables[p]:
                paths.append(TX.Path(path_delay(offsets, p), self.random_gains(amp, spread_gain)))
        if words is None:
            words = {}
            for g in range(40):
                if g in dtx or ("all" in dtx):
                    continue
                words[g] = (int(self.rng.integers(128)), int(self.rng.integers(4)),
                            int(self.rng.integers(2)))
        self.ues[user] = TX.UE(code, [TX.Epoch(0, np_count, paths)], words,
                               beta_ec=beta_ec, seed=self.seed * 100 + user)
        self.contexts[user] = D.Context(code, np_count, 0, enables, offsets)
        self.amps[user] = amp

    def random_gains(self, amp, spread=True):
        out = []
        for _ in range(2):
            scale = 0.6 + 0.8 * self.rng.random() if spread else 1.0
            out.append(amp * scale * np.exp(2j * np.pi * self.rng.random()))
        return out

    def thr_of(self, act):
        user = (act["addr"] - D.USER_BASE) // D.USER_STRIDE
        return self.user_thr.get(user, self.thr)

    def action(self, op, chip, addr=0, data=0, lag=None):
        act = {"op": op, "chip": chip, "addr": addr, "data": data}
        # A timed action gives the largest delay at which its outcome still holds.
        if lag is not None:
            act["lag"] = lag
        self.actions.append(act)

    def program(self, chip, users, contexts=None, enable=True):
        contexts = contexts or self.contexts
        mask = 0
        for u in users:
            for addr, data in contexts[u].writes(u):
                # Skip disabled paths at offset 0, which the reset state already holds.
                if addr % 0x20 >= 0x10 and data == 0:
                    continue
                self.action(OP_WRITE, chip, addr, data if addr % 0x20 != 0x08
                            else "thr")
            mask |= 1 << u
        self.action(OP_WRITE, chip, REG_COMMIT, mask)
        if enable:
            self.action(OP_WRITE, chip, REG_CTRL, 1)

    def load_pct(self, users=None):
        """Lane-busy share of a slot with every enabled path of the users."""
        cycles = 0
        for u, ctx in self.contexts.items():
            if users is not None and u not in users:
                continue
            cycles += sum(ctx.enables) * (ctx.np_count * 128 + 1280 + 24 + self.lanes)
        return 100.0 * cycles / (self.lanes * T.SLOT_CHIPS * self.cycles_per_chip)


# Signal and model runs
def make_samples(case):
    signal = np.zeros((case.chips, 2), dtype=complex)
    t0 = case.t_abs(0)
    for ue in case.ues.values():
        signal += ue.received(t0, case.chips)
    return TX.quantize(signal, case.sigma, np.random.default_rng(case.seed + 1000))


def stream_words(case, samples):
    words = []
    for index in range(case.chips):
        t = case.t_abs(index)
        # Frame and slot pulses follow a re-synchronisation from its chip on
        moved = [r for r in case.resyncs if r <= index]
        if moved:
            t = index - moved[-1]
        frame = int(t % T.FRAME_CHIPS == 0)
        slot = int(t % T.SLOT_CHIPS == 0)
        if index in case.slot_extra:
            slot = 1
        if index in case.slot_missing:
            slot = 0
        words.append((frame << 17) | (slot << 16) | RX.pack_chip(samples[index]))
    return words


def user_reg_mask(addr):
    reg = (addr - D.USER_BASE) % D.USER_STRIDE
    return {0x00: 0xFFFFFF, 0x04: 0xF, 0x08: 0xFFFF}.get(reg, 0x8000FFFF if reg >= 0x10 else 0)


def resolved_actions(case):
    out = []
    shadow = {}
    for act in case.actions:
        act = dict(act)
        if act["chip"] == END:
            act["chip"] = case.chips - 1
        if act["data"] == "thr":
            act["data"] = case.thr_of(act)
        # Follow the shadow copies, which a core reset clears
        if act["op"] == OP_WRITE and act["addr"] >= D.USER_BASE:
            shadow[act["addr"]] = act["data"] & user_reg_mask(act["addr"])
        elif act["op"] == OP_RESET and act["data"] & 3 == DOMAIN_CORE:
            shadow = {}
        if act["data"] == "shadow":
            act["data"] = shadow.get(act["addr"], 0)
        out.append(act)
    return out


def run_model(case, words, lag=0):
    users = max(case.contexts) + 1 if case.contexts else 1
    users = max(users, 4 * case.lanes)

    def ue_subframe(u, t_start, off0):
        return (case.t_abs(t_start) - off0 + T.FRAME_CHIPS) // T.SUBFRAME_CHIPS

    det = D.Detector(users, ue_subframe)
    actions = resolved_actions(case)
    by_chip = {}
    for act in actions:
        # A cpri reset is placed exactly on its chip by the testbench rule.
        exact = act["chip"] == 0 or (act["op"] == OP_RESET and act["data"] & 3 == DOMAIN_CPRI)
        shift = 0 if exact else min(lag, act.get("lag", lag))
        by_chip.setdefault(act["chip"] + shift, []).append(act)
    stalls = []
    resets = []
    lost_until = -1
    for index in range(case.chips):
        for act in by_chip.get(index, ()):
            if act["op"] == OP_WRITE:
                det.write(index, act["addr"], act["data"])
            elif act["op"] == OP_STALL:
                stalls.append((index, index + act["data"] / case.cycles_per_chip))
            elif act["op"] == OP_RESET:
                domain = act["data"] & 3
                cycles = act["data"] >> 16
                resets.append((index, domain))
                if domain == DOMAIN_CORE:
                    det.reset_core(index)
                    lost_until = index + math.ceil(cycles / case.cycles_per_chip) + 8
                elif domain == DOMAIN_CPRI:
                    det.reset_cpri(index)
        if index <= lost_until:
            continue
        word = words[index]
        det.chip(index, word & 0xFFFF, word >> 17 & 1)
    det.stalls = stalls
    det.resets = resets
    return det


def annotate(case, det):
    cpc = case.cycles_per_chip
    jobs = [j for j in det.jobs if not j.dropped]
    D.lane_schedule(jobs, case.lanes, cpc)
    uncertainty = 200 + 2000 / cpc
    for res in det.results:
        finish = [j.est_finish for j in res.jobs if not j.dropped]
        res.t_done = (max(finish) if finish else res.t_last) + 300 / cpc
        worst = 0
        for j in res.jobs:
            if j.dropped:
                continue
            if j.est_drop:
                worst = 10 ** 6
            else:
                worst = max(worst, j.est_start - j.t_ready)
        res.worst_wait = worst
        if worst > 1800 - SLACK_MARGIN:
            res.may_error = 1
        window = (res.t_last, res.t_done + uncertainty)
        for index, domain in det.resets:
            if domain == DOMAIN_CORE and window[0] < index <= window[1] + uncertainty:
                res.may_drop = 1
        res.expire_index = det.expire_index(res)
        stalled = False
        for start, end in det.stalls:
            if window[0] <= end and window[1] >= start:
                res.may_drop = 1
                stalled = True
                expiry_check(res, end, uncertainty)
        if not stalled:
            enqueue_check(case, det, res)
    # Results of subframes cut by a core reset never appear; the model
    # dropped them already.
    return det


def expiry_check(res, stall_end, uncertainty):
    """Mark a result that can wait in the queue until its first chip is overwritten."""
    if res.expire_index is None or res.error:
        return
    # The expiry chip is exact and the stall ends within a few chips of its
    # nominal end, so a small margin covers both. Whether the result waits
    # at all rests on the schedule estimate and takes its full uncertainty.
    surely_waiting = res.t_done + uncertainty <= stall_end
    if surely_waiting and res.expire_index + EXPIRY_MARGIN <= stall_end:
        res.error = 1
        res.expired = True
    elif res.expire_index - EXPIRY_MARGIN <= stall_end:
        res.may_error = 1


def enqueue_check(case, det, res):
    """Mark a result that can be enqueued after its first chip is overwritten."""
    if res.error:
        return
    # Without contention the estimate follows the lanes to within a few
    # hundred cycles, so this margin is far tighter than the stall window's.
    margin = EXPIRY_MARGIN + EXPIRY_CYCLES / case.cycles_per_chip
    late = det.expiry_at(res, res.t_done + margin)
    early = det.expiry_at(res, res.t_done - margin)
    res.expiry_slack = None
    if res.expire_index is not None:
        res.expiry_slack = res.expire_index - res.t_done
    if late is None or late > res.t_done + margin:
        return
    if early is not None and early <= res.t_done - margin:
        res.error = 1
        res.expired = True
    else:
        res.may_error = 1
    res.near_expiry = True


def result_key(res):
    d = res.decoded
    if res.error:
        return (res.user, res.subframe, res.base, 1)
    return (res.user, res.subframe, res.base, 0, d["etfci"], d["rsn"], d["happy"], d["dtx"])


def certain_keys(det):
    return [result_key(r) for r in det.results if not r.may_drop and not r.may_error]


def calibrate_threshold(case, det):
    """Pick the DTX threshold between the sent and the silent subframes."""
    sent = []
    silent = []
    for res in det.results:
        if res.error or res.nsum == 0:
            continue
        ratio = (res.decoded["score"] ** 2 << 8) / res.nsum
        word = case.ues[res.user].words.get(res.ue_subframe)
        (sent if word is not None else silent).append(ratio)
    low = max(silent) if silent else 0.0
    high = min(sent) if sent else 65535.0
    if not silent:
        # Without silent subframes take the level study's threshold, or
        # less if a sent subframe comes within 3 dB of it.
        thr = min(NOMINAL_THR, high / 2)
    elif low < high:
        thr = math.sqrt(max(low, 1.0) * high)
    else:
        thr = math.sqrt(max(float(np.median(silent)), 1.0) * float(np.median(sent)))
    return max(1, min(65535, int(thr))), low, high


def probe_thresholds(case, det):
    """Put each user's threshold one step from its own DTX edge."""
    # score^2 x 256 < thr x nsum is exact in the detector, so a threshold one
    # step either side of a subframe's ratio turns any error in its soft bits
    # or path noise into a wrong DTX flag for one of the two directions.
    # Users alternate between the directions, starting as the case says.
    targets = {}
    for res in sorted(det.results, key=lambda r: (r.user, r.t_last)):
        # A result that may be dropped is still compared in full when it comes.
        if res.error or res.may_error or not res.nsum:
            continue
        targets.setdefault(res.user, []).append(res)
    probed = []
    for u in sorted(targets):
        # Take the preferred subframe, or the next one whose edge fits 16 bits
        order = list(targets[u])
        if u in case.probe_second and len(order) > 1:
            order = order[1:] + order[:1]
        want_dtx = (len(probed) % 2 == 0) == case.probe_first_dtx
        for res in order:
            floor = (res.decoded["score"] ** 2 << 8) // res.nsum
            thr = floor + 1 if want_dtx else floor
            if 1 <= floor and thr <= 0xFFFF:
                case.user_thr[u] = thr
                probed.append(f"{u}:{res.subframe}:{'dtx' if want_dtx else 'sent'}:{thr}")
                break
    if probed:
        case.allow_decode_differs = True
        case.notes.append("thresholds one step from the DTX edge (user:subframe:flag:thr): "
                          + " ".join(probed))
    print(f"gen_cases: {case.name}: {len(probed)} users on their DTX edge", flush=True)


def dtx_margins(case, det):
    """Smallest margin in dB of score^2 x 256 against thr x nsum, sent and silent."""
    sent = []
    silent = []
    for res in det.results:
        # A threshold of 0 makes no DTX decision, so it has no margin
        if res.error or res.may_error or res.thr == 0:
            continue
        margin = 10 * math.log10(max(res.decoded["score"] ** 2 << 8, 1)
                                 / max(res.thr * res.nsum, 1))
        word = case.ues[res.user].words.get(res.ue_subframe)
        (sent if word is not None else silent).append(margin)
    return (min(sent) if sent else None), (-max(silent) if silent else None)


def check_decodes(case, det):
    differs = []
    for res in det.results:
        if res.error:
            continue
        word = case.ues[res.user].words.get(res.ue_subframe)
        d = res.decoded
        got = None if d["dtx"] else (d["etfci"], d["rsn"], d["happy"])
        if got != word:
            differs.append((res.user, res.subframe, res.base, word, got, res.may_error))
    return differs


# Files
def write_case(case, words, det, differs, low, high):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "chips.hex"), "w") as handle:
        handle.write("".join(f"{w:05x}\n" for w in words))

    actions = resolved_actions(case)
    with open(os.path.join(folder, "regs.hex"), "w") as handle:
        for act in actions:
            handle.write(f"{act['op']:02x}{act['chip']:05x}{act['addr']:03x}"
                         f"{act['data'] & 0xFFFFFFFF:08x}\n")
        handle.write("F" * 18 + "\n")

    seq = {}
    lines = []
    ordered = sorted(det.results, key=lambda r: (r.t_done, r.user))
    per_user = {}
    for res in sorted(det.results, key=lambda r: (r.user, r.t_last)):
        per_user.setdefault(res.user, []).append(res)
    for user, items in per_user.items():
        for k, res in enumerate(items):
            seq[id(res)] = k
    for res in ordered:
        d = res.decoded
        value = (res.may_drop << 47) | (res.user << 42) | (res.subframe << 39)
        value |= res.base << 25
        value |= d["etfci"] << 18 | d["rsn"] << 16 | d["happy"] << 15
        value |= d["dtx"] << 14 | res.error << 13 | res.may_error << 12
        value |= seq[id(res)]
        lines.append(f"{value:012x}\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write("".join(lines))
        handle.write("F" * 12 + "\n")

    sim_cycles = int(case.chips * case.cycles_per_chip)
    meta = [
        f"chip_gap {case.gap}",
        f"chips {case.chips}",
        f"lanes {case.lanes}",
        f"users {len(case.contexts)}",
        f"results {len(det.results)}",
        f"first_frame_chip {case.pre_roll}",
        f"core_cycles {sim_cycles}",
        f"thr {case.thr}",
    ]
    if case.load_window:
        meta += [f"load_from_chip {case.load_window[0]}", f"load_to_chip {case.load_window[1]}"]
    meta += [
        "",
        f"Case {case.name}. Generated by model/gen_cases.py; do not edit.",
        "",
        case.description.strip(),
        "",
    ]
    meta += [f"Note: {note}" for note in case.notes]
    meta.append(f"Estimated lane load at start: {case.load_pct():.1f} % of a slot")
    waits = [r.worst_wait for r in det.results if r.worst_wait < 10 ** 6]
    meta.append(f"Largest estimated job start delay: {max(waits) if waits else 0:.0f} chips")
    slacks = [r.expiry_slack for r in det.results if getattr(r, "expiry_slack", None) is not None
              and not r.may_drop]
    if slacks:
        meta.append(f"Smallest estimated time from enqueue to expiry: {min(slacks):.0f} chips")
    meta.append(f"DTX threshold {case.thr}; score^2 x 256 / nsum of silent subframes up to "
                f"{low:.0f}, of sent subframes from {high:.0f}")
    sent_margin, silent_margin = case.margins
    text = lambda m: "none" if m is None else f"{m:.1f} dB"
    meta.append(f"DTX margin of score^2 x 256 against thr x nsum: sent {text(sent_margin)}, "
                f"silent {text(silent_margin)}")
    expired = sum(1 for r in det.results if getattr(r, "expired", False))
    if expired:
        meta.append(f"Results expired in the queue (error = 1): {expired}")
    meta.append(f"Results: {len(det.results)}, may_error {sum(r.may_error for r in det.results)}, "
                f"may_drop {sum(r.may_drop for r in det.results)}, "
                f"error {sum(r.error for r in det.results)}")
    meta.append("")
    meta.append("user  code     np  thr    path enables and offsets")
    for u in sorted(case.contexts):
        ctx = case.contexts[u]
        paths = " ".join(f"{'on ' if e else 'off'}{o:6d}" for e, o in zip(ctx.enables, ctx.offsets))
        thr = case.thr_of({"addr": D.USER_BASE + D.USER_STRIDE * u + 8})
        meta.append(f"{u:4d}  {ctx.code:06x}  {ctx.np_count:2d}  {thr:5d}  {paths}")
    for k, (chip, contexts) in enumerate(case.changes):
        label = "after the change" if len(case.changes) == 1 else f"after change {k + 1}"
        for u in sorted(contexts):
            ctx = contexts[u]
            paths = " ".join(f"{'on ' if e else 'off'}{o:6d}" for e, o in zip(ctx.enables, ctx.offsets))
            meta.append(f"{u:4d}  {ctx.code:06x}  {ctx.np_count:2d}  {label}  {paths}")
    meta.append("")
    meta.append("Model log:")
    for entry in det.log:
        meta.append("  " + " ".join(str(x) for x in entry))
    meta.append("")
    meta.append("Subframes sent (user, UE subframe, etfci, rsn, happy) behind each result:")
    for res in sorted(det.results, key=lambda r: (r.user, r.t_last)):
        word = case.ues[res.user].words.get(res.ue_subframe) if res.user in case.ues else None
        sent = "DTX" if word is None else f"{word[0]:3d} {word[1]} {word[2]}"
        meta.append(f"  user {res.user:2d} subframe {res.subframe} base {res.base:5d} "
                    f"sent {sent} chip {res.t_last}")
    meta.append("")
    meta.append("decode_differs (user, subframe, base, sent, decoded, may_error):")
    for item in differs:
        meta.append(f"  {item}")
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write("\n".join(meta) + "\n")


def check_lead_in(case):
    """Stop when the set-up writes cannot finish before the first frame pulse."""
    writes = sum(1 for act in case.actions if act["chip"] == 0)
    need = 1.5 * writes * AHB_CYCLES * HCLK_NS
    have = case.pre_roll * case.gap * CPRI_NS
    if need > have:
        raise SystemExit(f"gen_cases: {case.name}: {writes} set-up writes need "
                         f"{need / 1000:.1f} us with margin, the lead-in gives {have / 1000:.1f} us")


def trim(case):
    """End the stream once the results up to the case's last ready event are out."""
    case.chips = case.last_ready + 4000
    case.thr = 0
    words = stream_words(case, make_samples(case))
    det = annotate(case, run_model(case, words))
    case.thr = None
    done = [r.t_done for r in det.results if r.t_last <= case.last_ready]
    case.chips = max(int(math.ceil(max(done))) + 64, getattr(case, "min_chips", 0))
    print(f"gen_cases: {case.name}: last ready event at chip {case.last_ready}, "
          f"stream cut at {case.chips} chips", flush=True)


def build(case, calibrate=True):
    check_lead_in(case)
    if case.last_ready is not None:
        trim(case)
    print(f"gen_cases: {case.name}: {case.chips} chips, gap {case.gap}, "
          f"load {case.load_pct():.0f} %", flush=True)
    samples = make_samples(case)
    words = stream_words(case, samples)
    clipped = float(np.mean((samples == 7) | (samples == -8)))
    case.notes.append(f"sample rms {samples.std():.2f} LSB, {100 * clipped:.1f} % of samples at full scale")
    low = high = 0
    if calibrate and case.thr is None:
        case.thr = 0
        det = annotate(case, run_model(case, words))
        case.thr, low, high = calibrate_threshold(case, det)
        print(f"gen_cases: {case.name}: DTX threshold {case.thr} "
              f"(silent up to {low:.0f}, sent from {high:.0f})", flush=True)
    if case.probe:
        probe_thresholds(case, annotate(case, run_model(case, words)))
    det = annotate(case, run_model(case, words))
    late = annotate(case, run_model(case, words, lag=ACTION_LAG))
    early_keys = certain_keys(det)
    late_keys = set(result_key(r) for r in late.results)
    missing = [k for k in early_keys if k not in late_keys]
    if missing:
        raise SystemExit(f"gen_cases: {case.name}: results depend on action timing: {missing[:4]}")
    differs = check_decodes(case, det)
    hard = [d for d in differs if not d[5]]
    if hard and not case.allow_decode_differs:
        raise SystemExit(f"gen_cases: {case.name}: model decode differs from sent word: {hard[:4]}")
    near = [r for r in det.results if getattr(r, "near_expiry", False)]
    if near and not case.expiry_allowed:
        raise SystemExit(f"gen_cases: {case.name}: {len(near)} results can be enqueued after "
                         f"their first chip is overwritten, first user {near[0].user} "
                         f"subframe {near[0].subframe}")
    if hasattr(case, "finish"):
        case.finish(det)
    case.margins = dtx_margins(case, det)
    for res in det.results:
        mag = max(max(j.mag) for j in res.jobs if not j.dropped) if any(
            not j.dropped for j in res.jobs) else 0
        if mag >= 1 << 19:
            raise SystemExit(f"gen_cases: {case.name}: mag reaches 2^19, the clamp is hit")
    write_case(case, words, det, differs, low, high)
    waits = [r.worst_wait for r in det.results if r.worst_wait < 10 ** 6]
    slacks = [r.expiry_slack for r in det.results if getattr(r, "expiry_slack", None) is not None
              and not r.may_drop]
    print(f"gen_cases: {case.name}: largest start delay {max(waits) if waits else 0:.0f} chips, "
          f"smallest expiry slack {f'{min(slacks):.0f} chips' if slacks else 'none'}, "
          f"{int(case.chips * case.cycles_per_chip)} clk_core cycles", flush=True)
    print(f"gen_cases: {case.name}: {len(det.results)} results, "
          f"{sum(r.may_error for r in det.results)} may_error, "
          f"{sum(r.may_drop for r in det.results)} may_drop, "
          f"{len(differs)} differ from sent", flush=True)
    return det


# Cases
def spread_offsets(rng, base, count=4, spread=255):
    steps = sorted(int(x) for x in rng.choice(np.arange(1, spread + 1), count - 1, replace=False))
    return [base] + [(base + s) % T.FRAME_CHIPS for s in steps]


def end_reads(case, drops=0, lost=0, result_drops=0):
    chip = END
    case.action(OP_READ, chip, REG_ID, id_value(case.lanes))
    case.action(OP_READ, chip, REG_SLOT_ERRORS, len(case.slot_extra))
    if drops is not None:
        case.action(OP_READ, chip, REG_JOB_DROPS, drops)
    if lost is not None:
        case.action(OP_READ, chip, REG_LOST_SUBFRAMES, lost)
    if result_drops is not None:
        case.action(OP_READ, chip, REG_RESULT_DROPS, result_drops)
    for u in range(4 * case.lanes):
        base = D.USER_BASE + D.USER_STRIDE * u
        for reg in (0x00, 0x04, 0x08, 0x10, 0x14, 0x18, 0x1C):
            case.action(OP_READ, chip, base + reg, "shadow")


def case_workload(lanes):
    users = 4 * lanes
    case = Case("workload", """
Sustained workload: 4 x LANES users with four paths each and eight pilots, at
the nominal chip gap of 16 clk_cpri cycles. Every path-0 offset lies between
256 and 1280, so each user starts with the first subframe after the frame
pulse, and the run ends once every user has completed that subframe. Users 5
and 11 send no E-DPCCH (DTX). The testbench measures slot_load_pct over the two slots between load_from_chip
and load_to_chip, in which every path of every user is running, and
demod_read_cycles over the whole run.
""", lanes, gap=16, chips=0, pre_roll=256, sigma=0.5, seed=11)
    case.probe = True
    max_off = 0
    # Keep the total input level of the LANES = 4 case.
    level = 0.4 * math.sqrt(16 / users)
    for u in range(users):
        base = int(case.rng.integers(256, 1281))
        offsets = spread_offsets(case.rng, base)
        max_off = max(max_off, max(offsets))
        dtx = ("all",) if u in (5, 11) else (tuple(range(0, 40, 2)) if u == 2 else ())
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, offsets, amp=level, dtx=dtx)
    # Measure from the last path's slot-0 ready event to its slot-2 ready
    # event, which ends the first subframe.
    first = case.pre_roll + max_off + T.SLOT_CHIPS + T.READY_GUARD
    case.load_window = (first, first + 2 * T.SLOT_CHIPS)
    case.last_ready = first + 2 * T.SLOT_CHIPS
    if users > 16:
        # More users at the same total level leave too little per user for
        # the numerics to separate every DTX subframe; the differences are
        # listed and the expected fields follow the model.
        case.allow_decode_differs = True
    case.program(0, range(users))
    end_reads(case)
    return case


def case_frames4(lanes):
    case = Case("frames4", """
Two users over two frames and a subframe. Frame chip 0 lands on buffer index 0
and then 7680, so the second frame pulse is an expected one in the middle of
the buffer, and the subframes' first chips step through every multiple of
2560 of the buffer. Every subframe's res_base is listed. User 1 has an odd
path-0 offset, so its slots start on odd buffer indices, and its slots lie
half a slot after user 0's, so that the four jobs of a slot never wait.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=12)
    case.add_user(0, 0x3A5C11, 3, [300, 361], amp=0.7)
    case.add_user(1, 0x000001, 4, [19521, 19580], amp=0.7)
    case.last_ready = case.pre_roll + T.FRAME_CHIPS + 361 + T.SUBFRAME_CHIPS + T.READY_GUARD
    case.program(0, [0, 1])
    end_reads(case)
    return case


def case_spread(lanes):
    case = Case("spread", """
Paths spread over 256 chips. User 0's paths 0, 1 and 3 straddle frame chip 0
(offsets 38300 to 155, path 2 off), so it starts with subframe 1 of its frame.
User 1 runs on path 2 alone, 254 chips after its disabled path 0, whose
offset field still sets the subframe timing and res_base. It starts with
subframe 4, so slot 14 comes first and its next subframe wraps to slot 0 of
the following frame. User 1's job lies between user 0's jobs, so no job waits
for a lane.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=13)
    case.probe = True
    case.add_user(0, 0x123456, 3, [38300, 38385, 70, 155], enables=[1, 1, 0, 1], amp=0.45)
    case.add_user(1, 0x0ABCDE, 3, [8712, 8812, 8966], enables=[0, 0, 1], amp=0.45)
    # User 1's second subframe: path 2 at frame chip 8966 + 4 x 7680 - 38400.
    case.last_ready = case.pre_roll + 1286 + T.SUBFRAME_CHIPS + T.SUBFRAME_CHIPS + T.READY_GUARD
    case.program(0, [0, 1])
    end_reads(case)
    return case


def case_dtx(lanes):
    case = Case("dtx", """
DTX decisions, one subframe per user, one path each. User 0 sends at normal
level and user 1 is silent. User 2 sends at low level and user 3 is silent.
The DTX flags are exact. A low-level subframe may decode to another word; it
is then listed under decode_differs and the expected fields follow the model,
not the UE.
""", lanes, gap=1, chips=0, sigma=2.0, seed=14)
    case.probe = True
    case.add_user(0, 0x00A001, 3, [400], amp=1.0)
    case.add_user(1, 0x00A002, 3, [470], amp=1.0, dtx=("all",))
    case.add_user(2, 0x00A003, 3, [1700], amp=0.4)
    case.add_user(3, 0x00A004, 3, [1770], amp=0.4, dtx=("all",))
    case.allow_decode_differs = True
    case.last_ready = case.pre_roll + 1770 + T.SUBFRAME_CHIPS + T.READY_GUARD
    case.program(0, range(4))
    end_reads(case)
    return case


def overload_size(lanes):
    """User count at about 150 % of the lane capacity at a chip gap of 8."""
    gap = 8
    per_user = D.PATHS * (8 * 128 + 1280 + 24 + lanes)
    capacity = lanes * T.SLOT_CHIPS * gap * CPRI_NS / CORE_NS
    users = min(4 * lanes, math.ceil(1.5 * capacity / per_user))
    if users * per_user <= capacity:
        raise SystemExit("gen_cases: overload: the users fit into the lanes")
    return gap, users


def case_overload(lanes):
    gap, users = overload_size(lanes)
    case = Case("overload", f"""
Job overload: {users} users with four paths and eight pilots at a chip gap of
{gap}, more work than the lanes can serve. A job lasts about 230 chips at this
gap, so the 1,800-chip start deadline bounds the time of every result, and no
result reaches its expiry. Earliest-deadline-first order serves the users whose
subframe starts first, and the jobs of the last users pass their deadline and
are dropped. Results with a job that can be dropped carry may_error. The first
users' jobs start well before the deadline, so their results must be exact.
JOB_DROPS is checked against a range. The run ends after the first subframe of
every user.
""", lanes, gap=gap, chips=0, pre_roll=512, sigma=0.5, seed=15)
    max_off = 0
    for u in range(users):
        base = int(case.rng.integers(256, 640))
        offsets = spread_offsets(case.rng, base)
        max_off = max(max_off, max(offsets))
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, offsets, amp=0.5)
    case.overload = True
    case.expiry_allowed = True
    case.program(0, range(users))
    case.last_ready = case.pre_roll + max_off + T.SUBFRAME_CHIPS + T.READY_GUARD

    def finish(det):
        jobs = [j for j in det.jobs if not j.dropped]
        dropped = sum(1 for j in jobs if j.est_drop)
        if dropped == 0:
            raise SystemExit("gen_cases: overload: the schedule estimate drops no job")
        # A job that waits long in the estimate can be dropped by the
        # detector's own pass-start order, so its result may carry an error.
        for res in det.results:
            if res.worst_wait > 1800 - 2 * SLACK_MARGIN:
                res.may_error = 1
        exact = [r for r in det.results if not r.may_error and not r.error]
        if not exact:
            raise SystemExit("gen_cases: overload: no result is exact")
        end_reads(case, drops=None)
        case.action(OP_READ_RANGE, END, REG_JOB_DROPS,
                    (len(jobs) << 16) | max(1, dropped // 2))
        case.notes.append(f"schedule estimate drops {dropped} of {len(jobs)} jobs, "
                          f"{len(exact)} results exact")
    case.finish = finish
    return case


def case_backpressure(lanes):
    users = 4 * lanes
    spacing = 150
    case = Case("backpressure", f"""
Result back-pressure and result expiry: 4 x LANES users with one path and
three pilots each, offsets {spacing} chips apart, so results arrive about every
{spacing} chips. res_ready is held low from before the first result until
after the first chip of the oldest waiting subframes has been overwritten.
The result queue fills and later results are dropped. The oldest waiting
ones come out with res_error = 1 because they expired in the queue (error = 1
in expect.hex, may_error where the expiry falls close to the end of the
stall). Every result that can fall into the stall carries may_drop, and
RESULT_DROPS is checked against a range at the end.
""", lanes, gap=3, chips=0, pre_roll=1024 if users <= 16 else 1536, sigma=0.5, seed=16)
    case.probe = True
    level = 0.6 * math.sqrt(16 / users)
    case.allow_decode_differs = users > 16
    for u in range(users):
        case.add_user(u, int(case.rng.integers(1 << 24)), 3, [300 + spacing * u + (u % 2)],
                      amp=level)
    case.program(0, range(users))
    stall_chip = case.index_of_fc(7800)
    stall_end = case.index_of_fc(11600)
    stall_cycles = int((stall_end - stall_chip) * case.cycles_per_chip)
    case.action(OP_STALL, stall_chip, 0, stall_cycles)
    case.last_ready = case.pre_roll + 300 + spacing * (users - 1) + 1 + T.SUBFRAME_CHIPS \
        + T.READY_GUARD
    case.min_chips = stall_end + 256

    def finish(det):
        start = stall_chip
        end = stall_chip + stall_cycles / case.cycles_per_chip
        uncertainty = 200 + 2000 / case.cycles_per_chip
        sure = sum(1 for r in det.results if r.t_done - uncertainty >= start
                   and r.t_done + uncertainty <= end)
        possible = sum(1 for r in det.results if r.may_drop)
        low = max(0, sure - QUEUE_DEPTH[1])
        high = max(0, possible - QUEUE_DEPTH[0])
        if high == 0:
            raise SystemExit("gen_cases: backpressure: the stall cannot fill the queue")
        expired = sum(1 for r in det.results if getattr(r, "expired", False))
        if expired == 0:
            raise SystemExit("gen_cases: backpressure: no result surely expires in the queue")
        end_reads(case, result_drops=None)
        case.action(OP_READ_RANGE, END, REG_RESULT_DROPS, (high << 16) | low)
        case.notes.append(f"results surely inside the stall {sure}, possibly {possible}, "
                          f"surely expired {expired}")
    case.finish = finish
    return case


def case_ctxchange(lanes):
    case = Case("ctxchange", """
Context changes of live users, committed together at one chip and applied at
each user's own subframe boundary. User 0 turns path 1 off and changes from 3
to 5 pilots. User 1 is idle with every path off and offset 0 and turns on one
path at 1040. User 2 moves path 0 later within the slot (2000 to 2400) and
turns on path 1 at 2250, ahead of path 0. User 3 moves by more than a slot
earlier and across frame chip 0 (1300 to 37040). The old subframe
finishes with the old paths, threshold and base; the first new subframe is the
first one that starts at least 256 chips after the change was applied, and
every path starts in it.
""", lanes, gap=1, chips=0, sigma=1.0, seed=17)
    case.probe = True
    new = {}
    case.add_user(0, 0x0C0001, 3, [300, 400], amp=0.6)
    new[0] = ([300, 400, 0, 0], [1, 0, 0, 0], 5)
    case.add_user(1, 0x0C0002, 3, [0, 0, 0, 0], enables=[0, 0, 0, 0], amp=0.6)
    new[1] = ([1040, 0, 0, 0], [1, 0, 0, 0], 3)
    case.add_user(2, 0x0C0004, 3, [2000], amp=0.6)
    new[2] = ([2400, 2250, 0, 0], [1, 1, 0, 0], 3)
    case.add_user(3, 0x0C0005, 3, [1300], amp=0.6)
    new[3] = ([37040, 0, 0, 0], [1, 0, 0, 0], 3)
    case.program(0, range(4))

    # Commit after every running user's first slot-0 job and well before any
    # slot-2 job, so each live user finishes one old subframe. The new offsets
    # space the five jobs of a slot so that none waits for a lane at a chip
    # gap of 1.
    chip = case.index_of_fc(5400)
    mask = 0
    new_ctx = {}
    for u, (offsets, enables, np_count) in new.items():
        ctx = case.contexts[u].clone()
        ctx.offsets = offsets
        ctx.enables = enables
        ctx.np_count = np_count
        new_ctx[u] = ctx
        base = D.USER_BASE + D.USER_STRIDE * u
        case.action(OP_WRITE, chip, base + 0x04, np_count)
        for p in range(D.PATHS):
            case.action(OP_WRITE, chip, base + 0x10 + 4 * p, (enables[p] << 31) | offsets[p])
        mask |= 1 << u
    case.action(OP_WRITE, chip, REG_COMMIT, mask)
    # User 0 keeps its path-0 offset, so its first new subframe starts two
    # subframes after its first one.
    case.last_ready = case.pre_roll + 400 + 2 * T.SUBFRAME_CHIPS + T.SUBFRAME_CHIPS + T.READY_GUARD
    case.changes = [(chip, new_ctx)]
    end_reads(case)
    return case



def apply_context_epochs(case, words):
    """Switch each changed UE's channel where the model applied its commit."""
    case.thr = 0
    det = run_model(case, words)
    case.thr = None
    applications = {}
    for entry in det.log:
        if entry[1] == "commit applied for user":
            applications.setdefault(entry[2], []).append(entry[0])
    for chip, contexts in case.changes:
        for u, ctx in contexts.items():
            applied = [t for t in applications.get(u, ()) if t >= chip]
            if not applied:
                raise SystemExit(f"gen_cases: {case.name}: user {u} commit of chip {chip} never applied")
            ue = case.ues[u]
            old = ue.epochs[-1]
            old_paths = {p.offset: p for p in old.paths}
            paths = []
            for p in range(D.PATHS):
                if ctx.enables[p]:
                    delay = path_delay(ctx.offsets, p)
                    keep = old_paths.get(delay)
                    gains = keep.gains if keep else case.random_gains(case.amps[u])
                    paths.append(TX.Path(delay, gains))
            ue.epochs = ue.epochs + [TX.Epoch(case.t_abs(applied[0]), ctx.np_count, paths)]
            case.notes.append(f"user {u} commit applied at stream chip {applied[0]}")


def reset_traffic(case):
    # Three jobs a slot, one for each lane, keep every result clear of expiry
    # at a chip gap of 1.
    case.add_user(0, int(case.rng.integers(1 << 24)), 6, [300, 340], amp=0.7)
    case.add_user(1, int(case.rng.integers(1 << 24)), 4, [701], amp=0.7)
    case.program(0, range(2))
    return T.FRAME_CHIPS + 701 + T.SUBFRAME_CHIPS + T.READY_GUARD


def case_reset_core(lanes):
    case = Case("reset_core", """
Core reset alone in mid-traffic. Two users run from the first frame. At frame
chip 14500, with both users' second subframe open, core_rst_n is pulsed for
200 clk_core cycles. The first access after the release is an ID read, which
the hclk domain answers. Once the bridge sees the core out of reset, USER_CODE
of user 0 and CTRL read 0 because the reset cleared the contexts. The host
programs the contexts again, the writer waits for the next frame pulse, and
both users restart with subframe 0 of the next frame. Results that can be cut
by the reset carry may_drop.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=18)
    case.probe = True
    last = reset_traffic(case)
    chip = case.index_of_fc(14500)
    case.action(OP_RESET, chip, 0, (200 << 16) | DOMAIN_CORE)
    case.action(OP_READ, chip, REG_ID, id_value(lanes))
    case.action(OP_READ, chip + 200, D.USER_BASE + 0x00, 0)
    case.action(OP_READ, chip + 200, REG_CTRL, 0)
    case.action(OP_READ, chip + 200, REG_JOB_DROPS, 0)
    case.program(chip + 400, range(2))
    case.last_ready = case.pre_roll + last
    end_reads(case)
    return case


def case_reset_cpri(lanes):
    case = Case("reset_cpri", """
CPRI reset alone in mid-traffic. Two users run from the first frame. At frame
chip 14500, while both users have their second subframe open, cpri_rst_n is
pulsed for 200 clk_cpri cycles. The stream pauses for eight clk_cpri cycles
before the reset, so every chip presented before it passes the sample FIFO and
the buffer index is exact, and chips due during the reset are lost. The
writer discards samples until the next frame pulse, then gives one error result per user for the lost
subframe (LOST_SUBFRAMES = 2), and both users recover with subframe 0 of the
new frame. Contexts are kept.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=19)
    case.probe = True
    last = reset_traffic(case)
    chip = case.index_of_fc(14500)
    case.action(OP_RESET, chip, 0, (200 << 16) | DOMAIN_CPRI)
    case.action(OP_READ, chip, D.USER_BASE + 0x00, case.contexts[0].code)
    case.last_ready = case.pre_roll + last

    def finish(det):
        lost = sum(1 for r in det.results if r.error)
        if lost != 2:
            raise SystemExit(f"gen_cases: reset_cpri: expected 2 lost subframes, model has {lost}")
        end_reads(case, lost=lost)
    case.finish = finish
    return case


def case_reset_hclk(lanes):
    case = Case("reset_hclk", """
hclk reset alone in mid-traffic. Two users run. From frame chip 4000, while
their first subframe is being processed, hresetn is pulsed three times for 20
hclk cycles, 400 chips apart. The bridge leaves its own reset two hclk edges
after each release, and a transfer presented before then gets the two-cycle
ERROR response and has no effect. After the first reset a read of USER_CODE of
user 1 in the first cycle gets ERROR, its retry returns the kept code, and ID
reads its reset value. After the second a write of USER_THR of user 1 in the
first cycle gets ERROR and leaves the register as it was, and its retry takes
effect. After the third the testbench reads that register back in the first
cycle after the bridge has left its reset, which is served normally. Later
reads return the kept contexts, and every result is unaffected.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=20)
    case.probe = True
    reset_traffic(case)
    chip = case.index_of_fc(4000)
    base = D.USER_BASE + D.USER_STRIDE * 1
    pulse = (20 << 16) | DOMAIN_HCLK

    # Read in the bridge's reset window, then retry
    case.action(OP_RESET, chip, 0, pulse)
    case.action(OP_READ_ERROR, chip, base)
    case.action(OP_READ, chip, base, case.contexts[1].code)
    case.action(OP_READ, chip, REG_ID, id_value(lanes))

    # Write in the window, which must leave the shadow register unchanged
    chip += 400
    case.action(OP_RESET, chip, 0, pulse)
    case.action(OP_WRITE_ERROR, chip, base + 0x08, 0x7777)
    case.action(OP_READ, chip, base + 0x08, "thr")
    case.action(OP_WRITE, chip, base + 0x08, 0x7777)
    case.action(OP_READ, chip, base + 0x08, 0x7777)

    # Leave the first cycles to the testbench's own read-back
    chip += 400
    case.action(OP_RESET, chip, 0, pulse)
    case.action(OP_READ, chip + 64, base + 0x10, (1 << 31) | case.contexts[1].offsets[0])
    case.action(OP_READ, chip + 64, REG_CTRL, 1)
    case.last_ready = case.pre_roll + 701 + T.SUBFRAME_CHIPS + T.READY_GUARD
    end_reads(case)
    return case


def case_subframes(lanes):
    users = 4 * lanes
    step = 11
    case = Case("subframes", f"""
Two subframes of every user: 4 x LANES users with one path and three pilots
each, at a chip gap of 3. The offsets lie {step} chips apart, so the lanes serve
each slot's jobs in rounds of LANES, and within a round each job ends about 40
clk_core cycles after the one before. The decoder takes about 100 cycles a
user, so every user but the first of a round finds it busy when its subframe
completes and waits. The rounds are ordered so that their first users are 0,
1, 3 and 9, whose results wait for the decoder in other cases. Every user's
threshold lies one step from the DTX edge of one of its two subframes, the
first for users 0 and 1 of each group of four and the second for users 2 and
3, so a store that is not cleared between subframes, or a user that never
opens its second subframe, shows in the results. Odd users have odd offsets.
""", lanes, gap=3, chips=0, pre_roll=1024, sigma=0.5, seed=24)
    case.probe = True
    case.probe_second = tuple(u for u in range(users) if u % 4 >= 2)
    # Opposite directions to the workload's, so each user is probed both ways
    case.probe_first_dtx = False
    # Round leaders first, then the others in user order
    leaders = [u for u in (0, 1, 3, 9) if u < users]
    others = [u for u in range(users) if u not in leaders]
    order = []
    for r, leader in enumerate(leaders):
        order += [leader] + others[(lanes - 1) * r:(lanes - 1) * (r + 1)]
    order += [u for u in others if u not in order]
    rank = {u: k for k, u in enumerate(order)}
    level = 0.35 * math.sqrt(16 / users)
    offsets = {}
    for u in range(users):
        offsets[u] = 300 + step * rank[u] + (u % 2)
        case.add_user(u, int(case.rng.integers(1 << 24)), 3, [offsets[u]], amp=level)
    case.program(0, range(users))
    case.last_ready = case.pre_roll + max(offsets.values()) + 2 * T.SUBFRAME_CHIPS + T.READY_GUARD
    end_reads(case)
    return case


def case_collisions(lanes):
    case = Case("collisions", """
Demodulator collisions. The writer runs at a chip gap of 8 with scheduling
enabled and no user programmed, so there are no results. The testbench makes
its own demodulator reads once 512 chips are written (random reads over the
whole address range, then reads aimed at the word being written, at its macro
and at the neighbouring macro). Every user register is written with its own
value, reserved bits set, and no commit, and read back at the end. Three slot
pulses lie off the slot boundaries, so SLOT_ERRORS reads 3.
""", lanes, gap=8, chips=0, pre_roll=256, sigma=1.0, seed=23)
    case.thr = 0
    case.chips = 2000
    case.action(OP_WRITE, 0, REG_CTRL, 1)

    # Fill every shadow register with its own value and no commit
    chip = 600
    for u in range(4 * lanes):
        base = D.USER_BASE + D.USER_STRIDE * u
        case.action(OP_WRITE, chip, base + 0x00, 0x5A000000 | (0x13579B * (u + 1)) & 0xFFFFFF)
        case.action(OP_WRITE, chip, base + 0x04, 0xFFFFFFF0 | (3 + (u * 5) % 6))
        case.action(OP_WRITE, chip, base + 0x08, 0x00A50000 | (0x9E37 * (u + 3)) & 0xFFFF)
        for p in range(D.PATHS):
            offset = (2377 * (4 * u + p) + 11) % T.FRAME_CHIPS
            enable = (u + p) % 2
            case.action(OP_WRITE, chip, base + 0x10 + 4 * p, (enable << 31) | 0x7F000000 | offset)
    # Three slot pulses off the slot boundaries, two of them on adjacent chips
    case.slot_extra = [case.pre_roll + 700, case.pre_roll + 701, case.pre_roll + 1500]
    end_reads(case)
    return case


def case_frames4_long(lanes):
    case = Case("frames4_long", """
The users of frames4 over four frames and a subframe. Frame chip 0 lands on
buffer index 0, 7680, 5120 and 2560 in turn, which is every phase of the
writer's four-frame sequence after a core reset, and the first subframe of the
fifth frame starts at index 0 again. Every subframe's res_base is listed and
read back. User 1's odd path-0 offset puts its subframes on odd buffer indices
in every phase. The run is too long for the sign-off bench and runs beside it.
""", lanes, gap=1, chips=0, pre_roll=768, sigma=1.0, seed=25)
    case.add_user(0, 0x3A5C11, 3, [300, 361], amp=0.7)
    case.add_user(1, 0x000001, 4, [19521, 19580], amp=0.7)
    case.last_ready = case.pre_roll + 4 * T.FRAME_CHIPS + 361 + T.SUBFRAME_CHIPS + T.READY_GUARD
    case.program(0, [0, 1])
    end_reads(case)

    def finish(det):
        # Find where the model's writer put each frame's chip 0
        phases = []
        for k in range(5):
            position = det.accepted.index(case.index_of_fc(0, k))
            phases.append(det.accepted_bi[position])
        if phases != [0, 7680, 5120, 2560, 0]:
            raise SystemExit(f"gen_cases: frames4_long: frames start at buffer indices {phases}")
        # Check that both users complete subframes in the frame at 2560
        for u in (0, 1):
            if not any(r.user == u and not r.error and r.t_last > case.index_of_fc(0, 3)
                       for r in det.results):
                raise SystemExit(f"gen_cases: frames4_long: user {u} has no result in the frame at 2560")
        case.notes.append("frame chip 0 at buffer index " + ", ".join(str(p) for p in phases))
    case.finish = finish
    return case


def case_aligned(lanes):
    users = 4 * lanes
    offsets = [700, 781, 866, 955]
    case = Case("aligned", f"""
Full aligned load: 4 x LANES users on one frame offset, at the nominal chip gap
of 16. Every user has four paths at the same offsets ({", ".join(str(o) for o in offsets)},
spread over 255 chips, two of them odd) and eight pilots, so every slot
brings 16 jobs per lane that share one deadline key. Equal keys are served by
user, then path, so the results come one after another over the slot instead
of together at its end, and the last jobs start just inside the 1,800-chip
limit. JOB_DROPS must read 0. Users 4 and 9 send no E-DPCCH. The stream runs
until 256 chips after the writer has overwritten the subframes' first chip, so
every result must be taken before that chip is overwritten. The testbench reads
the subframes back one after another in the order of the results. The
Dhole-EDPCCH interface specification (Read window) expects eleven such reads
to fit, and the twelfth user's subframe to be overwritten before its turn.
""", lanes, gap=16, chips=0, pre_roll=256, sigma=0.5, seed=26)
    case.probe = True
    level = 0.4 * math.sqrt(16 / users)
    for u in range(users):
        dtx = ("all",) if u in (4, 9) else ()
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, offsets, amp=level, dtx=dtx)
    if users > 16:
        case.allow_decode_differs = True
    case.program(0, range(users))
    case.last_ready = case.pre_roll + max(offsets) + T.SUBFRAME_CHIPS + T.READY_GUARD
    # Run the stream on until the subframes' first chip is overwritten, so that
    # the read window closes inside the run.
    case.min_chips = case.pre_roll + offsets[0] + T.BUFFER_CHIPS + 256
    end_reads(case)

    def finish(det):
        jobs = [j for j in det.jobs if not j.dropped]
        late = [j for j in jobs if j.est_drop]
        if late:
            raise SystemExit(f"gen_cases: aligned: the schedule estimate drops {len(late)} jobs")
        waits = [j.est_start - j.t_ready for j in jobs]
        done = sorted(r.t_done for r in det.results)
        case.notes.append(f"largest estimated start delay {max(waits):.0f} chips, results spread "
                          f"over {done[-1] - done[0]:.0f} chips")
    case.finish = finish
    return case


def ready_fc(offset, slot):
    """Frame chip of the ready event of a path's job of slot 0 to 14."""
    return (offset + T.SLOT_CHIPS * (slot + 1) + T.READY_GUARD) % T.FRAME_CHIPS


def case_commit_between(lanes):
    offset = 300
    close = ready_fc(offset, 2)
    delays = [50, 300, 1200, 2200]
    case = Case("commit_between", f"""
Commits of running users written between two subframes. Users 0 to 3 run one
path each at offset {offset} with eight pilots, at a chip gap of 8. Subframe 0
closes at its slot-2 ready event, frame chip {close}. Users 0 to 3 then get
a USER_THR of 0 and their COMMIT bit {", ".join(str(d) for d in delays)} chips
after the close, in that order, all before subframe 1's slot-0 ready event at
{ready_fc(offset, 3)}. Each commit stays pending until subframe 1 closes at
{ready_fc(offset, 5)}. COMMIT is read 64 chips after each write and must show
every commit written so far, and reads 0 after that close. Subframe 1 gives
its result with the old threshold and base, subframe 2 gives none, and
subframe 3 is the first under the new context. The UEs send in subframe 0
only, so subframe 1 is DTX under the old threshold. The new threshold is 0,
which never gives DTX, so subframe 3 carries the word decoded from noise, and
decode_differs lists it.
""", lanes, gap=8, chips=0, pre_roll=256, sigma=1.0, seed=27)
    users = range(len(delays))
    for u in users:
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, [offset], amp=0.6,
                      dtx=tuple(range(16, 40)))
    case.program(0, users)
    case.allow_decode_differs = True

    # Write each user's change after the close, then read COMMIT back
    mask = 0
    for u, delay in zip(users, delays):
        chip = case.index_of_fc(close + delay)
        base = D.USER_BASE + D.USER_STRIDE * u
        case.action(OP_WRITE, chip, base + 0x08, 0)
        case.action(OP_WRITE, chip, REG_COMMIT, 1 << u)
        mask |= 1 << u
        case.action(OP_READ, chip + 64, REG_COMMIT, mask)
    applied_after = case.index_of_fc(ready_fc(offset, 5))
    case.action(OP_READ, applied_after + 256, REG_COMMIT, 0)
    case.last_ready = case.index_of_fc(ready_fc(offset, 11))
    end_reads(case)

    def finish(det):
        # Check the subframes and thresholds that the case stands for
        for u in users:
            got = [(r.subframe, r.decoded["dtx"]) for r in det.results if r.user == u]
            if got != [(0, 0), (1, 1), (3, 0)]:
                raise SystemExit(f"gen_cases: commit_between: user {u} gives (subframe, dtx) {got}")
            applied = [e[0] for e in det.log if e[1] == "commit applied for user" and e[2] == u]
            if applied[-1] != applied_after:
                raise SystemExit(f"gen_cases: commit_between: user {u} commit applied at {applied[-1]}")
    case.finish = finish
    return case


def case_start_chip(lanes):
    users = 4 * lanes
    last = users - 1
    sync_offsets = {u: 256 + 2 * (last - u) for u in range(users)}
    closes = {u: ready_fc(sync_offsets[u], 5) for u in range(users)}
    close_offsets = {u: closes[u] + 256 + 2 * (last - u) for u in range(users)}
    once_fc = 24200
    once_offset = once_fc + 259
    case = Case("start_chip", f"""
Start subframe K chosen from the frame chip that the rule names, for
{users} users with one path and eight pilots each, at a chip gap of 8. Every
user must start at subframe 0 of its path-0 offset three times:

1. At the first synchronisation. The users are committed and enabled before
   the first frame pulse, at offsets 256 + 2 ({last} - u), so user {last}
   starts exactly 256 chips after frame chip 0.
2. At a close. In subframe 1 every user gets offset c + 256 + 2 ({last} - u),
   with c the frame chip of its own slot-2 ready event, and one COMMIT write
   for all. Subframe 1 gives its result with the old offset.
3. At once. The users are turned idle by a commit with path 0 off, applied at
   the close of the subframe that step 2 started. Then every user gets offset
   {once_offset} and one COMMIT write for all follows with the last accepted
   chip at frame chip {once_fc}, 259 chips ahead.

A user that takes K from a later frame chip starts at subframe 1 instead.
The generator checks the writes of step 3 with every one up to 3 chips late,
not 1,024, because the offsets that they commit lie only 259 chips ahead.
""", lanes, gap=8, chips=0, pre_roll=512 if users <= 12 else 1024, sigma=0.5, seed=28)
    level = 0.5 * math.sqrt(16 / users)
    for u in range(users):
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, [sync_offsets[u]], amp=level)
    case.program(0, range(users))
    mask = (1 << users) - 1

    # Change every user's offset inside subframe 1
    chip = case.index_of_fc(12000)
    contexts = {}
    for u in range(users):
        contexts[u] = case.contexts[u].clone()
        contexts[u].offsets = [close_offsets[u], 0, 0, 0]
        case.action(OP_WRITE, chip, D.USER_BASE + D.USER_STRIDE * u + 0x10,
                    (1 << 31) | close_offsets[u])
    case.action(OP_WRITE, chip, REG_COMMIT, mask)
    case.changes.append((chip, contexts))

    # Turn every user idle at the close of its first subframe on the new offset
    chip = case.index_of_fc(20000)
    contexts = {}
    for u in range(users):
        contexts[u] = case.contexts[u].clone()
        contexts[u].offsets = [close_offsets[u], 0, 0, 0]
        contexts[u].enables = [0, 0, 0, 0]
        case.action(OP_WRITE, chip, D.USER_BASE + D.USER_STRIDE * u + 0x10, close_offsets[u])
    case.action(OP_WRITE, chip, REG_COMMIT, mask)
    case.changes.append((chip, contexts))

    # Set up the idle users, then commit them alone once frame chip once_fc is in.
    # The testbench keeps the order of actions, so the writes are checked with
    # the commit's lag.
    chip = case.index_of_fc(once_fc - 200)
    contexts = {}
    for u in range(users):
        contexts[u] = case.contexts[u].clone()
        contexts[u].offsets = [once_offset, 0, 0, 0]
        case.action(OP_WRITE, chip, D.USER_BASE + D.USER_STRIDE * u + 0x10, (1 << 31) | once_offset,
                    lag=3)
    chip = case.index_of_fc(once_fc) + 1
    case.action(OP_WRITE, chip, REG_COMMIT, mask, lag=3)
    case.changes.append((chip, contexts))
    case.last_ready = case.index_of_fc(ready_fc(once_offset, 2))
    end_reads(case)

    def finish(det):
        # Check that every user starts at subframe 0 each time
        for u in range(users):
            got = [r.subframe for r in det.results if r.user == u]
            if got != [0, 1, 0, 0] or any(r.error for r in det.results if r.user == u):
                raise SystemExit(f"gen_cases: start_chip: user {u} gives subframes {got}")
    case.finish = finish
    return case


def case_resync_open(lanes):
    offsets = [300, 293, 265]
    opened = [ready_fc(o, 3) for o in offsets]
    pulse_fc = opened[0] + 1
    # After a pulse every user starts at subframe 0 of the new count, whose first ready
    # chip is ready_fc(offset, 0) chips after the pulse. The later pulses come one or two
    # chips after user 0's ready chip, so the buffer index before them is even or odd.
    after = [2, 1, 2]
    count = len(after) + 1
    case = Case("resync_open", f"""
Re-synchronisations just after subframes open. Users 0 to 2 run one path each
at offsets {", ".join(str(o) for o in offsets)} with eight pilots, at a chip gap of 8.
Subframe 1 opens at its slot-0 ready event, frame chips
{", ".join(str(c) for c in opened)}. The next chip, frame chip {pulse_fc}, carries a
frame pulse, so the writer re-synchronises {", ".join(str(pulse_fc - c) for c in opened)} chips after those
ready chips. Every user then starts at subframe 0 of the new count, and {count - 1} more
pulses come {", ".join(str(a) for a in after)} chips after user 0's slot-0 ready chip of that subframe,
at other buffer index phases. Each user gets one error result
for each pulse with its subframe and base, and LOST_SUBFRAMES reads {3 * count}. Frame and
slot pulses follow the new frame count from each pulse on, and the stream ends
before any user's next job becomes ready.
""", lanes, gap=8, chips=0, pre_roll=256, sigma=0.5, seed=29)
    for u, offset in enumerate(offsets):
        case.add_user(u, int(case.rng.integers(1 << 24)), 8, [offset], amp=0.6)
    case.program(0, range(len(offsets)))
    case.resyncs = [case.index_of_fc(pulse_fc)]
    for chips in after:
        case.resyncs.append(case.resyncs[-1] + ready_fc(offsets[0], 0) + chips)
    case.last_ready = case.resyncs[-1]

    def finish(det):
        # Check one error result per user at each pulse
        for u in range(len(offsets)):
            got = [(r.subframe, r.error) for r in det.results if r.user == u]
            if got != [(0, 0), (1, 1)] + [(0, 1)] * (count - 1):
                raise SystemExit(f"gen_cases: resync_open: user {u} gives (subframe, error) {got}")
        if any(j.t_ready > case.resyncs[-1] for j in det.jobs):
            raise SystemExit("gen_cases: resync_open: a job becomes ready after the last pulse")
        # Check that the pulses meet the buffer index in both phases of its low bits
        held = [det.accepted_bi[det.accepted.index(r - 1)] for r in case.resyncs]
        for bit in range(3):
            if len({b >> bit & 1 for b in held}) < 2:
                raise SystemExit(f"gen_cases: resync_open: bit {bit} of the buffer index before "
                                 f"the pulses is always the same ({held})")
        case.notes.append("buffer index of the chip before each pulse: "
                          + ", ".join(str(b) for b in held))
        end_reads(case, lost=det.lost_subframes)
    case.finish = finish
    return case


CASES = {
    "workload": case_workload,
    "frames4": case_frames4,
    "spread": case_spread,
    "dtx": case_dtx,
    "overload": case_overload,
    "backpressure": case_backpressure,
    "ctxchange": case_ctxchange,
    "reset_core": case_reset_core,
    "reset_cpri": case_reset_cpri,
    "reset_hclk": case_reset_hclk,
    "collisions": case_collisions,
    "subframes": case_subframes,
    "frames4_long": case_frames4_long,
    "aligned": case_aligned,
    "commit_between": case_commit_between,
    "start_chip": case_start_chip,
    "resync_open": case_resync_open,
}


def build_case(name, lanes):
    case = CASES[name](lanes)
    if case.changes:
        case.chips = case.last_ready + 4000
        samples = make_samples(case)
        apply_context_epochs(case, stream_words(case, samples))
    return build(case)


# Unit vectors
def unit_lc_jump():
    folder = os.path.join(CASES_DIR, "unit")
    os.makedirs(folder, exist_ok=True)
    codes = [0, 1, 2, 0x800000, 0xFFFFFF, 0x5A5A5A, 0x123456]
    lines = []
    for code in codes:
        for slot in range(15):
            lines.append(f"{code:08x}{slot:08x}{T.x_start(code, slot):08x}{T.y_start(slot):08x}\n")
    with open(os.path.join(folder, "lc_jump.hex"), "w") as handle:
        handle.write("".join(lines) + "F" * 32 + "\n")
    print(f"gen_cases: unit/lc_jump.hex: {len(lines)} lines", flush=True)


def fht_line(soft, nsum, thr):
    d = coding.decode(soft, nsum, thr)
    value = 0
    for j, sb in enumerate(soft):
        value |= (sb & 0xFF) << (76 + 8 * j)
    value |= (nsum & 0xFFFFFF) << 52
    value |= (thr & 0xFFFF) << 36
    value |= (d["score"] & 0xFFFF) << 20
    value |= d["mask"] << 16 | d["walsh"] << 11
    value |= d["etfci"] << 4 | d["rsn"] << 2 | d["happy"] << 1 | d["dtx"]
    return f"{value:080x}\n", d


def unit_fht():
    folder = os.path.join(CASES_DIR, "unit", "fht_dec")
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(21)
    basis = T.rm_basis()
    vectors = []

    def coded_soft(word, amp):
        return [amp * (1 - 2 * b) for b in coding.encode_info(word, basis)]

    # Noiseless words at full and small amplitude
    for word in list(range(0, 1024, 37)) + [0, 1023, 0x3FF ^ 0x20]:
        vectors.append((coded_soft(word, 127 if word % 2 else 1), 0, 0))
    # Noisy words
    for _ in range(40):
        word = int(rng.integers(1024))
        soft = [int(np.clip(s + rng.normal(0, 40), -128, 127)) for s in coded_soft(word, 60)]
        vectors.append((soft, int(rng.integers(1, 1 << 20)), int(rng.integers(0, 64))))
    # Ties: two code words with equal weight give equal |score|
    for _ in range(12):
        a, b = (int(x) for x in rng.choice(1024, 2, replace=False))
        soft = [x + y for x, y in zip(coded_soft(a, 20), coded_soft(b, 20))]
        vectors.append((soft, 0, 0))
    for a, b in ((0, 0x40), (0x41, 0x01), (3, 5), (0x3C0, 0x3C1)):
        soft = [x + y for x, y in zip(coded_soft(a, 30), coded_soft(b, 30))]
        vectors.append((soft, 0, 0))
    vectors.append(([0] * 30, 0, 0))
    vectors.append(([0] * 30, 5, 1))
    vectors.append(([-128] * 30, 0, 0))
    vectors.append(([127] * 30, 0xFFFFFF, 0xFFFF))
    # DTX edges: score^2 * 256 against thr * nsum, equal, one below, one above
    for _ in range(6):
        word = int(rng.integers(1024))
        soft = coded_soft(word, int(rng.integers(1, 40)))
        score = coding.decode(soft, 0, 0)["score"]
        target = score * score << 8
        for thr in (1, 3, 256, 4096, 65535):
            if target % thr:
                continue
            nsum = target // thr
            if nsum >= 1 << 24:
                continue
            vectors.append((soft, nsum, thr))
            vectors.append((soft, nsum + 1, thr))
            if nsum:
                vectors.append((soft, nsum - 1, thr))
            break
        vectors.append((soft, (target // 100) or 1, 101))
    lines = []
    dtx = ties = 0
    for soft, nsum, thr in vectors:
        line, d = fht_line(soft, nsum, thr)
        lines.append(line)
        dtx += d["dtx"]
        flat = coding.score_table(soft).flatten()
        ties += int(np.sum(np.abs(flat) == abs(d["score"])) > 1)
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        handle.write("".join(lines) + "F" * 80 + "\n")
    print(f"gen_cases: unit/fht_dec/vectors.hex: {len(lines)} vectors, {dtx} DTX, "
          f"{ties} with tied best magnitude", flush=True)


def unit_lane():
    folder = os.path.join(CASES_DIR, "unit", "lane")
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(22)
    jobs = [
        (0x000000, 8, 0, 0),
        (0x000001, 3, 14, 1),
        (0xFFFFFF, 5, 7, 5120),
        (0x5A5A5A, 6, 3, 7681),
        (0x123456, 7, 11, 10239),
        (0x0ABCDE, 4, 1, 9000),
        (0x654321, 8, 12, 2561),
        (0x00A005, 8, 2, 10238),
    ]
    readme = ["Lane unit vectors, generated by model/gen_cases.py; do not edit.",
              "", "job  code    np  slot  c0     case"]
    for k, (code, np_count, slot, c0) in enumerate(jobs):
        case = Case("lane", "", 4, 1, 0, seed=100 + k)
        offset = 0
        amp = 1.2 if k % 2 else 0.6
        case.add_user(0, code, np_count, [offset, 37], amp=amp)
        frame_chip = slot * T.SLOT_CHIPS
        t0 = 2 * T.FRAME_CHIPS + frame_chip
        signal = case.ues[0].received(t0, T.SLOT_CHIPS)
        chips = TX.quantize(signal, 1.0, rng)
        buffer = rng.integers(-8, 8, size=(T.BUFFER_CHIPS, 2, 2))
        index = (c0 + np.arange(T.SLOT_CHIPS)) % T.BUFFER_CHIPS
        buffer[index] = chips
        out = RX.lane_job(RX.buffer_slot(buffer, c0), np_count, slot, code=code)
        words = []
        for w in range(1281):
            word_index = ((c0 >> 1) + w) % (T.BUFFER_CHIPS // 2)
            low = RX.pack_chip(buffer[2 * word_index])
            high = RX.pack_chip(buffer[2 * word_index + 1])
            words.append(high << 16 | low)
        values = [c0, np_count, slot, T.x_start(code, slot), T.y_start(slot)]
        values += out["v"] + [out["n"]]
        values += [out["h"][0][0], out["h"][0][1], out["h"][1][0], out["h"][1][1]]
        values += out["q"] + words
        with open(os.path.join(folder, f"job_{k:02d}.hex"), "w") as handle:
            handle.write("".join(f"{v & 0xFFFFFFFF:08x}\n" for v in values))
        note = "odd start" if c0 % 2 else "even start"
        if c0 + T.SLOT_CHIPS > T.BUFFER_CHIPS:
            note += ", wraps the buffer"
        readme.append(f"{k:3d}  {code:06x}  {np_count}   {slot:2d}   {c0:5d}  {note}, "
                      f"v = {out['v']}, n = {out['n']}")
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(readme) + "\n")
    print(f"gen_cases: unit/lane: {len(jobs)} jobs", flush=True)


def main():
    global CASES_DIR
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to build (default: all and the unit vectors)")
    parser.add_argument("--lanes", type=int, default=3, help="lane count, 3 to 6")
    parser.add_argument("--out", default=None, help="folder for the cases")
    args = parser.parse_args()
    CASES_DIR = args.out or CASES_DIR
    if not 3 <= args.lanes <= 6:
        parser.error("--lanes must be 3 to 6")
    names = args.cases or list(CASES) + ["unit"]
    for name in names:
        if name == "unit":
            unit_lc_jump()
            unit_fht()
            unit_lane()
        elif name in CASES:
            build_case(name, args.lanes)
        else:
            parser.error(f"unknown case {name}")
    print("gen_cases: done", flush=True)


if __name__ == "__main__":
    main()
