# Oland-RDOQ reference model

from collections import Counter, namedtuple

LEVEL_MAX = 32767
DIST_MAX = 2**24 - 1
RATE_MAX = 2**24 - 1
COST_MAX = 2**32 - 1
STORE_WORDS = 64
STORES = 6
TABLE_SLOTS = 24
JOBS_HELD_MAX = 64

SIG, SGN, GT1, PAR, GTX, CSBF, BYPASS = 0, 6, 9, 15, 17, 21, 24

HEADER, TABLE, RESIDUAL, CLOSE = 1, 2, 3, 4
BROADCAST = 15

FLAG_CREDIT, FLAG_RESET, FLAG_EARLY, FLAG_DRAIN = 1, 2, 4, 8


class ModelError(Exception):
    pass


# Scan order

def diagonal_scan(columns, rows):
    order = []
    for d in range(columns + rows - 1):
        for y in range(min(d, rows - 1), max(0, d - columns + 1) - 1, -1):
            order.append((d - y, y))
    return order


def subblock_diagonals():
    diagonals = [[] for _ in range(7)]
    for x, y in diagonal_scan(4, 4):
        diagonals[x + y].append((x, y))
    return diagonals


DIAGONALS = subblock_diagonals()


def steps_per_subblock(lanes):
    return sum(-(-len(d) // lanes) for d in DIAGONALS) + 1


# Words and tables

def unpack_word(word):
    values = []
    for i in range(16):
        v = (word >> (16 * i)) & 0xFFFF
        values.append(v - 0x10000 if v & 0x8000 else v)
    return values


def pack_word(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * i)
    return word


Table = namedtuple("Table", "t0 t1 inv qshift step dshift")


def unpack_table(rt0, rt1):
    t0 = [(rt0[c // 5] >> (12 * (c % 5))) & 0xFFF for c in range(25)]
    t1 = [(rt1[c // 5] >> (12 * (c % 5))) & 0xFFF for c in range(25)]
    p = 0
    for i in range(5):
        p |= (rt0[i] >> 60) << (4 * i)
        p |= (rt1[i] >> 60) << (20 + 4 * i)
    return Table(t0, t1, p & 0xFFFF, (p >> 16) & 31, (p >> 21) & 0xFFF, (p >> 33) & 31)


def pack_table(t0, t1, inv, qshift, step, dshift):
    p = inv | qshift << 16 | step << 21 | dshift << 33
    rt0, rt1 = [], []
    for i in range(5):
        w0 = (p >> (4 * i) & 15) << 60
        w1 = (p >> (20 + 4 * i) & 15) << 60
        for k in range(5):
            w0 |= t0[5 * i + k] << (12 * k)
            w1 |= t1[5 * i + k] << (12 * k)
        rt0.append(w0)
        rt1.append(w1)
    return rt0, rt1


# Quantizer

def candidates(residual, table):
    ax = min(abs(residual), LEVEL_MAX)
    lo = min((ax * table.inv) >> table.qshift, LEVEL_MAX)
    options = []
    for a in (0, lo, min(lo + 1, LEVEL_MAX)):
        e = min(abs(16 * ax - a * table.step), 65535)
        options.append((a, min((e * e) >> table.dshift, DIST_MAX)))
    return int(residual < 0), options


# Rate

def eg(n):
    return 2 * ((n + 1).bit_length() - 1) + 1


def sign_context(left, above):
    if left == 0 and above == 0:
        return SGN
    if left >= 0 and above >= 0:
        return SGN + 1
    if left <= 0 and above <= 0:
        return SGN + 2
    return SGN


def remap(a, pred):
    if a == 0:
        return 0
    if pred > 0 and a == pred:
        return 1
    if pred > 0 and a < pred:
        return a + 1
    return a


def candidate_rate(a, sign, left, above, first, budget, table):
    t0, t1 = table.t0, table.t1

    def cost(value, context):
        return t1[context] if value else t0[context]

    # bypass coding
    if budget < 4:
        return eg(a) * t0[BYPASS] + (t1[BYPASS] if a else 0), 0

    nz = (left != 0) + (above != 0)
    c = remap(a, max(abs(left), abs(above)))
    rate = cost(c > 0, SIG + nz + 3 * first)
    bins = 1
    if c > 0:
        rate += cost(sign, sign_context(left, above)) + cost(c > 1, GT1 + nz + 3 * first)
        bins += 2
    if c > 1:
        rate += cost((c - 2) & 1, PAR + (nz > 0))
        bins += 1
        m = (c - 2) >> 1
        if budget >= 8:
            for j in range(4):
                rate += cost(m > j, GTX + j)
                bins += 1
                if m <= j:
                    break
            else:
                rate += eg(m - 4) * t0[BYPASS]
        else:
            rate += eg(m) * t0[BYPASS]
    return rate, bins


# Block decision

Choice = namedtuple("Choice", "cost level dist rate bins")
BlockResult = namedtuple("BlockResult", "cost rate dist words")


def choose(residual, left, above, first, budget, table, seen):
    sign, options = candidates(residual, table)
    choices = []
    for a, dist in options:
        rate, bins = candidate_rate(a, sign, left, above, first, budget, table)
        choices.append(Choice(dist + rate, a, dist, rate, bins))
    best = min(choices, key=lambda c: (c.cost, c.level))

    # record corner cases for the case generator
    pred = max(abs(left), abs(above))
    if any(c.cost == best.cost and c.level > best.level for c in choices):
        seen["tie"] += 1
    if budget >= 4 and pred > 0 and best.level == pred:
        seen["remap equal"] += 1
    if budget >= 4 and 0 < best.level < pred:
        seen["remap below"] += 1
    if budget >= 4 and remap(best.level, pred) > 1:
        seen["budget %s" % ("8+" if budget >= 8 else "4-7")] += 1
    return sign, best, options[0][1]


def decide_block(width, height, words, table, lanes=4, seen=None):
    seen = Counter() if seen is None else seen
    levels = [[0] * width for _ in range(height)]
    coded = set()
    budget = (7 * width * height) >> 2
    rate_sum = dist_sum = cost_sum = 0
    out = []

    for index, (sx, sy) in enumerate(diagonal_scan(width // 4, height // 4)):
        residuals = unpack_word(words[index])
        first = int(index == 0)
        spent = cost_coded = rate_coded = dist_coded = dist_zero = 0

        # diagonal steps
        for diagonal in DIAGONALS:
            for part in range(0, len(diagonal), lanes):
                step_bins = 0
                for lane, (x, y) in enumerate(diagonal[part:part + lanes]):
                    gx, gy = 4 * sx + x, 4 * sy + y
                    left = levels[gy][gx - 1] if gx else 0
                    above = levels[gy - 1][gx] if gy else 0
                    lane_budget = budget - 8 * lane
                    seen["lane %d budget %s" % (lane, "<4" if lane_budget < 4 else
                                                "4-7" if lane_budget < 8 else "8+")] += 1
                    sign, best, dist_zero_here = choose(residuals[4 * y + x], left, above, first,
                                                        lane_budget, table, seen)
                    levels[gy][gx] = -best.level if sign else best.level
                    step_bins += best.bins
                    cost_coded += best.cost
                    rate_coded += best.rate
                    dist_coded += best.dist
                    dist_zero += dist_zero_here
                budget -= step_bins
                spent += step_bins
                if budget < 0:
                    raise ModelError("bin budget below zero")

        # zeroing step
        g = CSBF + ((sx - 1, sy) in coded) + ((sx, sy - 1) in coded)
        jc = cost_coded + table.t1[g]
        jz = dist_zero + table.t0[g]
        block = [levels[4 * sy + y][4 * sx:4 * sx + 4] for y in range(4)]
        nonzero = any(v for row in block for v in row)
        if jz <= jc or not nonzero:
            seen["zeroed coded" if nonzero else "zeroed empty"] += 1
            if nonzero:
                seen["zeroed coded %d,%d" % (sx, sy)] += 1
            if nonzero and jz == jc:
                seen["zeroing tie"] += 1
            for y in range(4):
                levels[4 * sy + y][4 * sx:4 * sx + 4] = [0] * 4
            budget += spent
            rate_sb, dist_sb = table.t0[g], dist_zero
        else:
            seen["kept"] += 1
            coded.add((sx, sy))
            rate_sb, dist_sb = rate_coded + table.t1[g], dist_coded
        rate_sum += rate_sb
        dist_sum += dist_sb
        cost_sum += rate_sb + dist_sb
        out.append(pack_word([levels[4 * sy + y][4 * sx + x] for y in range(4) for x in range(4)]))

    # block results
    if rate_sum > RATE_MAX:
        seen["rate saturated"] += 1
    if dist_sum > COST_MAX:
        seen["dist saturated"] += 1
    if cost_sum > COST_MAX:
        seen["cost saturated"] += 1
    return BlockResult(min(cost_sum, COST_MAX), min(rate_sum, RATE_MAX), min(dist_sum, COST_MAX), out)


# Level beats

def level_beats(inst_id, job_id, words):
    beats = []
    for index, word in enumerate(words):
        for half in range(2):
            last = index == len(words) - 1 and half == 1
            tag = inst_id | job_id << 4 | index << 12 | half << 18 | last << 19
            beats.append((tag, (word >> (128 * half)) & (2**128 - 1)))
    return beats


# Job intake

class Job:
    def __init__(self, job_id, width, height, slot):
        self.id, self.width, self.height, self.slot = job_id, width, height, slot
        self.subblocks = (width // 4) * (height // 4)
        self.words = []
        self.aborted = False
        self.result = None

    @property
    def complete(self):
        return len(self.words) == self.subblocks


class Store:
    def __init__(self):
        self.jobs = []
        self.used = 0
        self.closed = False


class Instance:
    def __init__(self, inst_id, lanes=4, in_order=False):
        self.inst_id, self.lanes, self.in_order = inst_id, lanes, in_order
        self.rt0 = [0] * 120
        self.rt1 = [0] * 120
        self.results = []
        self.seen = Counter()
        self.reset()

    def reset(self):
        self.stores = []
        self.unsure = []
        self.loading = None
        self.written = [False] * 120
        self.counts = Counter()
        self.freed = 0

    @property
    def credits(self):
        return STORES - len(self.stores)

    @property
    def held(self):
        return sum(len(store.jobs) for store in self.stores) - self.freed

    def open_job(self):
        if self.loading and self.loading.jobs:
            job = self.loading.jobs[-1]
            if not job.complete and not job.aborted:
                return job
        return None

    def abort(self, job):
        job.aborted = True
        self.counts["abort"] += 1

    def pending_slots(self):
        stores = [store for store in self.stores + self.unsure if store.closed]
        return {job.slot for store in stores for job in store.jobs if not job.aborted}

    def outstanding_ids(self):
        return {job.id for store in self.stores + self.unsure for job in store.jobs}

    # Release stores whose jobs the testbench has seen answered. A credit wait frees some closed store.
    # It is the oldest one only when every store carries the same work, so otherwise its jobs stay
    # outstanding for the slot and job id checks until the next drain.
    def drain(self):
        if self.loading and any(not job.aborted for job in self.loading.jobs):
            raise ModelError("drain with an unclosed store would never end")
        self.stores = [store for store in self.stores if not store.closed]
        self.unsure = []
        self.freed = 0

    # A drop, or any answer to an aborted job, frees that job's record at once. The job stays in its closed
    # store for the slot and id checks until the next drain.
    def free(self):
        if self.freed >= sum(len(store.jobs) for store in self.stores if store.closed):
            raise ModelError("no job of a closed store is left to free")
        self.freed += 1

    def wait_credit(self):
        if self.credits == 0:
            closed = [store for store in self.stores if store.closed]
            if not closed:
                raise ModelError("credit wait with no closed store would never end")
            if self.freed:
                raise ModelError("credit wait would lose track of the freed records")
            self.stores.remove(closed[0])
            if not self.in_order:
                self.unsure.append(closed[0])

    def beat(self, tag, data, flags=0):
        if flags & FLAG_RESET:
            self.reset()
            if flags & FLAG_EARLY:
                if flags & FLAG_CREDIT:
                    raise ModelError("credit flag on a beat that the reset ignores")
                return "ignored"
        if flags & FLAG_DRAIN:
            self.drain()

        instance, job_id, kind, index = tag & 15, tag >> 4 & 255, tag >> 12 & 7, tag >> 15 & 63
        credit = bool(flags & FLAG_CREDIT)
        if credit:
            self.wait_credit()
        if credit and (kind != HEADER or instance != self.inst_id):
            raise ModelError("credit flag on a beat that opens no store")
        if not (instance == self.inst_id or (instance == BROADCAST and kind == TABLE)):
            return "ignored"

        if kind == TABLE:
            return self.table(job_id, index, data)
        if kind == HEADER:
            return self.header(job_id, data, credit)
        if kind == RESIDUAL:
            return self.residual(job_id, index, data)
        if kind == CLOSE:
            return self.close()

        # bad kind
        self.counts["bad"] += 1
        job = self.open_job()
        if job and job.id == job_id:
            self.abort(job)
            return "bad kind, abort"
        return "bad kind"

    def table(self, slot, index, data):
        if slot >= TABLE_SLOTS or index > 4:
            self.counts["bad"] += 1
            return "bad table"
        if slot in self.pending_slots():
            raise ModelError("table slot %d rewritten while a job may still use it" % slot)
        self.rt0[5 * slot + index] = data & (2**64 - 1)
        self.rt1[5 * slot + index] = data >> 64 & (2**64 - 1)
        self.written[5 * slot + index] = True
        return "table"

    def header(self, job_id, data, credit):
        width, height, slot = 4 << (data & 3), 4 << (data >> 2 & 3), data >> 4 & 31
        if slot >= TABLE_SLOTS:
            raise ModelError("header names table slot %d" % slot)
        if job_id in self.outstanding_ids():
            raise ModelError("job id %d is still outstanding" % job_id)
        job = self.open_job()
        if job:
            self.abort(job)
        new = Job(job_id, width, height, slot)

        # overruns
        if self.held >= JOBS_HELD_MAX:
            return self.overrun("jobs held", credit)
        if self.loading is None:
            if self.credits == 0:
                return self.overrun("no store", credit)
            if not credit:
                raise ModelError("header opens a store without the credit flag")
            self.loading = Store()
            self.stores.append(self.loading)
        elif credit:
            raise ModelError("credit flag on a header that opens no store")
        if self.loading.used + new.subblocks > STORE_WORDS:
            return self.overrun("store full", credit)

        self.loading.jobs.append(new)
        self.loading.used += new.subblocks
        self.results.append(new)
        return "header"

    def overrun(self, reason, credit):
        if credit:
            raise ModelError("credit flag on a header that overruns")
        self.counts["overrun"] += 1
        return "overrun, " + reason

    def residual(self, job_id, index, data):
        job = self.open_job()
        if job is None:
            self.counts["drop"] += 1
            return "drop"
        if job.id != job_id:
            self.abort(job)
            self.counts["drop"] += 1
            return "foreign residual, abort and drop"
        if index != len(job.words):
            self.abort(job)
            return "bad index, abort"
        job.words.append(data)
        return "residual"

    def close(self):
        if self.loading is None:
            return "ignored"
        job = self.open_job()
        if job:
            self.abort(job)

        # cost every job of the store with the table it will fetch
        for job in self.loading.jobs:
            if job.aborted:
                continue
            words = range(5 * job.slot, 5 * job.slot + 5)
            if not all(self.written[w] for w in words):
                raise ModelError("job %d uses table slot %d before it is written" % (job.id, job.slot))
            table = unpack_table([self.rt0[w] for w in words], [self.rt1[w] for w in words])
            job.result = decide_block(job.width, job.height, job.words, table, self.lanes, self.seen)
        self.loading.closed = True
        self.loading = None
        return "close"

    def finish(self):
        if self.loading and any(not job.aborted for job in self.loading.jobs):
            raise ModelError("run ends with an unclosed store")
