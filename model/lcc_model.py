# ----------------------------------------------------------------------------
# lcc_model.py  Bit-exact reference model of the correlator
# ----------------------------------------------------------------------------

import numpy

# ----------------------------------------------------------------------------
# Readings of the specification where it is silent
# ----------------------------------------------------------------------------

# Signatures the swap detector holds for a channel that has sent no signature
# burst since core reset; None leaves every pair with that channel uncompared
SIGNATURE_BEFORE_REPORT = None

# Camera signature sent when no camera slot is valid yet
CAMERA_SIGNATURE_WITHOUT_SLOT = (0,) * 16

# Discarded beats outside a frame count one extra line at each tlast
EXTRA_LINE_AT_TLAST = True

# THRESHn[15:8] follows q_win of every result, passing or not
LAST_QWIN_EVERY_RESULT = True

# alarm_score uses the reported match, not the stale-forced verdict
SCORE_ALARM_FROM_REPORT = True


class CaseError(Exception):
    """A case whose outcome the specification leaves open."""


class TimingError(CaseError):
    """A case whose outcome depends on timing that it leaves open."""

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

THUMB_W = 64
THUMB_H = 32
REGION_X0 = 8
REGION_Y0 = 4
REGION_W = 48
REGION_H = 24
PIXELS = REGION_W * REGION_H
SAMPLES = 2 * PIXELS
SAT = 255
SCALE_BITS = 16
MAX_SCALE_BITS = 31
RECIP_MAX = 65535


def sat_inc(value):
    return min(SAT, value + 1)


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------

def unpack_cam_beat(tdata):
    """Lumas of the even and odd pixel of a 4:2:2 beat."""
    return [tdata & 0xFF, (tdata >> 16) & 0xFF]


def pack_cam_beat(y0, y1):
    return y0 | ((y0 ^ 0xFF) << 8) | (y1 << 16) | ((y1 ^ 0xFF) << 24)


def bt709_luma(r, g, b):
    return (54 * r + 183 * g + 19 * b) >> 8


def unpack_disp_beat(tdata):
    """Lumas of the even and odd pixel of an RGB888 beat."""
    lumas = []
    for half in (0, 24):
        b = (tdata >> half) & 0xFF
        g = (tdata >> (half + 8)) & 0xFF
        r = (tdata >> (half + 16)) & 0xFF
        lumas.append(bt709_luma(r, g, b))
    return lumas


def pack_disp_beat(rgb0, rgb1):
    word = 0
    for half, (r, g, b) in ((0, rgb0), (24, rgb1)):
        word |= (b << half) | (g << (half + 8)) | (r << (half + 16))
    return word


# ----------------------------------------------------------------------------
# Bins and reciprocals
# ----------------------------------------------------------------------------

def bin_sizes(length, bins):
    """Pixels that bx = floor(bins*x/length) puts in each bin."""
    return [-(-(b + 1) * length // bins) + (-(b * length) // bins) for b in range(bins)]


def rounded_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def software_scale(width, height):
    """recip_shift and RECIP_SS, _SL, _LS, _LL as software writes them.

    k stays at 16 when even 2^16 / n_SS overflows (n_SS = 1), and the
    clamp to 65535 then still rounds a single pixel back to itself.
    """
    rows = height // THUMB_H
    cols = width // THUMB_W
    k = SCALE_BITS
    while k < MAX_SCALE_BITS and rounded_ratio(1 << (k + 1), rows * cols) <= RECIP_MAX:
        k += 1
    recips = []
    for row_count in (rows, rows + 1):
        for col_count in (cols, cols + 1):
            recips.append(min(RECIP_MAX, rounded_ratio(1 << k, row_count * col_count)))
    return k - SCALE_BITS, recips


def height_word(height, shift):
    return height | shift << 12


def height_fields(word):
    return word & 0xFFF, word >> 12


def scale_bin(total, recip, shift=0):
    k = SCALE_BITS + shift
    return min(SAT, (total * recip + (1 << (k - 1))) >> k)


# ----------------------------------------------------------------------------
# Thumbnails
# ----------------------------------------------------------------------------

class Thumb:
    def __init__(self, luma=None, grad=None):
        self.luma = luma or [[0] * THUMB_W for _ in range(THUMB_H)]
        self.grad = grad or [[0] * THUMB_W for _ in range(THUMB_H)]

    def words(self):
        """Two pixels a word, grad in the high byte of each half."""
        out = []
        for row in range(THUMB_H):
            for col in range(0, THUMB_W, 2):
                low = self.luma[row][col] | (self.grad[row][col] << 8)
                high = self.luma[row][col + 1] | (self.grad[row][col + 1] << 8)
                out.append(low | (high << 16))
        return out


class Decimator:
    """One builder's binning of a stream into a thumbnail."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.early_sof = 0
        self.long_line = 0
        self.short_line = 0
        self.extra_line = 0
        self.in_frame = False
        self.discarding = False
        self.clock = 0
        self.completion = 0
        self.completion_from = None
        self.completion_ends_frame = False

    def start_frame(self, width, height, shift, recips):
        self.width = width
        self.height = height
        self.shift = shift
        self.line = 0
        self.px = 0
        self.prev = 0
        self.long_seen = False
        self.sum_luma = [[0] * THUMB_W for _ in range(THUMB_H)]
        self.sum_grad = [[0] * THUMB_W for _ in range(THUMB_H)]
        self.col_bin = [min(THUMB_W - 1, THUMB_W * x // width) for x in range(width)]
        rows = bin_sizes(height, THUMB_H)
        cols = bin_sizes(width, THUMB_W)
        self.bin_recip = [[recips[2 * (rows[by] > height // THUMB_H) + (cols[bx] > width // THUMB_W)]
                           for bx in range(THUMB_W)] for by in range(THUMB_H)]
        self.thumb = Thumb()
        self.in_frame = True

    def row_of(self, line):
        return min(THUMB_H - 1, THUMB_H * line // self.height)

    def starts_row(self, line):
        return line == 0 or self.row_of(line - 1) != self.row_of(line)

    def ends_row(self, line):
        return line == self.height - 1 or self.row_of(line + 1) != self.row_of(line)

    def completing(self, at):
        """The beat at cycle at falls in the completion window of a short row."""
        if not self.completion:
            return False
        if isinstance(at, int):
            lo = hi = at - self.completion_from
        else:
            lo, _, hi = at.minus(self.completion_from)
        if hi <= self.completion:
            return True
        if lo > self.completion:
            self.completion = 0
            return False
        raise TimingError('a beat %d to %d cycles after a short row-ending line meets the end of its '
                          '%d-cycle row completion' % (lo, hi, self.completion))

    def beat(self, lumas, tuser, tlast, config, at=None):
        """Takes one beat at cycle at (an int or a point with minus(), by
        default one cycle after the last beat); returns events ('sof'),
        ('row', by), ('done', thumb) and ('abandon',)."""
        events = []
        at = self.clock + 1 if at is None else at
        self.clock = at
        if tuser:
            if self.in_frame:
                self.early_sof = sat_inc(self.early_sof)
            self.start_frame(*config)
            self.discarding = False
            events.append(('sof',))

        # Only the first line of a bin row that does not end that row can run
        # beside the completion of a short row.
        if self.in_frame and not (self.starts_row(self.line) and not self.ends_row(self.line)):
            if self.completing(at):
                self.in_frame = False
                events.append(('abandon',))

        # Whether a frame that ended with a short row-ending line still
        # completes when a stray beat follows at once is left open.
        if not self.in_frame and not tuser and self.completion_ends_frame and self.completing(at):
            raise CaseError('a beat outside a frame falls in the row completion after a short last line')

        if not self.in_frame:
            if (tlast if EXTRA_LINE_AT_TLAST else not self.discarding):
                self.extra_line = sat_inc(self.extra_line)
            self.discarding = not tlast
            return events

        by = self.row_of(self.line)
        for luma in lumas:
            x = self.px
            self.px += 1
            if x >= self.width:
                if not self.long_seen:
                    self.long_line = sat_inc(self.long_line)
                    self.long_seen = True
                continue
            grad = 0 if x == 0 else abs(luma - self.prev)
            self.prev = luma
            bx = self.col_bin[x]
            self.sum_luma[by][bx] += luma
            self.sum_grad[by][bx] += grad

        if tlast:
            if self.px < self.width:
                self.short_line = sat_inc(self.short_line)
                if self.ends_row(self.line):
                    first_open = self.col_bin[self.px - 1] + 1
                    self.completion = (THUMB_W - first_open + 1) // 2
                    self.completion_from = at
                    self.completion_ends_frame = self.line == self.height - 1
            events.extend(self.end_line(by))
        return events

    def end_line(self, by):
        events = []
        self.line += 1
        self.px = 0
        self.prev = 0
        self.long_seen = False
        if self.line == self.height or self.row_of(self.line) != by:
            for bx in range(THUMB_W):
                recip = self.bin_recip[by][bx]
                self.thumb.luma[by][bx] = scale_bin(self.sum_luma[by][bx], recip, self.shift)
                self.thumb.grad[by][bx] = scale_bin(self.sum_grad[by][bx], recip, self.shift)
            events.append(('row', by))
        if self.line == self.height:
            self.in_frame = False
            events.append(('done', self.thumb))
        return events


def decimate_lumas(lines, width, height, scale=None):
    """Thumbnail of a clean frame given as rows of luma; scale is (shift, recips)."""
    builder = Decimator()
    shift, recips = scale or software_scale(width, height)
    config = (width, height, shift, recips)
    result = None
    for y, row in enumerate(lines):
        for x in range(0, width, 2):
            events = builder.beat(row[x:x + 2], x == 0 and y == 0, x == width - 2, config)
            for event in events:
                if event[0] == 'done':
                    result = event[1]
    return result


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def signature(thumb):
    sig = []
    for i in range(4):
        for j in range(4):
            total = 0
            for row in range(4 + 6 * i, 10 + 6 * i):
                total += sum(thumb.luma[row][8 + 12 * j:20 + 12 * j])
            sig.append((total * 57) >> 12)
    return tuple(sig)


def zero_mean(sig):
    total = sum(sig)
    return [16 * value - total for value in sig]


def mirror_block(k):
    return 4 * (k // 4) + 3 - (k % 4)


def signature_distance(display_sig, camera_sig, flip):
    """D(i,j), or None while either channel has no signature."""
    if display_sig is None or camera_sig is None:
        return None
    d = zero_mean(display_sig)
    c = zero_mean(camera_sig)
    return sum(abs(d[k] - c[mirror_block(k) if flip else k]) for k in range(16))


def swap_flag(match, distances, own, swap_margin):
    if match or distances[own] is None:
        return False
    return any(distances[j] is not None and distances[j] + swap_margin < distances[own]
               for j in range(len(distances)) if j != own)


# ----------------------------------------------------------------------------
# Hypotheses, sums and ranking
# ----------------------------------------------------------------------------

class Hyp:
    __slots__ = ('delay', 'flip', 'dy', 'dx', 'sxy', 'sxx', 'sxl', 'sxg', 'num', 'varx')

    def __init__(self, delay, flip, dy, dx, sxy, sxx, sxl, sxg, syl, syg):
        self.delay = delay
        self.flip = flip
        self.dy = dy
        self.dx = dx
        self.sxy = sxy
        self.sxx = sxx
        self.sxl = sxl
        self.sxg = sxg
        self.num = PIXELS * sxy - sxl * syl - sxg * syg
        self.varx = PIXELS * sxx - sxl * sxl - sxg * sxg

    def key(self):
        return (self.delay, self.flip, self.dy, self.dx)


def display_sums(thumb):
    luma = [row[REGION_X0:REGION_X0 + REGION_W] for row in thumb.luma[REGION_Y0:REGION_Y0 + REGION_H]]
    grad = [row[REGION_X0:REGION_X0 + REGION_W] for row in thumb.grad[REGION_Y0:REGION_Y0 + REGION_H]]
    syl = sum(map(sum, luma))
    syg = sum(map(sum, grad))
    syy = sum(v * v for row in luma for v in row) + sum(v * v for row in grad for v in row)
    vary = PIXELS * syy - syl * syl - syg * syg
    return syl, syg, syy, vary


def hypothesis_order(extent, valid_delays):
    dx_max, dy_max, delay_max, flip_mask = extent
    for delay in range(delay_max, -1, -1):
        if delay not in valid_delays:
            continue
        for flip in (0, 1):
            if not (flip_mask >> flip) & 1:
                continue
            for dy in range(-dy_max, dy_max + 1):
                for dx in range(-dx_max, dx_max + 1):
                    yield delay, flip, dy, dx


def camera_window(plane, dy, dx):
    return plane[REGION_Y0 + dy:REGION_Y0 + REGION_H + dy, REGION_X0 + dx:REGION_X0 + REGION_W + dx]


def evaluate(display, cameras, extent):
    """Every hypothesis of a search in visiting order (numpy, exact int64)."""
    syl, syg, _, _ = display_sums(display)
    e_luma = numpy.array(display.luma, dtype=numpy.int64)[REGION_Y0:REGION_Y0 + REGION_H, REGION_X0:REGION_X0 + REGION_W]
    e_grad = numpy.array(display.grad, dtype=numpy.int64)[REGION_Y0:REGION_Y0 + REGION_H, REGION_X0:REGION_X0 + REGION_W]
    mirrored = (e_luma[:, ::-1], e_grad[:, ::-1])
    planes = {}
    for delay, thumb in cameras.items():
        planes[delay] = (numpy.array(thumb.luma, dtype=numpy.int64), numpy.array(thumb.grad, dtype=numpy.int64))

    hyps = []
    for delay, flip, dy, dx in hypothesis_order(extent, set(cameras)):
        c_luma = camera_window(planes[delay][0], dy, dx)
        c_grad = camera_window(planes[delay][1], dy, dx)
        d_luma, d_grad = mirrored if flip else (e_luma, e_grad)
        sxy = int((c_luma * d_luma).sum()) + int((c_grad * d_grad).sum())
        sxx = int((c_luma * c_luma).sum()) + int((c_grad * c_grad).sum())
        hyps.append(Hyp(delay, flip, dy, dx, sxy, sxx, int(c_luma.sum()), int(c_grad.sum()), syl, syg))
    return hyps


def evaluate_plain(display, cameras, extent):
    """The same sums by the definition, one sample at a time."""
    syl, syg, _, _ = display_sums(display)
    hyps = []
    for delay, flip, dy, dx in hypothesis_order(extent, set(cameras)):
        cam = cameras[delay]
        sxy = sxx = sxl = sxg = 0
        for y in range(REGION_Y0, REGION_Y0 + REGION_H):
            for x in range(REGION_X0, REGION_X0 + REGION_W):
                u = (63 - x if flip else x) + dx
                v = y + dy
                for c, e, is_luma in ((cam.luma[v][u], display.luma[y][x], True),
                                      (cam.grad[v][u], display.grad[y][x], False)):
                    sxy += c * e
                    sxx += c * c
                    if is_luma:
                        sxl += c
                    else:
                        sxg += c
        hyps.append(Hyp(delay, flip, dy, dx, sxy, sxx, sxl, sxg, syl, syg))
    return hyps


def beats(a, b):
    """a beats b by score alone; a missing hypothesis is None."""
    if a is None:
        return False
    if b is None:
        return True
    return a.num > 0 and (b.num <= 0 or a.num * a.num * b.varx > b.num * b.num * a.varx)


def better(a, b):
    """a is preferred to b, ties broken by lower delay, flip, dy, dx."""
    if beats(a, b):
        return True
    if beats(b, a) or a is None:
        return False
    return a.key() < b.key()


def rank_by_definition(hyps, flip):
    """Best of a flip and the best at another delay, from the whole set."""
    best = None
    for h in hyps:
        if h.flip == flip and better(h, best):
            best = h
    runner = None
    for h in hyps:
        if h.flip == flip and best is not None and h.delay != best.delay and better(h, runner):
            runner = h
    return best, runner


def rank_in_order(hyps, flip):
    """The same, kept as the score unit does while hypotheses arrive."""
    best = runner = None
    for h in hyps:
        if h.flip != flip:
            continue
        if better(h, best):
            if best is not None and h.delay != best.delay:
                runner = best
            best = h
        elif best is not None and h.delay != best.delay and better(h, runner):
            runner = h
    return best, runner


# ----------------------------------------------------------------------------
# Scores
# ----------------------------------------------------------------------------

def score(h, vary):
    if h is None or h.num <= 0:
        return 0
    assert h.varx > 0 and vary > 0
    return min(SAT, 256 * h.num * h.num // (h.varx * vary))


def score_by_approximation(h, vary):
    """Successive approximation on cross products, one bit a step."""
    if h is None or h.num <= 0:
        return 0
    target = 256 * h.num * h.num
    product = h.varx * vary
    q = 0
    for bit in range(7, -1, -1):
        trial = q | (1 << bit)
        if trial * product <= target:
            q = trial
    return q


class SearchResult:
    pass


def search(display, cameras, extent):
    """Ranks every hypothesis; cameras maps delay to a valid thumbnail."""
    result = SearchResult()
    result.syl, result.syg, result.syy, result.vary = display_sums(display)
    hyps = evaluate(display, cameras, extent)
    result.count = len(hyps)
    result.hyps = hyps

    result.best = {}
    result.runner = {}
    for flip in (0, 1):
        best, runner = rank_by_definition(hyps, flip)
        assert (best, runner) == rank_in_order(hyps, flip)
        result.best[flip] = best
        result.runner[flip] = runner

    result.no_result = result.count == 0
    win_flip = 0 if better(result.best[0], result.best[1]) else 1
    result.winner = result.best[win_flip]
    result.other = result.best[1 - win_flip]
    result.runner_up = result.runner[win_flip]

    for name, h in (('q_win', result.winner), ('q_other', result.other), ('q_run', result.runner_up)):
        q = score(h, result.vary)
        assert q == score_by_approximation(h, result.vary)
        setattr(result, name, q)
    result.mm = result.q_win - result.q_other
    result.dm = result.q_win - result.q_run
    assert result.mm >= 0 and result.dm >= 0
    return result


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.valid = 0
        self.match = 0
        self.live = 0
        self.mirror = 0


# One unit of the variance floor is 2^20 of varx
FLOOR_SHIFT = 20


def floor_clears(result, floor):
    """The winner's region is flatter than the floor (SNAP_SPARE0)."""
    if result.winner is None:
        return False
    return result.winner.varx < floor << FLOOR_SHIFT


def decide(result, flip_expect, margin_mirror, margin_delay, thresh_q, last, floor=0):
    """Result flags of a finished search; last holds live and mirror kept."""
    flags = {}
    flags['no_result'] = int(result.no_result)
    if result.no_result:
        flags['delay_det'] = flags['mirror_det'] = 0
    else:
        flags['delay_det'] = int(result.dm >= margin_delay)
        flags['mirror_det'] = int(result.mm >= margin_mirror)
    match = int(result.q_win > 0 and result.q_win >= thresh_q)
    flags['cleared'] = int(match and floor_clears(result, floor))
    if flags['cleared']:
        match = 0
    flags['match'] = match
    win_flip = result.winner.flip if result.winner else 0
    flags['mirror'] = int(match and win_flip == flip_expect) if flags['mirror_det'] else last.mirror
    flags['live'] = match if flags['delay_det'] else last.live
    return flags


def winner_fields(result):
    if result.winner is None:
        return (0, 0, 0, 0)
    w = result.winner
    return (w.delay, w.flip, w.dy, w.dx)


def result_word(fields):
    delay, flip, dy, dx = fields
    return delay | (flip << 3) | ((dy & 0xF) << 4) | ((dx & 0x1F) << 8)


# ----------------------------------------------------------------------------
# Channel monitor
# ----------------------------------------------------------------------------

def thresh_from_acc(acc, margin, low, high):
    value = (acc >> 3) - margin
    if value < low:
        return low
    return min(value, high)


def learn(acc, flags, q_win):
    if flags['match'] and flags['mirror'] and flags['live']:
        return acc - (acc >> 3) + q_win
    return acc
