# ----------------------------------------------------------------------------
# lcc_run.py  Case script builder and the model that runs it
# ----------------------------------------------------------------------------

import itertools
import sys

import lcc_model as m

sys.setrecursionlimit(20000)

# ----------------------------------------------------------------------------
# Script records
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_WRITE = 0x01
OP_CHECK_REG = 0x02
OP_CAM_FRAME = 0x03
OP_DISP_FRAME = 0x04
OP_WAIT = 0x05
OP_WAIT_DONE = 0x06
OP_CHECK_OUT = 0x07
OP_CHECK_LAT = 0x08
OP_RESET_CORE = 0x09
OP_RESET_RING = 0x0A
OP_MARK = 0x0B
OP_PAIR_FRAME = 0x0C
READS = (OP_CHECK_REG, OP_CHECK_LAT)

WORDS = 16
CHANNELS = 6
ALL = (1 << CHANNELS) - 1

FAULT_NONE = 0
FAULT_LONG = 1
FAULT_SHORT = 2
FAULT_NO_TLAST = 3
FAULT_CUT = 4

FLAG_NO_TUSER = 1
FLAG_COLOUR = 2

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CH_ID, CH_CTRL = 0x00, 0x01
CAM_WIDTH, CAM_HEIGHT, DISP_WIDTH, DISP_HEIGHT = 0x02, 0x03, 0x04, 0x05
CAM_RECIP, DISP_RECIP = 0x06, 0x0A
EXTENT, MARGIN, SPARE0, SPARE1 = 0x0E, 0x0F, 0x10, 0x11
STATUS, RESULT, SCORE, SCORE2 = 0x20, 0x21, 0x22, 0x23
LAT_LO, LAT_HI = 0x24, 0x25
CAM_EV0, CAM_EV1, DISP_EV0, DISP_EV1 = 0x26, 0x27, 0x28, 0x29
DROPS, SEARCHES = 0x2A, 0x2B
SNAP_CTRL, SNAP_SPARE0 = 0x2C, 0x2F
SNAPSHOT = (CH_CTRL, EXTENT, MARGIN, SPARE0, SPARE1)

CHANNEL_RESET = {
    CH_CTRL: 0x0001,
    CAM_WIDTH: 1920, CAM_HEIGHT: 0x9438, DISP_WIDTH: 1920, DISP_HEIGHT: 0x9438,
    CAM_RECIP: 33893, CAM_RECIP + 1: 32800, CAM_RECIP + 2: 32897, CAM_RECIP + 3: 31835,
    DISP_RECIP: 33893, DISP_RECIP + 1: 32800, DISP_RECIP + 2: 32897, DISP_RECIP + 3: 31835,
    EXTENT: 0x1E48, MARGIN: 0x0810, SPARE0: 0, SPARE1: 0,
}
CHANNEL_ID = 0x1CC0

TOP_ID, THR_INIT, THR_MARGIN, THR_LIMITS = 0x00, 0x01, 0x02, 0x03
SWAP_MARGIN, LAT_BOUND, STALE_LIMIT = 0x04, 0x05, 0x06
ALARMS, STALE, THRESH = 0x20, 0x21, 0x22

TOP_RESET = {
    THR_INIT: 0x0080, THR_MARGIN: 0x0020, THR_LIMITS: 0xC040,
    SWAP_MARGIN: 0x0100, LAT_BOUND: 0x8678, STALE_LIMIT: 0x0434,
    0x07: 0, 0x08: 0,
}
TOP_ID_VALUE = 0x1CC1


def extent_word(dx_max, dy_max, delay_max, flip_mask):
    return dx_max | (dy_max << 4) | (delay_max << 8) | (flip_mask << 11)


def extent_fields(word):
    return (word & 0xF, (word >> 4) & 0x7, (word >> 8) & 0x7, (word >> 11) & 0x3)


def extent_limited(word):
    """Extents as a search uses them, each field held to its range."""
    dx_max, dy_max, delay_max, flip_mask = extent_fields(word)
    return (min(dx_max, 8), min(dy_max, 4), min(delay_max, 6), flip_mask)


# ----------------------------------------------------------------------------
# Timing bounds
# ----------------------------------------------------------------------------

GAP = (0, 1, 16)
# Consecutive writes, and consecutive register and latency checks, go out as
# one burst. The first frame of a burst takes RING_COMMAND and each further
# frame RING_FRAME, which is four ring cycles.
RING_COMMAND = (70, 150, 400)
RING_FRAME = (28, 28, 40)
DONE_SETTLE = (100, 300, 1500)
PIPELINE = (0, 20, 200)
RESET_TIME = (257, 260, 273)
RESET_RELEASE = (57, 60, 73)
SIGNATURE_AGE = 64

# Status reaches the ring side within 100 core cycles of a change. Stale
# timers reach the outputs and the STALE register within STALE_SETTLE.
STATUS_LAG = 100
STALE_SETTLE = 200

# WAIT_DONE also lets this many cycles pass after the last beat of any frame.
FRAME_SETTLE = (300, 300, 300)

# A display frame is stamped 2 cycles later after its tuser than a camera
# frame, and the two stream pipes of a channel differ by up to 2 registers.
STAMP_OFFSET = 2
PIPE_SKEW = 2

LANES_FAST, LANES_NOMINAL, LANES_SLOW = 32, 24, 12
STALE_UNIT = 65536
LATENCY_UNIT = 4096


TimingError = m.TimingError


ANCESTOR_SEARCH = 64


class Time:
    """A cycle interval (lo, nominal, hi) after a node of the time graph.

    A node is the latest of its predecessors, each plus a bounded delay, so
    order survives waits of unknown length: a point after a wait is known to
    follow everything that the wait waited for.
    """

    nodes = []
    memo = {}

    def __init__(self, node, lo, nom, hi):
        self.node = node
        self.lo, self.nom, self.hi = lo, nom, hi

    @classmethod
    def reset(cls):
        cls.nodes = [((), (0, 0, 0))]
        cls.memo = {}
        return Time(0, 0, 0, 0)

    @classmethod
    def join(cls, points, span=(0, 0, 0)):
        """The latest of points, plus span."""
        preds = tuple((p.node, p.lo + span[0], p.nom + span[1], p.hi + span[2]) for p in points)
        absolute = tuple(max(cls.nodes[node][1][k] + edge[k] for node, *edge in preds) for k in range(3))
        cls.nodes.append((preds, absolute))
        return Time(len(cls.nodes) - 1, 0, 0, 0)

    def plus(self, span):
        lo, nom, hi = span
        return Time(self.node, self.lo + lo, self.nom + nom, self.hi + hi)

    def absolute(self):
        lo, nom, hi = Time.nodes[self.node][1]
        return (lo + self.lo, nom + self.nom, hi + self.hi)

    @classmethod
    def bound(cls, first, last, upper):
        """Lower or upper bound of node last minus node first, or None."""
        if first == last:
            return 0
        if last < first:
            return None
        key = (first, last, upper)
        if key not in cls.memo:
            result = None
            for pred, lo, _, hi in cls.nodes[last][0]:
                gap = cls.bound(first, pred, upper)
                if gap is None:
                    if upper:
                        result = None
                        break
                    continue
                gap += hi if upper else lo
                result = gap if result is None else max(result, gap)
            cls.memo[key] = result
        return cls.memo[key]

    def minus(self, other):
        """Interval of self - other, through their nearest common ancestors."""
        a, b = self.absolute(), other.absolute()
        lo = a[0] - b[2]
        hi = a[2] - b[0]
        top = min(self.node, other.node)
        for common in range(top, max(-1, top - ANCESTOR_SEARCH), -1):
            low_self = Time.bound(common, self.node, False)
            high_self = Time.bound(common, self.node, True)
            low_other = Time.bound(common, other.node, False)
            high_other = Time.bound(common, other.node, True)
            if low_self is not None and high_other is not None:
                lo = max(lo, low_self - high_other + self.lo - other.hi)
            if high_self is not None and low_other is not None:
                hi = min(hi, high_self - low_other + self.hi - other.lo)
        return (lo, a[1] - b[1], hi)

    def before(self, other):
        """Always earlier than other."""
        return other.minus(self)[0] > 0

    def later(self, other):
        return Time.join((self, other))


def search_span(hyps):
    per = m.SAMPLES
    lo = hyps * per // LANES_FAST
    nom = hyps * per // LANES_NOMINAL + 50
    hi = (hyps * per * 105 + 100 * LANES_SLOW - 1) // (100 * LANES_SLOW) + 1000
    return (lo, nom, hi)


# ----------------------------------------------------------------------------
# Three-valued logic for outputs that timing can leave open
# ----------------------------------------------------------------------------

def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def t_not(a):
    return None if a is None else 1 - a


# ----------------------------------------------------------------------------
# Model state
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self):
        self.valid = False
        self.thumb = None
        self.sof = None
        self.seq = None


class Search:
    pass


def filled_slot(frame):
    slot = Slot()
    slot.valid = True
    slot.thumb = frame['thumb']
    slot.sof = frame['sof']
    slot.seq = frame['seq']
    return slot


def search_outcome(result):
    """Everything that a search reports, timestamps aside."""
    varx = result.winner.varx if result.winner else None
    return (result.count, result.q_win, result.q_run, result.q_other, m.winner_fields(result), varx)


class Channel:
    def __init__(self, index, runner):
        self.index = index
        self.runner = runner
        self.regs = dict(CHANNEL_RESET)
        self.cam = m.Decimator()
        self.disp = m.Decimator()
        self.core_reset(runner.now)

    def core_reset(self, now):
        self.cam.reset()
        self.disp.reset()
        self.slots = [Slot() for _ in range(8)]
        self.newest = 0
        self.cam_frame = None
        self.disp_frame = None
        self.running = None
        self.waiting = None
        self.searches = 0
        self.cam_drop = 0
        self.disp_drop = 0
        self.verdict = m.Verdict()
        self.status = {}
        self.last = None
        self.snap = None
        self.cam_seq = 0
        self.disp_seq = 0
        self.cam_sof = now
        self.disp_sof = now
        self.status_time = None

    # configuration
    def builder_config(self, base):
        width = self.regs[CAM_WIDTH if base == CAM_RECIP else DISP_WIDTH] & 0xFFF
        height, shift = m.height_fields(self.regs[CAM_HEIGHT if base == CAM_RECIP else DISP_HEIGHT])
        return (width, height, shift, [self.regs[base + k] for k in range(4)])

    # searches in flight
    def settle(self, now):
        """Finishes every search that has surely ended before now."""
        while self.running is not None and self.running.end.before(now):
            self.finish()

    def open_at(self, now):
        """A search may or may not have ended at now."""
        return self.running is not None and not now.before(self.running.end)

    def start(self, display, start, pending=None):
        """pending: a camera frame that may complete before or after start."""
        run = Search()
        run.display = display
        run.start = start
        regs = self.regs
        run.snap = {k: regs[k] for k in SNAPSHOT}
        extent = extent_limited(regs[EXTENT])
        maps = [(self.slots, self.newest)]
        if pending is not None:
            slots = list(self.slots)
            newest = (self.newest + 1) % 8
            slots[newest] = filled_slot(pending)
            maps.append((slots, newest))

        # One view of the search for each slot map that it may freeze
        run.views = []
        for slots, newest in maps:
            view = Search()
            view.slot_of = {}
            for delay in range(extent[2] + 1):
                slot = (newest - delay) % 8
                if slots[slot].valid:
                    view.slot_of[delay] = slot
            view.frames = {d: (slots[s].seq, slots[s].sof) for d, s in view.slot_of.items()}
            cameras = {d: slots[s].thumb for d, s in view.slot_of.items()}
            view.result = m.search(display['thumb'], cameras, extent)
            view.release = {}
            done = 0
            for delay in sorted(view.slot_of, reverse=True):
                count = sum(1 for h in view.result.hyps if h.delay == delay)
                done += count
                lo = (done - 1) * m.SAMPLES // LANES_FAST
                _, nom, hi = search_span(done)
                view.release[delay] = start.plus((lo, nom, hi))
            run.views.append(view)
        if len({search_outcome(view.result) for view in run.views}) > 1:
            raise TimingError('channel %d: search result depends on a camera frame completing beside its start' % self.index)
        run.result = run.views[0].result
        run.number = self.searches
        self.searches += 1
        run.end = Time.join((start,), search_span(run.result.count))
        self.running = run

    def finish(self):
        run = self.running
        result = run.result
        top = self.runner.top
        thresh = top.thresh(self.index)
        flip_expect = (run.snap[CH_CTRL] >> 1) & 1
        margin = run.snap[MARGIN]
        flags = m.decide(result, flip_expect, margin & 0xFF, margin >> 8, thresh, self.verdict, run.snap[SPARE0])
        self.verdict.valid = 1
        self.verdict.match = flags['match']
        self.verdict.live = flags['live']
        self.verdict.mirror = flags['mirror']
        run.flags = flags
        run.thresh = thresh
        run.fields = m.winner_fields(result)

        # A slot is refilled only after its delay is released, so the frame
        # frozen at the start is the one stamped when the winner became best.
        # Where the start may freeze either of two slot maps, the latency
        # spans both and names no camera frame.
        run.latency = None
        if result.winner is not None:
            spans = []
            frames = set()
            for view in run.views:
                seq, cam_sof = view.frames[result.winner.delay]
                spans.append(run.display['sof'].minus(cam_sof))
                frames.add(seq)
            lo = min(span[0] for span in spans)
            hi = max(span[2] for span in spans)
            run.latency = (lo + STAMP_OFFSET - PIPE_SKEW, spans[0][1] + STAMP_OFFSET, hi + STAMP_OFFSET + PIPE_SKEW)
            run.winner_seq = frames.pop() if len(frames) == 1 else None
        self.snap = run.snap
        self.last = run
        top.report(self.index, run)
        self.runner.searches.append((self.index, run))

        self.running = None
        if self.waiting is not None:
            display = self.waiting
            self.waiting = None
            if self.regs[CH_CTRL] & 1:
                self.start(display, run.end.later(display['done']))

    # stream events
    def display_bind(self, now):
        """First thumbnail row written; returns True when the frame is dropped."""
        self.settle(now)
        if self.waiting is None:
            return False
        if self.open_at(now):
            raise TimingError('channel %d: display row meets the end of a search' % self.index)
        return True

    def display_done(self, display, now, pending=None):
        """pending: a camera frame that may complete before or after now."""
        self.settle(now)
        newest = self.slots[self.newest]
        cam_sigs = [m.signature(newest.thumb) if newest.valid else m.CAMERA_SIGNATURE_WITHOUT_SLOT]
        if pending is not None:
            cam_sigs.append(m.signature(pending['thumb']))
        flip_expect = (self.regs[CH_CTRL] >> 1) & 1
        self.runner.top.signature(self.index, now.plus(PIPELINE), m.signature(display['thumb']),
                                  tuple(dict.fromkeys(cam_sigs)), flip_expect)
        if display['dropped']:
            self.disp_drop = m.sat_inc(self.disp_drop)
            return
        if not self.regs[CH_CTRL] & 1:
            return
        if self.open_at(now):
            raise TimingError('channel %d: display completes while a search may be ending' % self.index)
        assert self.waiting is None
        if self.running is not None:
            if pending is not None:
                raise TimingError('channel %d: display waits while a camera frame completes beside it' % self.index)
            self.waiting = display
        else:
            self.start(display, now, pending)

    def camera_bind(self, now):
        """First thumbnail row written; returns False when the frame is dropped."""
        self.settle(now)
        slot = (self.newest + 1) % 8
        run = self.running
        if run is None:
            return True
        kept = set()
        for view in run.views:
            kept.add(self.camera_kept(view, slot, now))
        if len(kept) > 1:
            raise TimingError('channel %d: camera row meets a search of either slot map' % self.index)
        if kept.pop():
            return True
        self.cam_drop = m.sat_inc(self.cam_drop)
        return False

    def camera_kept(self, view, slot, now):
        for delay, used in view.slot_of.items():
            if used != slot:
                continue
            if view.release[delay].before(now):
                return True
            if now.before(view.release[delay]):
                return False
            raise TimingError('channel %d: camera row meets the release of delay %d' % (self.index, delay))
        return True

    def camera_done(self, frame, now):
        self.settle(now)
        if self.waiting is not None and self.open_at(now):
            raise TimingError('channel %d: camera frame completes as a waiting search may start' % self.index)
        slot = (self.newest + 1) % 8
        self.slots[slot] = filled_slot(frame)
        self.newest = slot

    # registers
    def read(self, address):
        if address == CH_ID:
            return CHANNEL_ID
        if address in self.regs:
            return self.regs[address]
        last = self.last
        flags = last.flags if last else {}
        if address == STATUS:
            word = int(self.running is not None)
            word |= self.verdict.valid << 1 | self.verdict.match << 2
            word |= self.verdict.live << 3 | self.verdict.mirror << 4
            for bit, name in ((5, 'delay_det'), (6, 'mirror_det'), (7, 'no_result')):
                word |= flags.get(name, 0) << bit
            word |= self.newest << 8
            word |= int(self.waiting is not None) << 11
            return word
        if address == RESULT:
            return m.result_word(last.fields) if last else 0
        if address == SCORE:
            return last.result.q_win | last.result.q_run << 8 if last else 0
        if address == SCORE2:
            return last.result.q_other | last.thresh << 8 if last else 0
        if address == CAM_EV0:
            return self.cam.early_sof | self.cam.long_line << 8
        if address == CAM_EV1:
            return self.cam.short_line | self.cam.extra_line << 8
        if address == DISP_EV0:
            return self.disp.early_sof | self.disp.long_line << 8
        if address == DISP_EV1:
            return self.disp.short_line | self.disp.extra_line << 8
        if address == DROPS:
            return self.cam_drop | self.disp_drop << 8
        if address == SEARCHES:
            return self.searches & 0xFFFF
        if SNAP_CTRL <= address < SNAP_CTRL + len(SNAPSHOT):
            key = SNAPSHOT[address - SNAP_CTRL]
            return self.snap[key] if self.snap else 0
        if address in (LAT_LO, LAT_HI):
            assert last is None or flags['no_result'], 'latency depends on stream timing'
        return 0


class Top:
    def __init__(self, runner):
        self.runner = runner
        self.regs = dict(TOP_RESET)
        self.core_reset(runner.now)

    def core_reset(self, now):
        self.acc = [8 * (self.regs[THR_INIT] & 0xFF)] * CHANNELS
        self.last_q = [0] * CHANNELS
        self.lat_flag = [0] * CHANNELS
        self.bursts = [[] for _ in range(CHANNELS)]
        self.sigs = [[(None, m.SIGNATURE_BEFORE_REPORT, (m.SIGNATURE_BEFORE_REPORT,), 0)] for _ in range(CHANNELS)]

    def thresh(self, channel):
        limits = self.regs[THR_LIMITS]
        return m.thresh_from_acc(self.acc[channel], self.regs[THR_MARGIN] & 0xFF, limits & 0xFF, limits >> 8)

    def signature(self, channel, when, display_sig, camera_sigs, flip_expect):
        """camera_sigs: every camera signature that the burst may carry."""
        self.sigs[channel].append((when, display_sig, camera_sigs, flip_expect))

    def report(self, channel, run):
        flags = run.flags
        self.acc[channel] = m.learn(self.acc[channel], flags, run.result.q_win)
        if m.LAST_QWIN_EVERY_RESULT or flags['match']:
            self.last_q[channel] = run.result.q_win
        if flags['delay_det'] and run.latency is not None:
            bound = LATENCY_UNIT * self.regs[LAT_BOUND]
            lo, _, hi = run.latency
            self.lat_flag[channel] = 1 if lo > bound else 0 if hi <= bound else None
        self.bursts[channel].append((run.end, flags['match'], self.regs[SWAP_MARGIN], run))

    def signatures_at(self, channel, deadline):
        """Signatures that the table may hold at deadline: the newest one
        received at least SIGNATURE_AGE cycles before it, and any later one
        that may have arrived by then."""
        history = self.sigs[channel]
        candidates = []
        age = (SIGNATURE_AGE, SIGNATURE_AGE, SIGNATURE_AGE)
        for entry in reversed(history):
            when = entry[0]
            if when is None or when.plus(age).before(deadline.plus((1, 1, 1))):
                candidates.append(entry)
                break
            if not deadline.before(when):
                candidates.append(entry)
        return candidates

    def swap_of(self, channel, burst):
        end, match, margin, run = burst
        own = self.signatures_at(channel, end)
        cameras = []
        for j in range(CHANNELS):
            sigs = [sig for entry in self.signatures_at(j, end) for sig in entry[2]]
            cameras.append(list(dict.fromkeys(sigs)))
        values = set()
        for mine in own:
            for chosen in itertools.product(*cameras):
                distances = [m.signature_distance(mine[1], chosen[j], mine[3]) for j in range(CHANNELS)]
                values.add(int(m.swap_flag(match, distances, channel, margin)))
                run.distances = distances
        return values.pop() if len(values) == 1 else None

    def swap(self, channel, now):
        flag = 0
        for burst in self.bursts[channel]:
            if burst[0].before(now):
                flag = self.swap_of(channel, burst)
            elif not now.before(burst[0]):
                return None
        return flag

    def stale(self, channel, now):
        limit = self.regs[STALE_LIMIT]
        state = 0
        ch = self.runner.channels[channel]
        for sof in (ch.cam_sof, ch.disp_sof):
            lo, _, hi = now.minus(sof)
            if lo >= limit * STALE_UNIT + STALE_SETTLE:
                stale = 1
            elif hi < limit * STALE_UNIT and lo >= STALE_SETTLE:
                stale = 0
            else:
                stale = None
            state = t_or(state, stale)
        return state

    def read(self, address, now):
        if address == TOP_ID:
            return TOP_ID_VALUE
        if address in self.regs:
            return self.regs[address]
        if address == ALARMS:
            word = 0
            for i in range(CHANNELS):
                swap = self.swap(i, now)
                assert swap is not None and self.lat_flag[i] is not None, 'alarm register open'
                word |= swap << i | self.lat_flag[i] << (8 + i)
            return word
        if address == STALE:
            word = 0
            for i in range(CHANNELS):
                verdict = self.runner.channels[i].verdict
                word |= (verdict.valid & (1 - verdict.match)) << i | (self.stale(i, now) or 0) << (8 + i)
            return word
        if THRESH <= address < THRESH + CHANNELS:
            i = address - THRESH
            return self.thresh(i) | self.last_q[i] << 8
        return 0


# ----------------------------------------------------------------------------
# Frames as beats
# ----------------------------------------------------------------------------

def frame_beats(image_of, width, height, lines_sent, flags, fault, fault_line, fault_count):
    """Beats of one frame: (pixel values, tuser, tlast); pixels are image samples."""
    beats = []
    for y in range(lines_sent or height):
        row = image_of(min(31, 32 * y // height))
        length = width
        if y == fault_line and fault == FAULT_LONG:
            length = width + 2 * fault_count
        if y == fault_line and fault == FAULT_SHORT:
            length = 2 * fault_count
        count = length // 2
        if y == fault_line and fault == FAULT_CUT:
            count = fault_count
        for k in range(count):
            pixels = []
            for x in (2 * k, 2 * k + 1):
                pixels.append(row[64 * x // width] if x < width else None)
            tuser = y == 0 and k == 0 and not flags & FLAG_NO_TUSER
            tlast = k == length // 2 - 1 and not (y == fault_line and fault in (FAULT_NO_TLAST, FAULT_CUT))
            beats.append((pixels, tuser, tlast))
        if y == fault_line and fault == FAULT_CUT:
            break
    return beats


def beat_word(camera, pixels):
    """tdata of a beat; a pixel is None beyond the line, else a luma or (R, G, B) tuple."""
    colours = []
    for p in pixels:
        if p is None:
            colours.append((255, 255, 255))
        elif len(p) == 1:
            colours.append((p[0], p[0], p[0]))
        else:
            colours.append(p)
    if camera:
        return m.pack_cam_beat(colours[0][0], colours[1][0])
    return m.pack_disp_beat(colours[0], colours[1])


# ----------------------------------------------------------------------------
# Runner: builds the script and runs the model beside it
# ----------------------------------------------------------------------------

class Runner:
    def __init__(self, name):
        self.name = name
        self.now = Time.reset()
        self.images = []
        self.image_index = {}
        self.records = []
        self.searches = []
        self.thumbs = []
        self.notes = []
        self.marks = 0
        self.keep_thumbs = False
        self.last_beat = self.now
        self.top = Top(self)
        self.channels = [Channel(i, self) for i in range(CHANNELS)]

    # images
    def image(self, pixels):
        key = tuple(tuple(row) for row in pixels)
        if key not in self.image_index:
            self.image_index[key] = len(self.images)
            self.images.append([list(row) for row in pixels])
        return self.image_index[key]

    # records
    def emit(self, *words):
        record = list(words) + [0] * (WORDS - len(words))
        self.records.append(record)

    def step(self, span):
        """One command and the gap after it. Every command gets a node of its
        own, so that points near one another compare exactly."""
        self.now = Time.join((self.now,), tuple(s + g for s, g in zip(span, GAP)))

    def ring_step(self, burst, frames):
        """Time of a ring command of some frames, which may extend the last burst."""
        first = 0 if len(self.records) > 1 and self.records[-2][0] in burst else 1
        span = [first * c + (frames - first) * f for c, f in zip(RING_COMMAND, RING_FRAME)]
        self.step(tuple(span))

    def mark(self, text):
        """A mark takes no time but may add one more gap between commands."""
        self.marks += 1
        self.emit(OP_MARK, self.marks)
        self.notes.append('MARK %d  %s' % (self.marks, text))
        self.now = Time.join((self.now,), (0, 0, GAP[2]))

    # register writes
    def write(self, nodes, address, data):
        """nodes: 'top' or a list of channels."""
        if nodes == 'top':
            mask = 1
            self.top_write_check(address)
            self.top.regs[address] = data
        else:
            mask = 0
            for i in nodes:
                mask |= 1 << (1 + i)
                assert address in CHANNEL_RESET
                self.channels[i].settle(self.now)
                self.channels[i].regs[address] = data
        self.emit(OP_WRITE, mask, address, data)
        self.ring_step((OP_WRITE,), bin(mask).count('1'))
        if nodes != 'top' and address in SNAPSHOT:
            for i in nodes:
                ch = self.channels[i]
                if ch.waiting is not None and ch.open_at(self.now):
                    raise TimingError('channel %d: write meets the start of a waiting search' % i)

    def top_write_check(self, address):
        if address in (THR_MARGIN, THR_LIMITS, SWAP_MARGIN, LAT_BOUND):
            for ch in self.channels:
                ch.settle(self.now)
                if ch.running is not None:
                    raise TimingError('top register written while channel %d searches' % ch.index)

    def frame_size(self, nodes, width, height, camera=True, display=True):
        for base, w_addr, h_addr, used in ((CAM_RECIP, CAM_WIDTH, CAM_HEIGHT, camera),
                                           (DISP_RECIP, DISP_WIDTH, DISP_HEIGHT, display)):
            if not used:
                continue
            shift, recips = m.software_scale(width, height)
            self.write(nodes, w_addr, width)
            self.write(nodes, h_addr, m.height_word(height, shift))
            for k, value in enumerate(recips):
                self.write(nodes, base + k, value)

    # frames
    def frame(self, camera, images, width=64, height=32, lines=0, flags=0, fault=FAULT_NONE,
              fault_line=0, fault_count=0, abandon=False):
        """images: {channel: image index}; for colour frames, the first of three.

        abandon: every channel must abandon a frame under the short-line
        limit during this command; otherwise none may.
        """
        mask = 0
        words = [0] * CHANNELS
        for i, index in images.items():
            mask |= 1 << i
            words[i] = index
        self.emit(OP_CAM_FRAME if camera else OP_DISP_FRAME, mask, *words, width, height, lines,
                  flags, fault, fault_line, fault_count)
        start = self.now
        events, length = self.stream_events(camera, images, start, 0, width, height, lines, flags,
                                            fault, fault_line, fault_count, abandon)
        self.run_events(start, events)
        self.frames_sent(camera, images, start, length)
        self.last_beat = start.plus((length, length, length))
        self.step((length, length, length))

    def pair(self, cameras, displays, offset, width=64, height=32):
        """Camera and display frames on the same channels, the camera frame
        starting offset cycles after the display frame (before it when
        negative). Both are clean frames of one size."""
        assert set(cameras) == set(displays)
        mask = 0
        for i in cameras:
            mask |= 1 << i
        words = [cameras.get(i, 0) for i in range(CHANNELS)] + [displays.get(i, 0) for i in range(CHANNELS)]
        self.emit(OP_PAIR_FRAME, mask, *words, offset & 0xFFFFFFFF, width | height << 16)
        start = self.now
        cam_first = max(0, offset)
        disp_first = max(0, -offset)
        cam_events, cam_length = self.stream_events(True, cameras, start, cam_first, width, height)
        disp_events, disp_length = self.stream_events(False, displays, start, disp_first, width, height)
        self.run_events(start, sorted(cam_events + disp_events, key=lambda event: event[0]))
        length = max(cam_first + cam_length, disp_first + disp_length)
        self.frames_sent(True, cameras, start, length)
        self.frames_sent(False, displays, start, length)
        self.last_beat = start.plus((length, length, length))
        self.step((length, length, length))

    def stream_events(self, camera, images, start, first, width, height, lines=0, flags=0,
                      fault=FAULT_NONE, fault_line=0, fault_count=0, abandon=False):
        """Builder events of one frame on each channel, whose first beat
        comes first cycles after start: (cycle, camera, channel, event)."""
        length = 0
        events = []
        for i in sorted(images):
            ch = self.channels[i]
            base = images[i]
            planes = [self.images[base + k] for k in range(3 if flags & FLAG_COLOUR else 1)]

            def image_of(row, planes=planes):
                return [tuple(plane[row][col] for plane in planes) for col in range(64)]

            beats = frame_beats(image_of, width, height, lines, flags, fault, fault_line, fault_count)
            length = max(length, len(beats))
            builder = ch.cam if camera else ch.disp
            base_reg = CAM_RECIP if camera else DISP_RECIP
            abandoned = False
            for beat, (pixels, tuser, tlast) in enumerate(beats):
                cycle = first + beat
                tdata = beat_word(camera, pixels)
                lumas = m.unpack_cam_beat(tdata) if camera else m.unpack_disp_beat(tdata)
                at = start.plus((cycle, cycle, cycle))
                for event in builder.beat(lumas, tuser, tlast, ch.builder_config(base_reg), at):
                    events.append((cycle, camera, i, event))
                    abandoned = abandoned or event[0] == 'abandon'
            if abandoned != abandon:
                raise m.CaseError('channel %d: %s frame %d %s under the short-line limit' % (
                    i, 'camera' if camera else 'display', ch.cam_seq if camera else ch.disp_seq,
                    'abandons a frame' if abandoned else 'abandons no frame'))
        return events, length

    def frames_sent(self, camera, images, start, length):
        for i in images:
            ch = self.channels[i]
            if camera:
                ch.cam_seq += 1
            else:
                ch.disp_seq += 1
            ch.status_time = Time.join((start.plus((length, length, length)),), PIPELINE)

    def completions_in_either_order(self, events):
        """Moves a camera completion that may fall on either side of its
        channel's display completion to just after it, and returns the
        channels whose display completion has one pending."""
        done = {}
        for k, (cycle, camera, i, event) in enumerate(events):
            if event[0] == 'done':
                done[(camera, i)] = k
        pending = set()
        moved = []
        for (camera, i), k in done.items():
            if not camera or (False, i) not in done:
                continue
            apart = abs(events[k][0] - events[done[(False, i)]][0])
            if apart <= PIPELINE[2] - PIPELINE[0]:
                pending.add(i)
                moved.append(k)
        ordered = [event for k, event in enumerate(events) if k not in moved]
        for k in moved:
            i = events[k][2]
            after = next(n for n, event in enumerate(ordered) if event[2] == i and not event[1] and event[3][0] == 'done')
            ordered.insert(after + 1, events[k])
        return ordered, pending

    def run_events(self, start, events):
        events, pending = self.completions_in_either_order(events)
        for cycle, camera, i, event in events:
            ch = self.channels[i]
            at = start.plus((cycle, cycle, cycle))
            kind = event[0]
            if camera:
                if kind == 'sof':
                    ch.cam_frame = {'sof': at, 'seq': ch.cam_seq, 'bound': None}
                    ch.cam_sof = at
                elif kind == 'row' and event[1] == 0:
                    ch.cam_frame['bound'] = ch.camera_bind(at.plus(PIPELINE))
                elif kind == 'done':
                    frame = ch.cam_frame
                    frame['thumb'] = event[1]
                    self.save_thumb(i, 'camera', frame['seq'], event[1])
                    if frame['bound']:
                        ch.camera_done(frame, at.plus(PIPELINE))
                    else:
                        self.notes.append('camera frame %d of channel %d dropped' % (frame['seq'], i))
                elif kind == 'abandon':
                    self.notes.append('camera frame %d of channel %d abandoned' % (ch.cam_frame['seq'], i))
            else:
                if kind == 'sof':
                    ch.disp_frame = {'sof': at, 'seq': ch.disp_seq, 'dropped': False}
                    ch.disp_sof = at
                elif kind == 'row' and event[1] == 0:
                    ch.disp_frame['dropped'] = ch.display_bind(at.plus(PIPELINE))
                elif kind == 'done':
                    frame = ch.disp_frame
                    frame['thumb'] = event[1]
                    frame['done'] = Time.join((at,), PIPELINE)
                    self.save_thumb(i, 'display', frame['seq'], event[1])
                    camera_frame = None
                    if i in pending and ch.cam_frame['bound']:
                        camera_frame = dict(ch.cam_frame, thumb=self.completed_thumb(events, i))
                    ch.display_done(frame, frame['done'], camera_frame)
                elif kind == 'abandon':
                    self.notes.append('display frame %d of channel %d abandoned' % (ch.disp_frame['seq'], i))

    @staticmethod
    def completed_thumb(events, channel):
        return next(event[1] for _, camera, i, event in events if camera and i == channel and event[0] == 'done')

    def save_thumb(self, channel, stream, seq, thumb):
        self.thumbs.append((channel, stream, seq, thumb))

    def cam(self, images, **options):
        self.frame(True, images, **options)

    def disp(self, images, **options):
        self.frame(False, images, **options)

    # waits
    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)
        self.step((cycles, cycles, cycles))

    def stale_wait(self, channels, camera=True, display=True):
        """Cycles to wait until the channels are surely stale on the chosen streams."""
        limit = self.top.regs[STALE_LIMIT] * STALE_UNIT + STALE_SETTLE
        cycles = 0
        for ch in (self.channels[i] for i in channels):
            for sof, used in ((ch.cam_sof, camera), (ch.disp_sof, display)):
                if used:
                    cycles = max(cycles, limit - self.now.minus(sof)[0])
        return cycles

    def wait_done(self, channels=range(CHANNELS)):
        mask = 0
        ends = []
        for i in channels:
            ch = self.channels[i]
            mask |= 1 << i
            while ch.running is not None:
                end = ch.running.end
                ch.finish()
                ends.append(end)
        counts = [self.channels[i].searches & 0xFFFF for i in range(CHANNELS)]
        self.emit(OP_WAIT_DONE, mask, *counts)
        settled = Time.join([self.now] + ends, DONE_SETTLE)
        self.now = Time.join((settled, self.last_beat.plus(FRAME_SETTLE)))

    # resets
    def reset_core(self):
        self.emit(OP_RESET_CORE)
        release = self.now.plus(RESET_RELEASE)
        self.step(RESET_TIME)
        for ch in self.channels:
            ch.core_reset(self.now)
            ch.status_time = release
        self.top.core_reset(self.now)

    def reset_ring(self):
        self.emit(OP_RESET_RING)
        self.step(RESET_TIME)
        for ch in self.channels:
            ch.regs = dict(CHANNEL_RESET)
        self.top.regs = dict(TOP_RESET)

    # checks
    def check_reg(self, hop, address, mask=0xFFFF):
        for ch in self.channels:
            ch.settle(self.now)
        if hop == 0:
            # a threshold follows its own channel's results alone
            if THRESH <= address < THRESH + CHANNELS:
                involved = [self.channels[address - THRESH]]
            else:
                involved = self.channels if address >= ALARMS else []
            if any(ch.open_at(self.now) for ch in involved):
                raise TimingError('top status read while a search may be ending')
            value = self.top.read(address, self.now)
            if address == STALE:
                for i in range(CHANNELS):
                    if self.top.stale(i, self.now) is None:
                        mask &= ~(1 << (8 + i))
                        self.notes.append('CHECK_REG %d: STALE bit of channel %d not compared' % (len(self.records), i))
        else:
            ch = self.channels[hop - 1]
            if ch.open_at(self.now):
                raise TimingError('register read while channel %d may be ending a search' % ch.index)
            if address >= STATUS and ch.status_time is not None and self.now.minus(ch.status_time)[0] < STATUS_LAG:
                raise TimingError('channel %d status read before a frame has reached it' % ch.index)
            value = ch.read(address)
        self.emit(OP_CHECK_REG, hop, address, value, mask)
        self.ring_step(READS, 1)
        return value

    def check_channel(self, i):
        for address in (STATUS, RESULT, SCORE, SCORE2, SEARCHES):
            self.check_reg(1 + i, address)
        self.check_reg(0, THRESH + i)
        ch = self.channels[i]
        if ch.last is not None and ch.last.latency is not None and ch.last.winner_seq is None:
            self.notes.append('CHECK_LAT of channel %d left out: either camera frame may be the winner' % i)
        elif ch.last is not None and ch.last.latency is not None:
            self.emit(OP_CHECK_LAT, i, ch.last.display['seq'], ch.last.winner_seq, STAMP_OFFSET + PIPE_SKEW)
            self.ring_step(READS, 2)
        elif ch.last is not None:
            self.check_reg(1 + i, LAT_LO)
            self.check_reg(1 + i, LAT_HI)

    def check_counters(self, i):
        for address in (CAM_EV0, CAM_EV1, DISP_EV0, DISP_EV1, DROPS):
            self.check_reg(1 + i, address)

    def outputs(self):
        """Expected outputs now: one (value, care) pair per field."""
        fields = {name: [0, 0] for name in ('valid', 'match', 'live', 'mirror', 'swap', 'latency', 'score')}
        any_alarm = 0
        for i, ch in enumerate(self.channels):
            ch.settle(self.now)
            top = self.top
            if ch.open_at(self.now):
                values = dict.fromkeys(fields)
            else:
                stale = top.stale(i, self.now)
                v = ch.verdict
                values = {
                    'valid': v.valid,
                    'match': t_and(v.match, t_not(stale)),
                    'live': t_and(v.live, t_not(stale)),
                    'mirror': v.mirror,
                    'swap': top.swap(i, self.now),
                    'latency': t_or(top.lat_flag[i], stale),
                    'score': t_and(v.valid, t_not(v.match if m.SCORE_ALARM_FROM_REPORT else t_and(v.match, t_not(stale)))),
                }
            for name, value in values.items():
                if value is not None:
                    fields[name][0] |= value << i
                    fields[name][1] |= 1 << i
            for name in ('swap', 'latency', 'score'):
                any_alarm = t_or(any_alarm, values[name])
        return fields, any_alarm

    def check_out(self):
        fields, any_alarm = self.outputs()
        words = []
        for name in ('valid', 'match', 'live', 'mirror', 'swap', 'latency', 'score'):
            value, care = fields[name]
            words.append(value | care << 8)
            if care != ALL:
                self.notes.append('CHECK_OUT %d: %s not compared on channels %s' % (
                    len(self.records), name, [i for i in range(CHANNELS) if not care >> i & 1]))
        words.append((any_alarm or 0) | (0 if any_alarm is None else 1 << 8))
        self.emit(OP_CHECK_OUT, 0, *words)
        self.step((0, 0, 0))
        return fields, any_alarm

    def finish(self):
        self.emit(OP_END)
        return self.now.absolute()
