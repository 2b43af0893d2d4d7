# ----------------------------------------------------------------------------
# test_model.py  Reference model against hand-computed values
# ----------------------------------------------------------------------------

import types
import unittest

import lcc_cases
import lcc_model as m
import lcc_run as run
from lcc_scenes import Rng, Scene

ONE_TO_ONE = m.software_scale(64, 32)
OLD_RESET_SCALE = (0, [66, 64, 64, 62])


def ramp_thumb():
    """Luma equal to the column, so the gradient is 1 from column 1 on."""
    return m.decimate_lumas([list(range(64))] * 32, 64, 32, ONE_TO_ONE)


def uniform_thumb(width, height, luma, scale=None):
    return m.decimate_lumas([[luma] * width] * height, width, height, scale)


def values(plane):
    return {v for row in plane for v in row}


def hyp(num, varx, key=(0, 0, 0, 0)):
    h = types.SimpleNamespace(num=num, varx=varx)
    h.delay, h.flip, h.dy, h.dx = key
    h.key = lambda: key
    return h


class Formats(unittest.TestCase):
    def test_camera_beat(self):
        self.assertEqual(m.unpack_cam_beat(0x44332211), [0x11, 0x33])
        self.assertEqual(m.pack_cam_beat(0x11, 0x33), 0xCC33EE11)

    def test_display_beat(self):
        # (54*48 + 183*32 + 19*16) >> 8 = 8752 >> 8 and 19*255 >> 8
        self.assertEqual(m.unpack_disp_beat(0x0000FF302010), [34, 18])
        self.assertEqual(m.pack_disp_beat((0x30, 0x20, 0x10), (0, 0, 0xFF)), 0x0000FF302010)

    def test_grey_is_exact(self):
        for luma in range(256):
            self.assertEqual(m.bt709_luma(luma, luma, luma), luma)


class Thumbnails(unittest.TestCase):
    def test_one_to_one(self):
        row = [10, 30, 25, 25, 200] + [0] * 59
        thumb = m.decimate_lumas([row] * 32, 64, 32, ONE_TO_ONE)
        self.assertEqual(ONE_TO_ONE, (0, [65535, 32768, 32768, 16384]))
        self.assertEqual(thumb.luma[7][:6], [10, 30, 25, 25, 200, 0])
        self.assertEqual(thumb.grad[7][:6], [0, 20, 5, 0, 175, 200])

    def test_uneven_bins(self):
        self.assertEqual(m.software_scale(136, 54), (0, [32768, 21845, 16384, 10923]))
        self.assertEqual(m.bin_sizes(136, 64)[:3], [3, 2, 2])
        self.assertEqual(m.bin_sizes(54, 32)[:4], [2, 2, 2, 1])
        self.assertEqual(m.scale_bin(6 * 200, 10923), 200)
        for luma in (0, 1, 127, 128, 200, 255):
            thumb = uniform_thumb(136, 54, luma)
            self.assertEqual(values(thumb.luma), {luma})
            self.assertEqual(values(thumb.grad), {0})

    def test_reset_scale(self):
        shift, recips = m.software_scale(1920, 1080)
        self.assertEqual((shift, recips), (9, [33893, 32800, 32897, 31835]))
        self.assertEqual(m.height_word(1080, shift), 0x9438)
        self.assertEqual(m.height_fields(0x9438), (1080, 9))
        for base, height in ((run.CAM_RECIP, run.CAM_HEIGHT), (run.DISP_RECIP, run.DISP_HEIGHT)):
            self.assertEqual(run.CHANNEL_RESET[height], 0x9438)
            self.assertEqual([run.CHANNEL_RESET[base + k] for k in range(4)], recips)
        rows = m.bin_sizes(1080, 32)
        self.assertEqual((rows.count(34), rows.count(33)), (24, 8))
        self.assertEqual(set(m.bin_sizes(1920, 64)), {30})

    def test_reset_scale_is_uniform(self):
        # bins of 990 and 1,020 pixels: the 2^16 scale puts lumas 129 to 167
        # one step apart, the 2^25 scale none
        shift, recips = m.software_scale(1920, 1080)
        old_shift, old_recips = OLD_RESET_SCALE
        banded = [luma for luma in range(256)
                  if m.scale_bin(luma * 990, old_recips[0], old_shift) != m.scale_bin(luma * 1020, old_recips[2], old_shift)]
        self.assertEqual(banded, list(range(129, 168)))
        for luma in range(256):
            for count, recip in zip((990, 1023, 1020, 1054), recips):
                self.assertEqual(m.scale_bin(luma * count, recip, shift), luma)

    def test_uniform_at_every_size(self):
        # v = L exactly when |L * (n*R - 2^k)| stays below 2^(k-1), which is
        # worst at L = 255
        for rows in range(1, 128):
            for cols in range(1, 64):
                shift, recips = m.software_scale(64 * cols, 32 * rows)
                k = 16 + shift
                self.assertLessEqual(shift, 15)
                counts = [r * c for r in (rows, rows + 1) for c in (cols, cols + 1)]
                for count, recip in zip(counts, recips):
                    error = 255 * (count * recip - (1 << k))
                    self.assertTrue(-(1 << (k - 1)) <= error < (1 << (k - 1)), (rows, cols, count))

    def test_flat_frames_at_reset_size(self):
        new = uniform_thumb(1920, 1080, 129)
        old = uniform_thumb(1920, 1080, 129, OLD_RESET_SCALE)
        self.assertEqual(values(new.luma), {129})
        self.assertEqual(values(old.luma), {128, 129})
        self.assertEqual(m.search(new, {0: new}, (0, 0, 0, 1)).q_win, 0)
        self.assertEqual(m.search(old, {0: old}, (0, 0, 0, 1)).q_win, 255)

    def test_framing_errors(self):
        # Line 3 stops in bin 3, so line 4 waits out the 30 cycles that
        # complete bins 4 to 63
        builder = m.Decimator()
        config = (64, 32) + ONE_TO_ONE
        builder.beat([5, 5], False, True, config)
        cycle = 1
        for y in range(32):
            count = {3: 2, 5: 34}.get(y, 32)
            cycle += 30 if y == 4 else 0
            for k in range(count):
                cycle += 1
                builder.beat([100, 100], y == 0 and k == 0, k == count - 1, config, cycle)
        thumb = builder.thumb
        builder.beat([1, 1], False, True, config)
        builder.beat([1, 1], False, True, config)
        self.assertEqual((builder.short_line, builder.long_line, builder.extra_line), (1, 1, 3))
        self.assertEqual(thumb.luma[3][:6], [100, 100, 100, 100, 0, 0])
        self.assertEqual(thumb.luma[5][63], 100)

    def test_early_start(self):
        builder = m.Decimator()
        config = (64, 32) + ONE_TO_ONE
        events = []
        for frame, lines in ((1, 10), (2, 32)):
            for y in range(lines):
                for k in range(32):
                    events += builder.beat([frame, frame], y == 0 and k == 0, k == 31, config)
        done = [e[1] for e in events if e[0] == 'done']
        self.assertEqual(builder.early_sof, 1)
        self.assertEqual(len(done), 1)
        self.assertEqual(done[0].luma[0][0], 2)


class ShortLineLimit(unittest.TestCase):
    """128 x 40 frames: rows 0, 4, 8 to 28 hold two lines, the rest one."""

    config = (128, 40) + m.software_scale(128, 40)

    def send(self, builder, lengths, idle=None, cycle=0):
        """One frame of lengths[y] beats a line; idle maps a line to the
        cycles left empty before it. Returns the events and the last cycle."""
        events = []
        for y, count in enumerate(lengths):
            cycle += (idle or {}).get(y, 0)
            for k in range(count):
                cycle += 1
                events += builder.beat([100, 100], y == 0 and k == 0, k == count - 1, self.config, cycle)
        return [e[0] for e in events], cycle

    def test_next_row_beside_completion(self):
        # Line 4 closes row 3 after 30 of 64 beats, and line 5 opens row 4
        builder = m.Decimator()
        kinds, _ = self.send(builder, [64] * 4 + [30] + [64] * 35)
        self.assertNotIn('abandon', kinds)
        self.assertEqual(kinds.count('done'), 1)
        self.assertEqual(builder.thumb.luma[3][29:31], [100, 0])
        self.assertEqual((builder.short_line, builder.extra_line), (1, 0))

    def test_abandon(self):
        # Line 3 closes row 2 at bin 30, so bins 30 to 63 take 17 cycles, and
        # line 4 closes row 3 at once; lines 4 to 39 then count as extra.
        builder = m.Decimator()
        kinds, cycle = self.send(builder, [64] * 3 + [30] + [64] * 36)
        self.assertEqual(kinds, ['sof'] + ['row'] * 3 + ['abandon'])
        self.assertEqual((builder.short_line, builder.extra_line, builder.early_sof), (1, 36, 0))
        kinds, _ = self.send(builder, [64] * 40, cycle=cycle)
        self.assertEqual(kinds.count('done'), 1)
        self.assertEqual(builder.early_sof, 0)

    def test_window_length(self):
        lengths = [64] * 3 + [30] + [64] * 36
        for idle, abandoned in ((16, True), (17, False)):
            builder = m.Decimator()
            kinds, _ = self.send(builder, lengths, idle={4: idle})
            self.assertEqual('abandon' in kinds, abandoned, idle)

    def test_one_beat_line_counts(self):
        # The abandoning beat is a whole line, so extra_line counts it
        builder = m.Decimator()
        self.send(builder, [64] * 3 + [30] + [1] + [64] * 35)
        self.assertEqual((builder.short_line, builder.extra_line), (1, 36))

    def test_open_timing(self):
        class Point:
            def __init__(self, lo, hi):
                self.lo, self.hi = lo, hi

            def minus(self, other):
                return (self.lo - other.hi, 0, self.hi - other.lo)

        builder = m.Decimator()
        builder.completion, builder.completion_from = 17, Point(0, 0)
        self.assertTrue(builder.completing(Point(1, 17)))
        self.assertRaises(m.TimingError, builder.completing, Point(10, 20))
        self.assertFalse(builder.completing(Point(18, 30)))

    def test_generator_refuses(self):
        options = dict(width=128, height=40, fault=run.FAULT_SHORT, fault_line=3, fault_count=30)
        for abandon in (False, True):
            r = run.Runner('limit')
            r.frame_size([0], 128, 40)
            images = {0: r.image([[50] * 64] * 32)}
            if abandon:
                r.disp(images, abandon=True, **options)
                self.assertEqual(r.channels[0].disp.extra_line, 36)
            else:
                self.assertRaises(m.CaseError, r.disp, images, **options)


class Scores(unittest.TestCase):
    def test_ramp_sums(self):
        # Region columns 8 to 55: sum 1,512 and sum of squares 56,840 a row
        syl, syg, syy, vary = m.display_sums(ramp_thumb())
        self.assertEqual((syl, syg, syy), (36288, 1152, 1365312))
        self.assertEqual(vary, 254693376)

    def test_tie_broken_by_delay(self):
        ramp = ramp_thumb()
        result = m.search(ramp, {0: ramp, 1: ramp}, (0, 0, 1, 1))
        self.assertEqual(result.count, 2)
        self.assertEqual((result.winner.num, result.winner.varx), (254693376, 254693376))
        self.assertEqual(result.winner.key(), (0, 0, 0, 0))
        self.assertEqual(result.runner_up.key(), (1, 0, 0, 0))
        self.assertEqual((result.q_win, result.q_run, result.dm), (255, 255, 0))

    def test_black_display(self):
        black = m.decimate_lumas([[0] * 64] * 32, 64, 32, ONE_TO_ONE)
        result = m.search(black, {0: ramp_thumb()}, (1, 0, 0, 3))
        self.assertEqual(result.vary, 0)
        self.assertTrue(all(h.num == 0 for h in result.hyps))
        self.assertEqual(result.winner.key(), (0, 0, 0, -1))
        self.assertEqual((result.q_win, result.q_other), (0, 0))
        flags = m.decide(result, 0, 16, 8, 0, m.Verdict())
        self.assertEqual(flags['match'], 0)

    def test_flat_camera(self):
        flat = uniform_thumb(64, 32, 120)
        result = m.search(ramp_thumb(), {0: flat}, (0, 0, 0, 1))
        self.assertEqual((result.winner.varx, result.winner.num, result.q_win), (0, 0, 0))

    def test_quantizer(self):
        cases = ((1, 1, 1, 255), (3, 4, 9, 64), (3, 4, 10, 57), (-5, 4, 9, 0), (1, 1000, 1000, 0), (0, 0, 0, 0))
        for num, varx, vary, q in cases:
            self.assertEqual(m.score(hyp(num, varx), vary), q)
            self.assertEqual(m.score_by_approximation(hyp(num, varx), vary), q)
        rng = Rng(42)
        for _ in range(2000):
            varx = rng.between(1, 1 << 36)
            vary = rng.between(1, 1 << 36)
            num = rng.between(-(1 << 36), 1 << 36)
            h = hyp(num, varx)
            self.assertEqual(m.score(h, vary), m.score_by_approximation(h, vary))

    def test_ranking(self):
        a = hyp(10, 100, (1, 0, 0, 0))
        b = hyp(20, 400, (0, 0, 0, 0))
        self.assertFalse(m.beats(a, b) or m.beats(b, a))
        self.assertTrue(m.better(b, a))
        self.assertTrue(m.beats(hyp(1, 1), hyp(0, 5)))
        self.assertFalse(m.beats(hyp(-1, 1), hyp(0, 5)))
        self.assertTrue(m.better(hyp(-3, 1, (0, 1, 0, 0)), hyp(0, 1, (1, 0, 0, 0))))
        self.assertTrue(m.better(a, None))
        self.assertFalse(m.better(None, a))

    def test_search_order(self):
        order = list(m.hypothesis_order((8, 4, 6, 3), set(range(7))))
        self.assertEqual(len(order), 2142)
        self.assertEqual(order[0], (6, 0, -4, -8))
        self.assertEqual(order[1], (6, 0, -4, -7))
        self.assertEqual(order[-1], (0, 1, 4, 8))
        self.assertEqual(len(list(m.hypothesis_order((8, 4, 6, 3), {0, 2}))), 612)

    def test_sums_by_definition(self):
        scene = Scene(7)
        display = m.decimate_lumas(scene.display(1, dx=1, flip=1), 64, 32, ONE_TO_ONE)
        cameras = {d: m.decimate_lumas(scene.camera(2 - d), 64, 32, ONE_TO_ONE) for d in range(2)}
        fast = m.evaluate(display, cameras, (1, 1, 1, 3))
        plain = m.evaluate_plain(display, cameras, (1, 1, 1, 3))
        self.assertEqual([(h.key(), h.num, h.varx) for h in fast], [(h.key(), h.num, h.varx) for h in plain])
        result = m.search(display, cameras, (1, 1, 1, 3))
        self.assertEqual(result.winner.key(), (1, 1, 0, 1))


class Verdicts(unittest.TestCase):
    def result(self, q_win, q_run, q_other, flip=0):
        r = types.SimpleNamespace(q_win=q_win, q_run=q_run, q_other=q_other, no_result=False)
        r.dm, r.mm = q_win - q_run, q_win - q_other
        r.winner = hyp(1, 1, (0, flip, 0, 0))
        return r

    def test_kept_values(self):
        last = m.Verdict()
        last.live, last.mirror = 1, 0
        flags = m.decide(self.result(200, 195, 190), 0, 16, 8, 100, last)
        self.assertEqual((flags['match'], flags['live'], flags['mirror']), (1, 1, 0))
        self.assertEqual((flags['delay_det'], flags['mirror_det']), (0, 0))

    def test_no_result(self):
        empty = m.search(ramp_thumb(), {}, (2, 1, 6, 3))
        self.assertTrue(empty.no_result)
        self.assertEqual(m.winner_fields(empty), (0, 0, 0, 0))
        last = m.Verdict()
        last.live, last.mirror = 1, 1
        flags = m.decide(empty, 0, 0, 0, 0, last)
        self.assertEqual((flags['delay_det'], flags['mirror_det'], flags['no_result']), (0, 0, 1))
        self.assertEqual((flags['match'], flags['live'], flags['mirror']), (0, 1, 1))

    def test_wrong_flip(self):
        flags = m.decide(self.result(200, 100, 20, flip=1), 0, 16, 8, 100, m.Verdict())
        self.assertEqual((flags['match'], flags['live'], flags['mirror']), (1, 1, 0))

    def test_threshold(self):
        self.assertEqual(m.thresh_from_acc(1024, 32, 64, 192), 96)
        self.assertEqual(m.thresh_from_acc(100, 32, 64, 192), 64)
        self.assertEqual(m.thresh_from_acc(2040, 32, 64, 192), 192)
        passing = {'match': 1, 'mirror': 1, 'live': 1}
        self.assertEqual(m.learn(1024, passing, 255), 1151)
        self.assertEqual(m.learn(1024, dict(passing, live=0), 255), 1024)


class VarianceFloor(unittest.TestCase):
    unit = 1 << m.FLOOR_SHIFT

    def decide(self, varx, floor, q_run=100, last=None):
        result = types.SimpleNamespace(q_win=200, q_run=q_run, q_other=20, dm=200 - q_run, mm=180, no_result=False)
        result.winner = hyp(1, varx)
        return m.decide(result, 0, 16, 8, 100, last or m.Verdict(), floor)

    def verdict(self, flags):
        return (flags['match'], flags['live'], flags['mirror'], flags['cleared'])

    def test_cleared(self):
        self.assertEqual(self.verdict(self.decide(40 * self.unit - 1, 40)), (0, 0, 0, 1))
        self.assertEqual(self.verdict(self.decide(1, 0xFFFF)), (0, 0, 0, 1))

    def test_kept(self):
        self.assertEqual(self.verdict(self.decide(40 * self.unit + 1, 40)), (1, 1, 1, 0))
        self.assertEqual(self.verdict(self.decide(41 * self.unit - 1, 40)), (1, 1, 1, 0))

    def test_equal(self):
        self.assertEqual(self.verdict(self.decide(40 * self.unit, 40)), (1, 1, 1, 0))
        self.assertEqual(self.verdict(self.decide(0xFFFF * self.unit, 0xFFFF)), (1, 1, 1, 0))

    def test_zero(self):
        for varx in (1, self.unit - 1, (1 << 36) - 1):
            self.assertEqual(self.verdict(self.decide(varx, 0)), (1, 1, 1, 0))

    def test_cleared_keeps_live_without_delay(self):
        # dm = 5 is below the delay margin, so live keeps its last value
        last = m.Verdict()
        last.live, last.mirror = 1, 1
        flags = self.decide(self.unit, 2, q_run=195, last=last)
        self.assertEqual(self.verdict(flags), (0, 1, 0, 1))
        self.assertEqual(flags['delay_det'], 0)

    def test_cleared_does_not_teach(self):
        flags = self.decide(self.unit, 2)
        self.assertEqual(m.learn(1024, flags, 200), 1024)

    def test_no_result(self):
        empty = m.search(ramp_thumb(), {}, (2, 1, 6, 3))
        flags = m.decide(empty, 0, 0, 0, 0, m.Verdict(), 0xFFFF)
        self.assertEqual((flags['match'], flags['cleared'], flags['no_result']), (0, 0, 1))

    def test_two_tone(self):
        # 2304 * 144 * 16^2 = 81 * 2^20
        image = lcc_cases.two_tone(72, 88)
        self.assertEqual(lcc_cases.region_varx(image), 81 * self.unit)
        thumb = m.decimate_lumas(image, 64, 32, ONE_TO_ONE)
        result = m.search(thumb, {0: thumb}, (0, 0, 0, 1))
        self.assertEqual((result.winner.varx, result.q_win), (81 * self.unit, 255))
        for floor, match in ((81, 1), (82, 0)):
            self.assertEqual(m.decide(result, 0, 16, 8, 96, m.Verdict(), floor)['match'], match)

    def test_write_acts_from_next_search(self):
        r = run.Runner('floor')
        r.frame_size([0], 64, 32)
        r.write([0], run.EXTENT, run.extent_word(4, 2, 0, 1))
        image = lcc_cases.capped(5)
        r.cam({0: r.image(image)})
        r.disp({0: r.image(image)})
        r.wait(300)
        r.write([0], run.SPARE0, 40)
        r.disp({0: r.image(image)})
        r.wait_done([0])
        first, second = (s for _, s in r.searches)
        self.assertEqual((first.snap[run.SPARE0], first.flags['match']), (0, 1))
        self.assertEqual((second.snap[run.SPARE0], second.flags['match'], second.flags['cleared']), (40, 0, 1))
        self.assertEqual(r.channels[0].read(run.SNAP_SPARE0), 40)


class Signatures(unittest.TestCase):
    def test_block_mean(self):
        self.assertEqual(m.signature(uniform_thumb(64, 32, 100)), (100,) * 16)

    def test_distance_and_swap(self):
        display = (16,) + (0,) * 15
        self.assertEqual(m.zero_mean(display)[:2], [240, -16])
        self.assertEqual(m.signature_distance(display, (0,) * 16, 0), 480)
        camera = (0, 0, 0, 16) + (0,) * 12
        self.assertEqual(m.signature_distance(display, camera, 1), 0)
        self.assertEqual(m.signature_distance(display, camera, 0), 512)
        self.assertTrue(m.swap_flag(False, [500, 100], 0, 256))
        self.assertFalse(m.swap_flag(True, [500, 100], 0, 256))
        self.assertFalse(m.swap_flag(False, [500, 244], 0, 256))

    def test_unreported_channel(self):
        self.assertIsNone(m.signature_distance(None, (0,) * 16, 0))
        self.assertFalse(m.swap_flag(False, [None, 100], 0, 256))
        self.assertFalse(m.swap_flag(False, [500, None], 0, 256))
        self.assertTrue(m.swap_flag(False, [500, None, 100], 0, 256))


class Timeline(unittest.TestCase):
    def runner(self):
        r = run.Runner('timeline')
        r.frame_size(range(run.CHANNELS), 64, 32)
        return r

    def test_burst_frames(self):
        # The first write of a burst pays the whole command, the rest a frame
        r = self.runner()
        r.mark('burst')
        before = r.now.absolute()[2]
        r.write([0, 1], run.SPARE0, 1)
        r.write([2], run.SPARE0, 2)
        self.assertEqual(r.now.absolute()[2] - before, run.RING_COMMAND[2] + 2 * run.RING_FRAME[2] + 2 * run.GAP[2])

    def test_status_after_frame(self):
        r = self.runner()
        r.write([0], run.CH_CTRL, 0)
        r.disp({0: r.image([[50] * 64] * 32)})
        self.assertRaises(m.TimingError, r.check_reg, 1, run.STATUS)
        r.check_reg(1, run.CH_CTRL)
        r.wait(run.PIPELINE[2] + run.STATUS_LAG)
        r.check_reg(1, run.STATUS)

    def test_recent_signature_may_count(self):
        # A signature received less than 64 cycles before a result may be in
        # the table; one received after the result's last beat may not.
        r = self.runner()
        top = r.top
        first = r.now
        top.signature(0, first, (1,) * 16, ((2,) * 16,), 0)
        r.wait(1000)
        second = r.now
        top.signature(0, second, (3,) * 16, ((4,) * 16,), 0)
        held = top.signatures_at(0, second.plus((10, 10, 10)))
        self.assertEqual([entry[1] for entry in held], [(3,) * 16, (1,) * 16])
        self.assertEqual([entry[1] for entry in top.signatures_at(0, second.plus((-10, -10, -10)))], [(1,) * 16])

    def test_camera_beside_display(self):
        # A camera frame that ends 8 cycles after the display frame may be
        # the newest slot at the display's completion or not. A level step
        # changes neither the score nor the zero-mean signature.
        r = self.runner()
        r.write([0], run.EXTENT, run.extent_word(0, 0, 0, 1))
        first = r.image([[60 + (x * y) % 11 for x in range(64)] for y in range(32)])
        second = r.image([[90 + (x * y) % 11 for x in range(64)] for y in range(32)])
        r.cam({0: first})
        r.pair({0: second}, {0: first}, 8)
        entry = r.top.sigs[0][-1]
        self.assertEqual(len(entry[2]), 2)
        self.assertEqual(len(r.channels[0].running.views), 2)
        r.wait_done([0])
        self.assertIsNone(r.channels[0].last.winner_seq)
        self.assertEqual(r.channels[0].newest, 2)

    def test_search_depends_on_camera(self):
        r = self.runner()
        r.write([0], run.EXTENT, run.extent_word(0, 0, 0, 1))
        first = r.image([[60 + (x * y) % 11 for x in range(64)] for y in range(32)])
        other = r.image([[60 + (x + 3 * y) % 13 for x in range(64)] for y in range(32)])
        r.cam({0: first})
        self.assertRaises(m.TimingError, r.pair, {0: other}, {0: first}, -8)

    def test_camera_apart_from_display(self):
        r = self.runner()
        first = r.image([[60 + (x + y) % 7 for x in range(64)] for y in range(32)])
        r.cam({0: first})
        r.pair({0: first}, {0: first}, 300)
        self.assertEqual(len(r.top.sigs[0][-1][2]), 1)
        self.assertEqual(len(r.channels[0].running.views), 1)

    def test_stale_after_one_unit(self):
        r = self.runner()
        r.write('top', run.STALE_LIMIT, 1)
        r.wait(run.STALE_UNIT - 5000)
        self.assertEqual(r.top.stale(0, r.now), 0)
        r.wait(r.stale_wait([0]))
        self.assertEqual(r.top.stale(0, r.now), 1)


if __name__ == '__main__':
    unittest.main()
