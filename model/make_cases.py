#!/usr/bin/env python3
# Bench case generator

import argparse
import math
import random
from collections import Counter
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rdoq_model as model
from rdoq_model import (BROADCAST, CLOSE, FLAG_CREDIT, FLAG_DRAIN, FLAG_EARLY, FLAG_RESET, HEADER,
                        RESIDUAL, TABLE)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
EMIT, DROP = 0, 1
META_THROUGHPUT, META_FOREIGN_LEVELS, META_FOREIGN_JOBS, META_RESET = 1, 2, 4, 8
FLAG_FREE, FLAG_HOLD, FLAG_RELEASE, FLAG_REFUSED = 16, 32, 64, 128


# Tables and residuals

def quantizer(step):
    qshift = 31
    while qshift and round(16 * 2**qshift / step) > 0xFFFF:
        qshift -= 1
    return min(round(16 * 2**qshift / step), 0xFFFF), qshift


def random_table(rng, step=None, scale=None, dshift=None):
    step = step or round(16 * 2 ** rng.uniform(0, 7))
    scale = scale or rng.randint(30, 400)
    t0, t1 = [], []
    for _ in range(24):
        p = rng.uniform(0.04, 0.96)
        t0.append(min(round(-scale * math.log2(p)), 4095))
        t1.append(min(round(-scale * math.log2(1 - p)), 4095))
    t0.append(min(scale, 4095))
    t1.append(min(scale, 4095))
    if dshift is None:
        dshift = round(math.log2(max(step * step / (16 * scale), 1))) + rng.randint(-1, 1)
    inv, qshift = quantizer(step)
    return model.pack_table(t0, t1, inv, qshift, step, max(0, min(dshift, 31)))


def residual_words(rng, table, subblocks, density=0.6, level=2.0, tail=0.0):
    step = max(model.unpack_table(*table).step, 1)
    words = []
    for _ in range(subblocks):
        values = []
        for _ in range(16):
            if rng.random() < tail:
                v = rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
            elif rng.random() < density:
                v = round(rng.expovariate(1 / level) * step / 16) * rng.choice((-1, 1))
            else:
                v = rng.randint(-step // 48, step // 48)
            values.append(max(-32768, min(v, 32767)))
        words.append(model.pack_word(values))
    return words


def tag(kind, job=0, index=0, instance=0, reserved=0):
    return instance | job << 4 | kind << 12 | index << 15 | reserved << 21


def header_data(width, height, slot):
    return (width.bit_length() - 3) | (height.bit_length() - 3) << 2 | slot << 4


# Run builder

class Run:
    def __init__(self, name, inst_id, seed, lanes, flags=0, per_store=10, in_order=False):
        self.name, self.inst_id, self.lanes, self.flags = name, inst_id, lanes, flags
        self.rng = random.Random(seed)
        self.model = model.Instance(inst_id, lanes, in_order)
        self.per_store, self.in_order = per_store, in_order
        self.beats, self.answers = [], {}
        self.job_id = 0
        self.slot = 0
        self.reserved = 0

    def beat(self, kind, job=0, index=0, data=0, gap=0, flags=0, instance=None):
        instance = self.inst_id if instance is None else instance
        beat_tag = tag(kind, job, index, instance, self.rng.randrange(8) if self.reserved else 0)
        outcome = self.model.beat(beat_tag, data, flags)
        self.beats.append((gap, flags, beat_tag, data))
        return outcome

    def table(self, slot, table, broadcast=False, gap=0, flags=0):
        rt0, rt1 = table
        for index in range(5):
            garbage = self.rng.getrandbits(128) << 128 if self.reserved else 0
            self.beat(TABLE, slot, index, rt0[index] | rt1[index] << 64 | garbage, gap if index == 0 else 0,
                      flags if index == 0 else 0, instance=BROADCAST if broadcast else None)

    def next_id(self):
        self.job_id = (self.job_id + 1) % 256
        return self.job_id

    def next_slot(self):
        self.slot = (self.slot + 1) % model.TABLE_SLOTS
        return self.slot

    def close(self, gap=0):
        if self.model.loading:
            self.beat(CLOSE, gap=gap, data=self.rng.getrandbits(256) if self.reserved else 0)

    # Send a header, its table and its residual beats. Closes the loading store first when the job does
    # not fit, and drains the bench first when the table slot may still be in use.
    def job(self, width, height, slot, words, table=None, broadcast=False, decision=EMIT, delay=0,
            gap=0, flags=0, sent=None, residual_gap=0):
        loading = None if flags & FLAG_RESET else self.model.loading
        subblocks = (width // 4) * (height // 4)
        if loading and (loading.used + subblocks > model.STORE_WORDS or len(loading.jobs) >= self.per_store):
            self.close()
        if table and not flags & FLAG_RESET and slot in self.model.pending_slots():
            if self.in_order:
                raise model.ModelError("%s: table slot %d still in use" % (self.name, slot))
            self.close()
            flags |= FLAG_DRAIN
        if flags & FLAG_RESET or self.model.loading is None:
            flags |= FLAG_CREDIT
        job_id = self.next_id()

        count = len(self.model.results)
        data = header_data(width, height, slot)
        if self.reserved:
            data |= self.rng.getrandbits(247) << 9
        self.beat(HEADER, job_id, 0, data, gap, flags)
        if len(self.model.results) > count:
            self.answers[count] = (decision, delay)
        if table:
            self.table(slot, table, broadcast)
        for index in (range(subblocks) if sent is None else sent):
            self.beat(RESIDUAL, job_id, index, words[index % len(words)], residual_gap)
        return job_id

    def overrun(self, width, height, slot, expect, gap=0, flags=0):
        outcome = self.beat(HEADER, self.next_id(), 0, header_data(width, height, slot), gap, flags)
        if outcome != expect:
            raise model.ModelError("%s: header gave %r, not %r" % (self.name, outcome, expect))

    # Output files
    def write(self, folder, coverage=()):
        self.close()
        self.model.finish()
        missing = [key for key in coverage if not self.model.seen[key]]
        if missing:
            raise model.ModelError("%s: corner cases not reached: %s" % (self.name, ", ".join(missing)))

        results, levels = [], []
        coefficients = 0
        for index, job in enumerate(self.model.results):
            decision, delay = self.answers[index]
            cost = rate = dist = 0
            first = count = 0
            if job.result and not job.aborted:
                cost, rate, dist = job.result.cost, job.result.rate, job.result.dist
                coefficients += job.width * job.height
                if decision == EMIT:
                    beats = model.level_beats(self.inst_id, job.id, job.result.words)
                    first, count = len(levels), len(beats)
                    levels += beats
            results.append(job.id << 152 | job.aborted << 151 | decision << 149 | cost << 112 | rate << 88
                           | dist << 56 | delay << 40 | first << 24 | count << 8)

        counts = self.model.counts
        meta = [len(self.beats), len(results), len(levels), self.inst_id, counts["abort"], counts["bad"],
                counts["drop"], 0, counts["overrun"], self.flags, coefficients, self.lanes] + [0] * 4
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "meta.hex").write_text("".join("%08x\n" % v for v in meta))
        (folder / "beats.hex").write_text("".join("%04x%02x%06x%064x\n" % b for b in self.beats))
        (folder / "results.hex").write_text("".join("%040x\n" % r for r in results))
        (folder / "levels.hex").write_text("".join("%05x%032x\n" % beat for beat in levels))

        # estimate cycles
        steps = model.steps_per_subblock(self.lanes)
        bus = sum(gap + 1 for gap, *_ in self.beats)
        work = [job.subblocks * steps for job in self.model.results if job.result]
        delays = max([delay for _, delay in self.answers.values()] + [0])
        estimate = max(bus, sum(work)) + 3 * max(work + [0]) + delays + len(levels) // 4
        print("%-9s %5d beats %4d results %5d level beats  abort %d bad %d drop %d overrun %d  ~%d cycles"
              % (self.name, len(self.beats), len(results), len(levels), counts["abort"], counts["bad"],
                 counts["drop"], counts["overrun"], estimate))


# Runs

SHAPES = [(w, h) for w in (4, 8, 16, 32) for h in (4, 8, 16, 32)]


def sizes(lanes):
    run = Run("sizes", 3, 101, lanes)
    shapes = SHAPES * 2
    run.rng.shuffle(shapes)
    for width, height in shapes:
        table = random_table(run.rng)
        words = residual_words(run.rng, table, width * height // 16, run.rng.uniform(0.2, 0.9),
                               run.rng.uniform(0.5, 6), tail=0.01)
        run.job(width, height, run.next_slot(), words, table, decision=run.rng.choice((EMIT, DROP)),
                delay=run.rng.randint(0, 40))
    return run


def corners(lanes):
    run = Run("corners", 5, 202, lanes, per_store=4)
    rng = run.rng

    # saturate distortion and cost
    t0 = [rng.randrange(4096) for _ in range(25)]
    t1 = [rng.randrange(4096) for _ in range(25)]
    table = model.pack_table(t0, t1, 0, 0, 1, 0)
    words = [model.pack_word([rng.choice((-32768, 32767, rng.randint(8192, 32767) * rng.choice((-1, 1))))
                              for _ in range(16)]) for _ in range(64)]
    run.job(32, 32, run.next_slot(), words, table, delay=5)

    # saturate rate alone
    table = model.pack_table([4095] * 25, [4095] * 25, 0xFFFF, 16, 16, 0)
    words = [model.pack_word([rng.randint(20000, 32768) * rng.choice((-1, 1)) for _ in range(16)])
             for _ in range(64)]
    run.job(32, 32, run.next_slot(), words, table, decision=DROP)

    # exhaust the bin budget with large levels
    for width, height in ((32, 32), (16, 16), (32, 16), (8, 32), (16, 8)):
        table = random_table(rng, scale=rng.randint(20, 120))
        words = residual_words(rng, table, width * height // 16, 0.95, rng.uniform(6, 40), tail=0.02)
        run.job(width, height, run.next_slot(), words, table, decision=rng.choice((EMIT, DROP)))

    # search blocks for short budgets that no lane has seen yet
    for lane in range(lanes):
        for short in ("<4", "4-7"):
            key = "lane %d budget %s" % (lane, short)
            while not run.model.seen[key]:
                seen = Counter()
                table = random_table(rng, scale=rng.randint(20, 120))
                words = residual_words(rng, table, 4, 0.95, rng.uniform(1.5, 5))
                model.decide_block(8, 8, words, model.unpack_table(*table), lanes, seen)
                if seen[key]:
                    run.job(8, 8, run.next_slot(), words, table)
                    run.close()

    # ties between candidates with free bins and a two-unit step
    table = model.pack_table([0] * 25, [0] * 25, 32768, 16, 32, 0)
    words = [model.pack_word([rng.choice((1, 3, 5, 7, 9)) * rng.choice((-1, 1)) for _ in range(16)])
             for _ in range(4)]
    run.job(8, 8, run.next_slot(), words, table)
    table = model.pack_table([200] * 25, [200] * 25, 32768, 16, 32, 4)
    words = [model.pack_word([rng.choice((0, 1, 3, 5, 7, 9, 33, 65)) * rng.choice((-1, 1))
                              for _ in range(16)]) for _ in range(4)]
    run.job(4, 16, run.next_slot(), words, table)

    # zeroing decisions: sparse blocks, costly coded flags, and an exact tie
    for _ in range(3):
        table = random_table(rng)
        rt0, rt1 = table
        t = model.unpack_table(rt0, rt1)
        t1 = t.t1[:21] + [rng.randint(1500, 4095) for _ in range(3)] + t.t1[24:]
        table = model.pack_table(t.t0, t1, t.inv, t.qshift, t.step, t.dshift)
        words = residual_words(rng, table, 16, 0.08, 1.5)
        run.job(16, 16, run.next_slot(), words, table, decision=DROP)
    run.job(4, 4, run.next_slot(), *zeroing_tie(rng, lanes))

    # extreme quantizer fields
    for inv, qshift, step, dshift in ((0xFFFF, 31, 4095, 31), (1, 0, 0, 0), (0xFFFF, 0, 4095, 20)):
        t0 = [rng.randrange(4096) for _ in range(25)]
        t1 = [rng.randrange(4096) for _ in range(25)]
        table = model.pack_table(t0, t1, inv, qshift, step, dshift)
        run.job(8, 4, run.next_slot(), residual_words(rng, table, 2, 0.9, 50, tail=0.3), table)
    return run


def zeroing_tie(rng, lanes):
    while True:
        table = random_table(rng, step=64)
        words = residual_words(rng, table, 1, 0.1, 1.5)
        t = model.unpack_table(*table)
        t0, t1 = t.t0[:], t.t1[:]
        t0[21], t1[21] = 4095, 0
        coded = model.decide_block(4, 4, words, t._replace(t0=t0, t1=t1), lanes)
        if not any(model.unpack_word(coded.words[0])):
            continue

        # move the difference of coded cost and zeroed distortion onto one flag cost
        dist_zero = sum(model.candidates(r, t)[1][0][1] for r in model.unpack_word(words[0]))
        difference = coded.rate + coded.dist - dist_zero
        if -4095 <= difference <= 4095:
            t0[21], t1[21] = max(difference, 0), max(-difference, 0)
            return words, model.pack_table(t0, t1, t.inv, t.qshift, t.step, t.dshift)


def chain(lanes):
    run = Run("chain", 9, 303, lanes, META_FOREIGN_LEVELS | META_FOREIGN_JOBS, per_store=8)
    rng = run.rng
    run.reserved = 1
    for _ in range(48):
        width, height = rng.choice(((4, 4), (8, 4), (4, 8), (8, 8)))
        slot = run.next_slot()
        table = random_table(rng)
        words = residual_words(rng, table, width * height // 16, 0.5, 2)
        job_id = run.job(width, height, slot, words, table, broadcast=rng.random() < 0.5,
                            decision=DROP if rng.random() < 0.2 else EMIT, delay=rng.randint(0, 20),
                            gap=rng.randint(0, 3), residual_gap=rng.randint(0, 2))

        # beats that must only be relayed
        for _ in range(rng.randint(0, 3)):
            other = rng.choice([i for i in range(15) if i != run.inst_id])
            kind = rng.randrange(8)
            run.beat(kind, rng.randrange(256) if kind != TABLE else slot, rng.randrange(5), rng.getrandbits(256),
                     rng.randint(0, 2), instance=other)
        if rng.random() < 0.3:
            kind = rng.choice((HEADER, RESIDUAL, CLOSE, 0, 6))
            run.beat(kind, job_id, 0, rng.getrandbits(256), instance=BROADCAST)
    return run


def decide(lanes):
    run = Run("decide", 2, 404, lanes)
    rng = run.rng
    for number in range(24):
        width, height = rng.choice(SHAPES)
        table = random_table(rng)
        words = residual_words(rng, table, width * height // 16, rng.uniform(0.3, 0.8), 3)
        delay = rng.choice((0, 3, 40, 400, 1500)) if number % 5 else 1200
        decision = rng.choice((EMIT, DROP))
        if number == 9:
            run.job(width, height, run.next_slot(), words, table, delay=300, sent=range(len(words) - 1))
            continue
        run.job(width, height, run.next_slot(), words, table, decision=decision, delay=delay)
        if rng.random() < 0.5:
            run.close(gap=rng.randint(0, 10))

    # Close one-job stores to idle slots in bursts of four, three and four cycles apart. The slots claim them
    # faster than the table fetches of their jobs, so two slots start a job before its table fetch has begun.
    # Which two depends on the cycle mod 4, so the bursts start 301 cycles apart to take each phase once.
    # Every job has a table of its own, so a missing or wrong table shows in its cost.
    run.close()
    tables = [random_table(rng) for _ in range(16)]
    slots = [run.next_slot() for _ in tables]
    for number, (slot, table) in enumerate(zip(slots, tables)):
        run.table(slot, table, flags=FLAG_DRAIN if number == 0 else 0)
    for number, (slot, table) in enumerate(zip(slots, tables)):
        gap = (0, 1, 0, 1)[number % 4] if number % 4 else (287 if number else 0)
        run.job(4, 4, slot, residual_words(rng, table, 1, 0.8, 3), decision=rng.choice((EMIT, DROP)), gap=gap)
        run.close()
    fetch_bursts(run)
    return run


# Start three idle slots together while the fourth is inside a store of twelve 4x4 jobs. Each starting slot
# fetches the tables of its first two jobs, so six fetches queue up, and the busy slot must still get the table
# of its next job within one job. A slot that is served last loses a step here unless fetches take turns.
# Each episode drains, writes six tables, sends the long store and then three bursts of three 2-job stores,
# far enough apart that the short stores have ended. The long store has no emitted job, so the drain ends on
# its last result, and with the present latencies the long store moves on by one slot in each episode. The
# first burst comes 16 cycles later than four episodes before and the next two about five cycles later in
# the fetch phase of the long store, so the bursts cover its phase.
def fetch_bursts(run):
    rng = run.rng
    run.per_store = 12
    run.close()
    tables = {}

    def store(size, gap, emit):
        for number in range(size):
            slot = rng.choice(sorted(tables))
            words = residual_words(rng, tables[slot], 1, 0.6, 2)
            decision = EMIT if emit and rng.randrange(8) == 0 else DROP
            run.job(4, 4, slot, words, decision=decision, gap=0 if number else gap)
        run.close()

    for episode in range(12):
        fresh = [run.next_slot() for _ in range(6)]
        for number, slot in enumerate(fresh):
            tables[slot] = random_table(rng)
            run.table(slot, tables[slot], flags=0 if number else FLAG_DRAIN)
        store(12, 2, False)
        for burst in range(3):
            gap = 64 + 16 * (episode // 4) if burst == 0 else 122
            for number in range(3):
                store(2, 0 if number else gap, True)


def errors(lanes):
    run = Run("errors", 7, 505, lanes)
    rng = run.rng

    def words(table, subblocks):
        return residual_words(rng, table, subblocks, 0.6, 2)

    tables = [random_table(rng) for _ in range(10)]
    for slot in range(4):
        run.table(slot, tables[slot])

    # aborts and dropped beats in one store
    run.job(8, 8, 0, words(tables[0], 4))
    run.job(8, 8, 1, words(tables[1], 4), sent=range(3), decision=DROP)
    run.job(8, 8, 2, words(tables[2], 4), delay=20)
    bad_index = run.job(8, 8, 3, words(tables[3], 4), sent=(0,), decision=EMIT)
    run.beat(RESIDUAL, bad_index, 2, rng.getrandbits(256))
    bad_kind = run.job(8, 8, 0, words(tables[0], 4), sent=range(2), decision=DROP)
    run.beat(5, bad_kind, 0, rng.getrandbits(256))
    closed = run.job(8, 8, 1, words(tables[1], 4), sent=range(3), decision=EMIT)
    run.close()
    run.beat(RESIDUAL, closed, 3, rng.getrandbits(256))
    run.beat(TABLE, 24, 0, rng.getrandbits(128))
    run.beat(TABLE, 2, 5, rng.getrandbits(128))
    run.job(4, 4, 2, words(tables[2], 1))
    run.close()

    # no empty store: six stores of long jobs, then a header with no credit
    for number in range(6):
        slot = 4 + number
        run.job(16, 16, slot, words(tables[slot], 16), tables[slot], decision=rng.choice((EMIT, DROP)),
                flags=FLAG_DRAIN if number == 0 else 0)
        run.close()
    run.overrun(4, 4, 4, "overrun, no store")

    # 64 jobs held. Jobs 9 to 13 get no residual beat, so each is aborted by the next header while ten or
    # more jobs are held, and the aborts wait together. The abort of job 9 is the first result, and its
    # late answer holds every later one, so no job is freed before the last header.
    run.per_store = 16
    for number in range(64):
        table = random_table(rng) if number % 16 == 0 else None
        slot = 10 + number // 16
        cut = 9 <= number <= 13
        run.job(4, 4, slot, words(tables[0], 1), table, decision=DROP, delay=1000 if number in (0, 9) else 0,
                flags=FLAG_DRAIN if number == 0 else 0, sent=() if cut else None)
    run.close()
    run.overrun(4, 4, 10, "overrun, jobs held")

    # Abort a burst of open jobs while four stores of small jobs keep every slot busy. Back-to-back headers
    # raise aborts faster than the port sends them, so they wait across several slot results.
    for store in range(4):
        run.table(16 + store, tables[6 + store], flags=FLAG_DRAIN if store == 0 else 0)
    run.per_store = 6
    for store in range(4):
        for _ in range(6):
            run.job(4, 4, 16 + store, words(tables[6 + store], 1), decision=rng.choice((EMIT, DROP)))
        run.close()
    run.per_store = 36
    for number in range(36):
        run.job(4, 4, 16, [], sent=(), gap=0 if number else 60)
    run.close()

    # headers that do not fit in the loading store, after it is filled to exactly 64 words
    run.per_store = 10
    run.job(32, 16, 14, words(tables[4], 32), tables[4], flags=FLAG_DRAIN)
    run.job(32, 16, 14, words(tables[4], 32), decision=DROP)
    run.overrun(32, 32, 14, "overrun, store full")
    run.overrun(4, 4, 14, "overrun, store full")
    run.close()

    # fill a store to 63 words, refuse two words, take the last word, then refuse a whole store's worth
    for width, height in ((16, 16), (16, 16), (16, 16), (16, 8), (8, 8), (8, 4), (4, 4)):
        run.job(width, height, 16, words(tables[6], width * height // 16), decision=rng.choice((EMIT, DROP)))
    run.overrun(8, 4, 16, "overrun, store full")
    run.job(4, 4, 16, words(tables[6], 1))
    run.overrun(32, 32, 16, "overrun, store full")
    run.overrun(4, 4, 16, "overrun, store full")
    run.close()
    run.job(4, 8, 15, words(tables[5], 2), tables[5])
    return run


def reset(lanes):
    run = Run("reset", 4, 606, lanes, META_RESET)
    rng = run.rng

    def traffic(count):
        for _ in range(count):
            width, height = rng.choice(((8, 8), (16, 8), (16, 16), (4, 4)))
            table = random_table(rng)
            words = residual_words(rng, table, width * height // 16, 0.6, 2)
            run.job(width, height, run.next_slot(), words, table, decision=rng.choice((EMIT, DROP)),
                    delay=rng.randint(0, 30))

    # traffic cut by a reset with a beat at the 7th edge
    run.slot = model.TABLE_SLOTS - 1
    traffic(10)
    run.job(16, 16, run.next_slot(), [0], random_table(rng), sent=range(5))
    run.beat(HEADER, run.next_id(), 0, header_data(4, 4, 0), gap=40, flags=FLAG_RESET | FLAG_EARLY)
    run.slot = 0
    run.table(0, random_table(rng))
    table = random_table(rng)
    run.job(8, 8, 1, residual_words(rng, table, 4, 0.6, 2), table)
    run.job(4, 4, 0, residual_words(rng, table, 1, 0.6, 2))
    run.slot = 1
    traffic(6)
    run.beat(TABLE, 30, 0, 0)

    # short rst_n pulses while the four slots decide small jobs
    run.per_store = 8
    for low in (2, 3, 4, 2, 3):
        tables = [random_table(rng) for _ in range(2)]
        for number in range(40):
            words = residual_words(rng, tables[number % 2], 1, 0.6, 2)
            run.job(4, 4, number % 2, words, tables[number % 2] if number < 2 else None,
                    decision=EMIT if rng.random() < 0.2 else DROP, delay=rng.randint(0, 10))

        # Idle before the pulse so that every slot is mid-store and some last step is in flight.
        run.beat(TABLE, 23, 0, rng.getrandbits(128), gap=rng.randint(120, 240))
        run.job(4, 4, 0, residual_words(rng, tables[0], 1, 0.6, 2), gap=low, flags=FLAG_RESET)
    run.per_store = 10

    # traffic cut by a reset with a header at the 8th edge
    run.job(16, 16, run.next_slot(), [0], random_table(rng), sent=range(7))
    run.slot = 0
    table = random_table(rng)
    run.job(8, 16, 0, residual_words(rng, table, 8, 0.6, 2), gap=25, flags=FLAG_RESET)
    run.table(0, table)
    traffic(4)
    run.beat(TABLE, 3, 7, 0)
    return run


def regreset(lanes):
    run = Run("regreset", 6, 707, lanes)
    for _ in range(12):
        width, height = run.rng.choice(SHAPES[:11])
        table = random_table(run.rng)
        words = residual_words(run.rng, table, width * height // 16, 0.5, 2)
        run.job(width, height, run.next_slot(), words, table, decision=run.rng.choice((EMIT, DROP)),
                delay=run.rng.randint(0, 60), gap=run.rng.randint(0, 20))
    return run


def regs(lanes):
    run = Run("regs", 8, 808, lanes)
    rng = run.rng
    tables = [random_table(rng) for _ in range(3)]
    words = residual_words(rng, tables[0], 32, 0.5, 2)
    run.job(8, 8, 0, words, tables[0])
    run.job(8, 8, 0, words, sent=range(3), decision=DROP)
    run.job(16, 8, 0, words)
    run.beat(TABLE, 30, 1, rng.getrandbits(128))
    run.close()
    run.beat(RESIDUAL, 77, 0, rng.getrandbits(256))
    run.job(32, 16, 1, words, tables[1])
    run.job(32, 16, 2, words, tables[2], decision=DROP)
    run.overrun(4, 4, 1, "overrun, store full")
    run.close()
    return run


def workload(lanes):
    run = Run("workload", 1, 909, lanes, META_THROUGHPUT, in_order=True)
    rng = run.rng
    for number in range(20):
        table = random_table(rng)
        words = residual_words(rng, table, 64, rng.uniform(0.4, 0.8), rng.uniform(1, 4))
        run.job(32, 32, number, words, table, broadcast=True, decision=EMIT if number % 4 == 3 else DROP,
                delay=rng.randint(0, 2))
        run.close()
    return run


def small(lanes):
    run = Run("small", 10, 1010, lanes, META_THROUGHPUT, in_order=True)
    rng = run.rng
    shapes = ((8, 8), (4, 4), (4, 4), (8, 8), (4, 4), (8, 8), (4, 4), (4, 4), (8, 8), (4, 4))
    for store in range(30):
        slots = (2 * store % 24, (2 * store + 1) % 24)
        tables = [random_table(rng) for _ in slots]
        for number, (width, height) in enumerate(shapes):
            words = residual_words(rng, tables[number % 2], width * height // 16, 0.6, 2)
            run.job(width, height, slots[number % 2], words, decision=EMIT if rng.random() < 0.2 else DROP,
                    delay=rng.randint(0, 2))
            if number == 0:
                run.table(slots[0], tables[0])
                run.table(slots[1], tables[1])
        run.close()
    return run


def zeroing(lanes):
    run = Run("zeroing", 11, 1111, lanes)
    rng = run.rng

    # Make coding a subblock costly and give the three coded-subblock contexts different costs, so a lone
    # small level is zeroed and a wrong coded flag always changes the rate.
    def flag_table():
        t = model.unpack_table(*random_table(rng, scale=rng.randint(30, 120)))
        t0, t1 = t.t0[:], t.t1[:]
        t0[CODED_FLAGS] = rng.sample(range(0, 200), 3)
        t1[CODED_FLAGS] = rng.sample(range(2500, 4096), 3)
        return model.pack_table(t0, t1, t.inv, t.qshift, t.step, t.dshift)

    # A lone level in the corner of a subblock, which both its right and its lower neighbor read
    def corner_word(table):
        step = model.unpack_table(*table).step
        values = [0] * 16
        values[15] = round(step * rng.uniform(0.9, 1.6) / 16) * rng.choice((-1, 1))
        return model.pack_word(values)

    # Cycle the subblocks of each anti-diagonal of the subblock grid through empty, a lone corner level and
    # dense, shifted from job to job. Every row and column of subblocks then holds each kind with a dense
    # neighbor after the corner one. The first four jobs fill a store each while every slot is idle, so each
    # slot runs one of them.
    shapes = [(32, 32)] * 4 + [(16, 16), (32, 16), (16, 32), (16, 16)]
    for number, (width, height) in enumerate(shapes):
        columns, rows = width // 4, height // 4
        places = model.diagonal_scan(columns, rows)
        for _ in range(100):
            table = flag_table()
            words = []
            for sx, sy in places:
                kind = (sx + sy + number) % 3
                if kind == 0:
                    words.append(0)
                elif kind == 1:
                    words.append(corner_word(table))
                else:
                    words += residual_words(rng, table, 1, rng.uniform(0.4, 0.7), rng.uniform(1, 2))
            seen = Counter()
            result = model.decide_block(width, height, words, model.unpack_table(*table), lanes, seen)
            if zeroing_ok(columns, rows, places, result.words, seen, lanes):
                break
        else:
            raise model.ModelError("zeroing: no %dx%d job with zeroed subblocks in every row and column"
                                   % (width, height))
        slot = run.next_slot()
        run.table(slot, table)
        run.job(width, height, slot, words)
        run.close()
    return run


# Each row and each column of subblocks must hold a zeroed subblock, and a subblock zeroed with a level in
# its corner that has a kept neighbor after it, while every lane keeps context-coded bins.
def zeroing_ok(columns, rows, places, words, seen, lanes):
    if any(seen["lane %d budget <4" % lane] for lane in range(lanes)):
        return False
    kept = {place for place, word in zip(places, words) if word}
    coded = {(sx, sy) for sx, sy in places if seen["zeroed coded %d,%d" % (sx, sy)]}
    for row in range(rows):
        line = [(sx, row) for sx in range(columns - 1)]
        if not any(place not in kept for place in line):
            return False
        if not any(place in coded and (place[0] + 1, row) in kept for place in line):
            return False
    for column in range(columns):
        line = [(column, sy) for sy in range(rows - 1)]
        if not any(place not in kept for place in line):
            return False
        if not any(place in coded and (column, place[1] + 1) in kept for place in line):
            return False
    return True


def drops(lanes):
    run = Run("drops", 12, 1212, lanes)
    rng = run.rng

    # The bench sends a header flagged FLAG_FREE once it has answered the oldest results up to one that frees
    # a record, with the gap as the number of edges from that decision to the header. The record is free from
    # the next edge, so only a header captured with the decision (gap 0) still finds 64 jobs held.
    def free_header(edges, slot, table):
        if edges:
            run.model.free()
        count = len(run.model.results)
        job_id = run.next_id()
        outcome = run.beat(HEADER, job_id, 0, header_data(4, 4, slot), edges, FLAG_FREE)
        expect = "header" if edges else "overrun, jobs held"
        if outcome != expect:
            raise model.ModelError("drops: header %d edges after a drop gave %r, not %r" % (edges, outcome, expect))
        if edges:
            run.answers[count] = (rng.choice((EMIT, DROP)), 0)
        else:
            run.model.free()
            gap, flags, beat_tag, data = run.beats[-1]
            run.beats[-1] = (gap, flags | FLAG_REFUSED, beat_tag, data)
        run.beat(RESIDUAL, job_id, 0, residual_words(rng, table, 1, 0.6, 2)[0])

    # Hold 64 jobs of 4x4 with every answer held back, then free one record for each header of 1 to 4 and 0
    # edges after its decision. The header at 0 edges is refused, so one more job brings the count back to 64.
    def phase(per_store, decide, cut=0):
        tables = [random_table(rng) for _ in range(4)]
        for slot, table in enumerate(tables):
            run.table(slot, table, flags=FLAG_DRAIN if slot == 0 and run.model.results else 0)
        run.per_store = per_store
        for number in range(64):
            slot = number % len(tables)
            words = residual_words(rng, tables[slot], 1, 0.6, 2)
            run.job(4, 4, slot, words, decision=decide(number), flags=FLAG_HOLD if number == 0 else 0,
                    sent=() if number < cut else None)
        if run.model.held != model.JOBS_HELD_MAX:
            raise model.ModelError("drops: %d jobs held, not 64" % run.model.held)
        for edges in (1, 2, 3, 4, 0):
            slot = rng.randrange(len(tables))
            free_header(edges, slot, tables[slot])
            if not edges:
                run.job(4, 4, slot, residual_words(rng, tables[slot], 1, 0.6, 2), decision=EMIT, gap=8)
        run.beat(CLOSE, flags=FLAG_RELEASE)

    # drops of jobs in four closed stores
    phase(15, lambda number: DROP)

    # emits of aborted jobs, which lead the decision order because their results leave at once
    phase(15, lambda number: EMIT if number < 5 else rng.choice((EMIT, DROP, DROP)), cut=5)

    # Drops behind emitted jobs whose levels wait for their store to finish. The first store alternates emit
    # and drop, and its results come in header order from one slot. Every other result is emitted, so each
    # drop has an emitted job ahead of it. The stores hold 30 jobs each, so that neither finishes before the
    # last header even at four lanes.
    phase(30, lambda number: (EMIT, DROP)[number % 2] if number < 30 else EMIT)
    return run


RUNS = [sizes, corners, chain, decide, errors, reset, regreset, regs, workload, small, zeroing, drops]
CODED_FLAGS = slice(model.CSBF, model.CSBF + 3)
COVERAGE = {"zeroing": ["zeroed coded", "zeroed empty", "kept"]}
CORNERS = ["tie", "remap equal", "remap below", "budget 4-7", "budget 8+", "zeroed coded", "zeroed empty",
           "zeroing tie", "kept", "rate saturated", "dist saturated", "cost saturated"]


def generate(folder, lanes):
    for build in RUNS:
        run = build(lanes)
        coverage = COVERAGE.get(run.name, [])
        if build is corners:
            coverage = CORNERS + ["lane %d budget %s" % (lane, s) for lane in range(lanes) for s in ("<4", "4-7")]
        run.write(folder / run.name, coverage)


def compare(expected, actual):
    differences = []
    names = {p.relative_to(expected) for p in expected.rglob("*.hex")}
    names |= {p.relative_to(actual) for p in actual.rglob("*.hex")}
    for name in sorted(names):
        if not (expected / name).exists():
            differences.append("%s: not generated" % name)
        elif not (actual / name).exists():
            differences.append("%s: missing" % name)
        else:
            new = (expected / name).read_text().splitlines()
            old = (actual / name).read_text().splitlines()
            if new != old or (expected / name).read_bytes() != (actual / name).read_bytes():
                line = next((i for i, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
                differences.append("%s: differs from line %d (%d lines generated, %d present)"
                                   % (name, line + 1, len(new), len(old)))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--check", action="store_true", help="regenerate and compare with the cases present")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()

    if not args.check:
        generate(args.out, args.lanes)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), args.lanes)
        differences = compare(Path(scratch), args.out)
    for line in differences:
        print("cases-check: " + line)
    print("cases-check: %s" % ("FAIL" if differences else "PASS"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
