"""Chip-level timing model of the detector: writer, contexts, jobs, results"""

import bisect
import copy

import numpy as np

from . import coding
from . import receiver
from . import tables as T

USER_BASE = 0x400
USER_STRIDE = 0x20
PATHS = 4
ST_CHIPS = 256
WRAP_AGE = 7168


def sdiff(a, b):
    """Circular difference a - b in -19200..19199."""
    d = (a - b) % T.FRAME_CHIPS
    return d - T.FRAME_CHIPS if d >= T.FRAME_CHIPS // 2 else d


class Context:
    def __init__(self, code=0, np_count=0, thr=0, enables=None, offsets=None):
        self.code = code
        self.np_count = np_count
        self.thr = thr
        self.enables = list(enables or [0] * PATHS)
        self.offsets = list(offsets or [0] * PATHS)

    def clone(self):
        return copy.deepcopy(self)

    def writes(self, user):
        """AHB writes (addr, data) that program this context's shadow copy."""
        base = USER_BASE + USER_STRIDE * user
        out = [(base + 0x00, self.code), (base + 0x04, self.np_count),
               (base + 0x08, self.thr)]
        for p in range(PATHS):
            out.append((base + 0x10 + 4 * p,
                        (self.enables[p] << 31) | self.offsets[p]))
        return out


class Subframe:
    def __init__(self, user, number, base, expected, thr, t_open, ue_subframe):
        self.user = user
        self.number = number
        self.base = base
        self.expected = expected
        self.thr = thr
        self.t_open = t_open
        self.ue_subframe = ue_subframe
        self.contributions = []
        self.jobs = []
        self.error = False


class Job:
    def __init__(self, user, path, slot, t_ready, c0, np_count, key):
        self.user = user
        self.path = path
        self.slot = slot
        self.t_ready = t_ready
        self.c0 = c0
        self.np_count = np_count
        self.key = key
        self.v = None
        self.n = None


class Result:
    def __init__(self, subframe, decoded, error, t_last):
        self.user = subframe.user
        self.subframe = subframe.number
        self.base = subframe.base
        self.error = int(error)
        self.decoded = decoded
        self.t_last = t_last
        self.jobs = subframe.jobs
        self.ue_subframe = subframe.ue_subframe
        self.thr = subframe.thr
        self.sb = None
        self.nsum = None
        self.may_error = 0
        self.may_drop = 0
        self.t_done = None
        self.expire_position = None
        self.expire_index = None


class UserState:
    def __init__(self):
        self.active = Context()
        self.shadow = Context()
        self.commit_pending = False
        self.run = [False] * PATHS
        self.last_slot = [None] * PATHS
        self.start_k = None
        self.open = None


class Detector:
    def __init__(self, users, ue_offsets=None):
        self.user_count = users
        self.users = [UserState() for _ in range(users)]
        self.buffer = np.zeros((T.BUFFER_CHIPS, 2, 2), dtype=np.int64)
        self.synced = False
        self.fc = 0
        self.fc_last = 0
        self.bi = 0
        self.bi_next = 0
        self.written = 0
        self.results = []
        self.jobs = []
        self.log = []
        self.ready_map = {}
        self.lost_subframes = 0
        self.accepted = []
        self.accepted_bi = []
        self.enable = False
        self.ue_subframe_of = ue_offsets

    # Host side
    def write(self, t, addr, data):
        if addr == 0x004:
            enable = bool(data & 1)
            if enable != self.enable:
                self.enable = enable
                self._flush(t, self.fc_last)
            return
        if addr == 0x00C:
            for u in range(self.user_count):
                if data >> u & 1:
                    user = self.users[u]
                    user.commit_pending = True
                    if not any(user.run):
                        self._apply(t, u, self.fc_last)
            return
        if addr < USER_BASE:
            return
        u = (addr - USER_BASE) // USER_STRIDE
        reg = (addr - USER_BASE) % USER_STRIDE
        ctx = self.users[u].shadow
        if reg == 0x00:
            ctx.code = data & 0xFFFFFF
        elif reg == 0x04:
            ctx.np_count = data & 0xF
        elif reg == 0x08:
            ctx.thr = data & 0xFFFF
        elif reg >= 0x10:
            p = (reg - 0x10) // 4
            ctx.enables[p] = data >> 31 & 1
            ctx.offsets[p] = data & 0xFFFF

    def reset_core(self, t):
        for user in self.users:
            if user.open is not None:
                self.log.append((t, "core reset drops open subframe of user",
                                 user.open.user, user.open.number))
        self.users = [UserState() for _ in range(self.user_count)]
        self.synced = False
        self.bi_next = 0
        self.enable = False
        self._rebuild_ready_map()

    def reset_cpri(self, t):
        self.synced = False

    # Sample side
    def chip(self, t, word, frame):
        if not self.synced:
            if not frame:
                return
            self._sync(t)
        elif frame and self.fc != 0:
            self._sync(t)

        self.buffer[self.bi] = receiver.unpack_word(word)
        self.written += 1
        self.accepted.append(t)
        self.accepted_bi.append(self.bi)
        self.fc_last = self.fc
        if self.enable:
            for u, p in self.ready_map.get(self.fc % T.SLOT_CHIPS, ()):
                self._ready(t, u, p)
        self.fc = (self.fc + 1) % T.FRAME_CHIPS
        self.bi = (self.bi + 1) % T.BUFFER_CHIPS
        self.bi_next = self.bi

    def _sync(self, t):
        self.bi = (self.bi_next + 1) & ~1 if self.bi_next % 2 else self.bi_next
        self.bi %= T.BUFFER_CHIPS
        self.fc = 0
        self.written = 0
        self.synced = True
        self.log.append((t, "writer synchronized at buffer index", self.bi))
        self._flush(t, 0)

    def _flush(self, t, fc):
        for u, user in enumerate(self.users):
            if user.open is not None:
                self._issue(user.open, t, error=True)
                user.open = None
                self.lost_subframes += 1
            if user.commit_pending:
                self._apply(t, u, fc)
            else:
                user.run = [False] * PATHS
                user.last_slot = [None] * PATHS
                self._choose_start(u, fc)

    # Contexts
    def _apply(self, t, u, fc):
        user = self.users[u]
        user.active = user.shadow.clone()
        user.commit_pending = False
        user.run = [False] * PATHS
        user.last_slot = [None] * PATHS
        # The log names the next chip to arrive, which keeps the committed case
        # logs. K comes from fc, which at a write is the last accepted chip.
        self.log.append((t, "commit applied for user", u, "at fc", self.fc))
        self._choose_start(u, fc)
        self._rebuild_ready_map()

    def _choose_start(self, u, fc):
        user = self.users[u]
        off0 = user.active.offsets[0]
        best = None
        for k in range(5):
            dist = (off0 + T.SUBFRAME_CHIPS * k - fc) % T.FRAME_CHIPS
            if dist >= ST_CHIPS and (best is None or dist < best[0]):
                best = (dist, k)
        user.start_k = best[1]

    def _rebuild_ready_map(self):
        self.ready_map = {}
        for u, user in enumerate(self.users):
            for p in range(PATHS):
                if user.active.enables[p]:
                    key = (user.active.offsets[p] + T.READY_GUARD) % T.SLOT_CHIPS
                    self.ready_map.setdefault(key, []).append((u, p))

    # Jobs
    def _ready(self, t, u, p):
        user = self.users[u]
        ctx = user.active
        rel = (self.fc - ctx.offsets[p] - T.READY_GUARD) % T.FRAME_CHIPS
        slot = (rel // T.SLOT_CHIPS - 1) % 15
        if not user.run[p]:
            if user.start_k is None or slot != 3 * user.start_k:
                return
            user.run[p] = True
        user.last_slot[p] = slot
        c0 = (self.bi - (T.SLOT_CHIPS + T.READY_GUARD)) % T.BUFFER_CHIPS

        if slot % 3 == 0 and (user.open is None or user.open.number != slot // 3
                              or user.open.t_open < t - T.SLOT_CHIPS):
            if user.open is not None:
                self.log.append((t, "WARNING subframe still open for user", u))
            dist = T.SLOT_CHIPS + T.READY_GUARD + sdiff(ctx.offsets[p], ctx.offsets[0])
            base = (self.bi - dist) % T.BUFFER_CHIPS
            t_start = t - (T.SLOT_CHIPS + T.READY_GUARD) - sdiff(ctx.offsets[p], ctx.offsets[0])
            ue_sf = None
            if self.ue_subframe_of is not None:
                ue_sf = self.ue_subframe_of(u, t_start, ctx.offsets[0])
            user.open = Subframe(u, slot // 3, base, 3 * sum(ctx.enables), ctx.thr,
                                 t, ue_sf)
        sub = user.open
        job = Job(u, p, slot, t, c0, ctx.np_count, sub.t_open)
        job.subframe = sub
        job.sfslot = slot % 3
        job.code = ctx.code
        if self.written < T.SLOT_CHIPS + T.READY_GUARD + 1:
            job.dropped = True
            sub.error = True
            self.log.append((t, "job outside the valid window", u, p, slot))
        else:
            job.dropped = False
            chips = receiver.buffer_slot(self.buffer, c0)
            out = receiver.lane_job(chips, ctx.np_count, slot, code=ctx.code)
            job.v = out["v"]
            job.mag = out["mag"]
            job.n = out["n"]
            sub.contributions.append((job.sfslot, job.v, job.n))
        sub.jobs.append(job)
        self.jobs.append(job)
        if len(sub.jobs) == sub.expected:
            self._issue(sub, t, error=sub.error)
            user.open = None
        # Apply a commit at the last running path's slot 3k+2 event only
        running = [q for q in range(PATHS) if user.run[q]]
        if user.commit_pending and all(user.last_slot[q] % 3 == 2 for q in running):
            self._apply(t, u, self.fc)

    def _issue(self, sub, t, error):
        sb, nsum = receiver.combine(sub.contributions)
        decoded = coding.decode(sb, nsum, sub.thr)
        result = Result(sub, decoded, error, t)
        result.sb = sb
        result.nsum = nsum

        # The chip that overwrites base expires the result.
        left = T.BUFFER_CHIPS - (self.bi - sub.base) % T.BUFFER_CHIPS
        result.expire_position = len(self.accepted) - 1 + left
        self.results.append(result)

    def expire_index(self, result):
        """Stream index of the chip that overwrites base, None past the end."""
        if result.expire_position < len(self.accepted):
            return self.accepted[result.expire_position]
        return None

    def expiry_at(self, result, enqueue, wrap_age=WRAP_AGE):
        """Stream index at which a result enqueued at stream index enqueue expires.

        The age is taken against the last chip accepted before the enqueue. An
        age below wrap_age means the count has wrapped, so the result expires at
        once. None means the stream ends first.
        """
        position = bisect.bisect_left(self.accepted, enqueue) - 1
        if position < 0:
            return None
        age = (self.accepted_bi[position] - result.base) % T.BUFFER_CHIPS
        if age < wrap_age:
            return enqueue
        position += T.BUFFER_CHIPS - age
        if position < len(self.accepted):
            return self.accepted[position]
        return None


def job_cycles(job, lanes):
    return job.np_count * 128 + 1280 + 24 + (2 if job.c0 % 2 else 0) + lanes


def lane_schedule(jobs, lanes, cycles_per_chip, deadline=1800):
    """Earliest-deadline-first estimate of job start and finish, in chips."""
    pending = sorted(jobs, key=lambda j: j.t_ready)
    free = [0.0] * lanes
    queue = []
    index = 0
    now = 0.0
    while index < len(pending) or queue:
        lane = min(range(lanes), key=lambda k: free[k])
        now = max(free[lane], now)
        if not queue and index < len(pending):
            now = max(now, pending[index].t_ready)
        while index < len(pending) and pending[index].t_ready <= now:
            queue.append(pending[index])
            index += 1
        queue.sort(key=lambda j: (j.key, j.user, j.path))
        while queue and now - queue[0].t_ready > deadline:
            job = queue.pop(0)
            job.est_drop = True
            job.est_start = None
            job.est_finish = job.t_ready + deadline
        if not queue:
            continue
        job = queue.pop(0)
        job.est_drop = False
        job.est_start = now
        job.est_finish = now + job_cycles(job, lanes) / cycles_per_chip
        free[lane] = job.est_finish
    return jobs
