"""Properties of the reference model and freshness of the checked-in cases."""

import filecmp
import random
import sys
import tempfile
import unittest
from pathlib import Path

REPO_ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO_ROOT))

from model import dm_model  # noqa: E402
from model import gen_cases  # noqa: E402
from model import tile_trace  # noqa: E402

WIDTHS = dm_model.WIDTHS
FIELD_ONES = (1 << dm_model.FIELD_BITS) - 1


def counts(indices):
    outer = sum(1 for index in indices if index >= 2)
    threes = indices.count(1)
    sevens = indices.count(3)
    return outer, threes, sevens


class TracingMatcher(dm_model.Matcher):
    def run(self, k0, n0, field):
        self.start(k0, n0, field)
        states = []
        decisions = []
        for _ in range(n0):
            decisions.append(self.step())
            states.append((self.offset, self.range))
        return decisions, states


class ReciprocalTest(unittest.TestCase):
    def test_products_fit_width(self):
        for width in WIDTHS:
            for n in range(2, dm_model.BLOCK_LEN + 1):
                self.assertLess((n - 1) * dm_model.recip(n, width), 1 << width, (width, n))

    def test_table_fits_width(self):
        for width in WIDTHS:
            self.assertEqual(dm_model.table_recip(1, width), 0)
            for n in range(1, dm_model.BLOCK_LEN + 1):
                self.assertLess(dm_model.table_recip(n, width), 1 << width, (width, n))

    def test_forced_at_one(self):
        for k in (0, 1):
            matcher = dm_model.Matcher(16)
            matcher.start(k, 1, 0)
            self.assertEqual(matcher.step(), k)
        with self.assertRaises(ValueError):
            dm_model.recip(1, 16)

    def test_rounding(self):
        # 2^16 / 3 = 21845.3, 2^14 / 6 = 2730.7, 2^16 / 128 = 512
        self.assertEqual(dm_model.recip(3, 16), 21845)
        self.assertEqual(dm_model.recip(6, 14), 2731)
        self.assertEqual(dm_model.recip(128, 16), 512)


class CleaningTest(unittest.TestCase):
    def test_clean_entry_unchanged(self):
        entry = dm_model.make_entry(64, 32, 32, 124, 60, 60)
        self.assertEqual(dm_model.clean_entry(entry), (64, 32, 32, 124, 60, 60, False))

    def test_unused_bytes_do_not_count(self):
        entry = dm_model.make_entry(64, 32, 32, 124, 60, 60, spare_low=0xA5, spare_high=0xFF)
        self.assertEqual(dm_model.clean_entry(entry), (64, 32, 32, 124, 60, 60, False))

    def test_k1_above_block(self):
        entry = dm_model.make_entry(130, 10, 20, 100, 20, 30)
        self.assertEqual(dm_model.clean_entry(entry), (128, 0, 20, 100, 20, 30, True))

    def test_branch_counts_above_their_positions(self):
        entry = dm_model.make_entry(100, 29, 101, 10, 10, 10)
        self.assertEqual(dm_model.clean_entry(entry), (100, 28, 100, 10, 10, 10, True))

    def test_field_longer_than_buffer(self):
        entry = dm_model.make_entry(64, 32, 32, 200, 60, 60)
        self.assertEqual(dm_model.clean_entry(entry), (64, 32, 32, 128, 60, 60, True))

    def test_fields_longer_than_frame(self):
        entry = dm_model.make_entry(64, 32, 32, 124, 120, 60)
        self.assertEqual(dm_model.clean_entry(entry), (64, 32, 32, 124, 120, 6, True))
        entry = dm_model.make_entry(64, 32, 32, 128, 128, 128)
        self.assertEqual(dm_model.clean_entry(entry), (64, 32, 32, 128, 122, 0, True))

    def test_all_ones_entry(self):
        entry = (1 << 64) - 1
        self.assertEqual(dm_model.clean_entry(entry), (128, 0, 128, 128, 122, 0, True))

    def test_dirty_block_has_cleaned_counts(self):
        rng = random.Random(5)
        table = [dm_model.make_entry(130, 10, 200, 255, 255, 255)] * dm_model.TABLE_ENTRIES
        for _ in range(20):
            frame = rng.getrandbits(dm_model.FRAME_BITS)
            self.assertEqual(counts(dm_model.encode_block(frame, table, 16)), (128, 0, 128))


class FieldTest(unittest.TestCase):
    def test_frame_bits_from_beats(self):
        beats = [0x00000040, 0, 0, 0, 0, 0, 0, 0x80000000]
        frame = dm_model.frame_from_beats(beats)
        self.assertEqual(frame, (1 << 6) | (1 << 255))
        self.assertEqual(dm_model.frame_beats(frame), beats)

    def test_field_order_and_zero_fill(self):
        entry = dm_model.make_entry(64, 32, 32, 3, 2, 1)
        # level-1 bits 6..8 = 1, 0, 1; inner bits 9..10 = 1, 1; outer bit 11 = 1; bit 12 ignored
        frame = (1 << 6) | (1 << 8) | (1 << 9) | (1 << 10) | (1 << 11) | (1 << 12)
        level1, inner, outer = dm_model.fields(frame, entry)
        self.assertEqual(level1, 0b101 << 125)
        self.assertEqual(inner, 0b11 << 126)
        self.assertEqual(outer, 1 << 127)

    def test_preload_words_give_same_block(self):
        rng = random.Random(6)
        table = gen_cases.workload_table(rng)
        for width in WIDTHS:
            for _ in range(10):
                frame = rng.getrandbits(dm_model.FRAME_BITS)
                words = dm_model.preload_words(frame, table)
                self.assertEqual(len(words), 7)
                self.assertTrue(all(0 <= word < 1 << 64 for word in words))
                self.assertEqual(dm_model.preload_block(words, width),
                                 dm_model.encode_block(frame, table, width))

    def test_preload_count_word(self):
        table = [dm_model.make_entry(130, 5, 7, 0, 0, 0)] * dm_model.TABLE_ENTRIES
        self.assertEqual(dm_model.preload_words(0, table)[6], 128 | (0 << 8) | (7 << 16))


class PackingTest(unittest.TestCase):
    def test_tile_words(self):
        indices = [0] * dm_model.BLOCK_LEN
        indices[0] = 3
        indices[31] = 2
        indices[33] = 1
        words = dm_model.tile_words(indices)
        self.assertEqual(words, [3 | (2 << 62), 1 << 2, 0, 0])

    def test_output_beats(self):
        indices = [0] * dm_model.BLOCK_LEN
        indices[0] = 1
        indices[7] = 3
        indices[127] = 2
        beats = dm_model.output_beats(indices)
        self.assertEqual(len(beats), 16)
        self.assertEqual(beats[0], 1 | (3 << 14))
        self.assertEqual(beats[15], 2 << 14)
        self.assertEqual(sum(beats[1:15]), 0)


class MatcherTest(unittest.TestCase):
    def test_composition_of_every_block(self):
        rng = random.Random(7)
        for width in WIDTHS:
            table = gen_cases.varied_table(rng)
            for _ in range(60):
                frame = rng.getrandbits(dm_model.FRAME_BITS)
                k1, k_in, k_out, _, _, _, cleaned = dm_model.clean_entry(dm_model.lookup(frame, table))
                self.assertFalse(cleaned)
                indices = dm_model.encode_block(frame, table, width)
                self.assertEqual(len(indices), dm_model.BLOCK_LEN)
                self.assertEqual(counts(indices), (k1, k_in, k_out))

    def test_forced_steps_leave_interval(self):
        matcher = dm_model.Matcher(16)
        matcher.start(0, 5, FIELD_ONES >> 1)
        state = (matcher.offset, matcher.range, matcher.buffer)
        self.assertEqual([matcher.step() for _ in range(5)], [0] * 5)
        self.assertEqual((matcher.offset, matcher.range, matcher.buffer), state)
        matcher.start(5, 5, 0)
        self.assertEqual([matcher.step() for _ in range(5)], [1] * 5)
        self.assertEqual((matcher.offset, matcher.range), (0, 0x10000))

    def test_offset_within_range_random_blocks(self):
        rng = random.Random(8)
        for width in WIDTHS:
            matcher = TracingMatcher(width)
            for _ in range(300):
                n0 = rng.randint(1, dm_model.BLOCK_LEN)
                k0 = rng.randint(0, n0)
                _, states = matcher.run(k0, n0, rng.getrandbits(dm_model.FIELD_BITS))
                for offset, interval in states:
                    self.assertLess(offset, interval)
                    self.assertLessEqual(interval, 1 << width)

    def test_offset_within_range_from_all_ones_start(self):
        # a field of all ones starts at the top of the interval
        for width in WIDTHS:
            matcher = TracingMatcher(width)
            for k0 in (1, 30, 64, 100, 127):
                _, states = matcher.run(k0, dm_model.BLOCK_LEN, FIELD_ONES)
                for step, (offset, interval) in enumerate(states):
                    self.assertLess(offset, interval, (width, k0, step))

    def test_clamp_never_acts(self):
        # the RTL leaves the clamp out, so the unclamped split must already
        # lie in [1, R - 1] for every n, k and every reachable R
        for width in WIDTHS:
            for n in range(2, dm_model.BLOCK_LEN + 1):
                reciprocal = dm_model.recip(n, width)
                for k in range(1, n):
                    product = k * reciprocal
                    for interval in (1 << (width - 1), (1 << width) - 1, 1 << width):
                        split = (interval * product) >> width
                        self.assertGreaterEqual(split, 1, (width, n, k, interval))
                        self.assertLessEqual(split, interval - 1, (width, n, k, interval))

    def test_bits_past_fields_are_ignored(self):
        rng = random.Random(9)
        table = gen_cases.workload_table(rng)
        for width in (14, 16, 18):
            for _ in range(40):
                frame = rng.getrandbits(dm_model.FRAME_BITS)
                _, _, _, m1, m_in, m_out, _ = dm_model.clean_entry(dm_model.lookup(frame, table))
                used = dm_model.SELECT_BITS + m1 + m_in + m_out
                tail = rng.getrandbits(dm_model.FRAME_BITS - used) << used
                self.assertNotEqual(tail, 0)
                block = dm_model.encode_block(frame, table, width)
                self.assertEqual(dm_model.encode_block(frame ^ tail, table, width), block)

    def test_level1_field_values_are_distinct(self):
        # C(128, 2) = 8128, so m1 = 12 and all 4096 field values must differ
        k1 = 2
        m1 = gen_cases.capacity_bits(dm_model.BLOCK_LEN, k1)
        self.assertEqual(m1, 12)
        for width in WIDTHS:
            matcher = dm_model.Matcher(width)
            sequences = set()
            for value in range(1 << m1):
                matcher.start(k1, dm_model.BLOCK_LEN, value << (dm_model.FIELD_BITS - m1))
                ones = tuple(position for position in range(dm_model.BLOCK_LEN) if matcher.step())
                sequences.add(ones)
            self.assertEqual(len(sequences), 1 << m1, width)


class ScheduleTest(unittest.TestCase):
    def assert_in_order(self, groups, frame_count):
        assigned = [frame for frames in groups for frame in frames]
        self.assertEqual(assigned, list(range(frame_count)))
        self.assertEqual(groups[0], [])
        self.assertTrue(all(len(frames) <= dm_model.TILES for frames in groups))

    def test_stream_start_after_reset(self):
        # one frame every eight steps from step 0, faster than the core takes them
        arrivals = [8 * frame + 7 for frame in range(200)]
        groups = dm_model.assign_groups(arrivals)
        self.assert_in_order(groups, len(arrivals))
        self.assertEqual(groups[1], [])
        self.assertTrue(all(len(frames) == dm_model.TILES for frames in groups[2:-1]))

    def test_stream_start_while_running(self):
        arrivals = [5000 + 16 * frame for frame in range(100)]
        groups = dm_model.assign_groups(arrivals)
        self.assert_in_order(groups, len(arrivals))
        first = next(group for group, frames in enumerate(groups) if frames)
        self.assertEqual(len(groups[first]), dm_model.TILES)
        self.assertTrue(all(len(frames) == dm_model.TILES for frames in groups[first:-1]))

    def test_trickle_waits_at_most_two_deadlines(self):
        rng = random.Random(10)
        arrivals = []
        step = 0
        for _ in range(300):
            step += rng.choice([20, 40, 100, 127, 128, 129, 250, 300])
            arrivals.append(step)
        groups = dm_model.assign_groups(arrivals)
        self.assert_in_order(groups, len(arrivals))
        for group, frames in enumerate(groups):
            for frame in frames:
                deadlines_waited = 0
                earlier = group
                while earlier > 0 and arrivals[frame] <= dm_model.load_deadline(earlier):
                    deadlines_waited += 1
                    earlier -= 1
                self.assertIn(deadlines_waited, (1, 2), (frame, group))

    def test_tail_drains(self):
        arrivals = [0] * 13
        groups = dm_model.assign_groups(arrivals)
        self.assertEqual([len(frames) for frames in groups], [0, 8, 5])
        self.assertEqual(dm_model.block_numbers(groups), list(range(8, 21)))
        self.assertEqual(dm_model.empty_blocks_started(groups), 3)

    def test_single_late_frame(self):
        groups = dm_model.assign_groups([9])
        self.assertEqual([len(frames) for frames in groups], [0, 0, 0, 1])

    def test_output_stream_is_arrival_order(self):
        rng = random.Random(11)
        table = gen_cases.workload_table(rng)
        frames = gen_cases.random_frames(rng, 5, range(dm_model.TABLE_ENTRIES))
        beats = dm_model.output_stream(frames, table, 16)
        self.assertEqual(len(beats), 5 * 16)
        self.assertEqual(beats[48:64], dm_model.output_beats(dm_model.encode_block(frames[3], table, 16)))


class TileTraceTest(unittest.TestCase):
    def test_slots_steps_and_order(self):
        rng = random.Random(12)
        table = gen_cases.workload_table(rng)
        frames = gen_cases.random_frames(rng, 7, range(dm_model.TABLE_ENTRIES))
        loads = [None] + [dm_model.preload_words(frame, table) for frame in frames]
        trace = tile_trace.tile_trace(loads, 16)

        steps = [word.step for word in trace]
        self.assertEqual(steps, sorted(steps))
        self.assertEqual(len(set(steps)), len(steps))
        self.assertEqual(trace[-1].group, len(loads) - 1)
        self.assertEqual(trace[-1].quarter, 3)

        for word in trace:
            self.assertEqual(word.slot, 3 * word.group % 5)
            quarter_visit = 32 * (word.quarter + 1)
            self.assertEqual(word.step, 128 * word.group + 5 * quarter_visit + 4)
            if word.group > 0 and word.group < len(loads):
                indices = dm_model.encode_block(frames[word.group - 1], table, 16)
                self.assertEqual(word.data, dm_model.tile_words(indices)[word.quarter])
            else:
                self.assertEqual(word.data, 0)

        first_words = [(word.step, word.slot, word.quarter) for word in trace[:4]]
        self.assertEqual(first_words, [(164, 0, 0), (292, 3, 0), (324, 0, 1), (420, 1, 0)])
        quarter3 = [word for word in trace if word.quarter == 3]
        self.assertEqual((quarter3[0].step, quarter3[0].slot, quarter3[0].group), (644, 0, 0))

    def test_cut_trace(self):
        trace = tile_trace.tile_trace([None], 16, steps=645)
        self.assertEqual(len(trace), 4 + 3 + 2 + 1)
        self.assertEqual(trace[-1].step, 644)


class CaseFilesTest(unittest.TestCase):
    def test_checked_in_cases_are_current(self):
        cases = REPO_ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as fresh:
            gen_cases.write_cases(fresh, gen_cases.package_width())
            for name in gen_cases.CASES:
                comparison = filecmp.dircmp(Path(fresh) / name, cases / name)
                self.assertEqual(comparison.left_only + comparison.right_only, [], name)
                _, mismatch, errors = filecmp.cmpfiles(Path(fresh) / name, cases / name,
                                                       comparison.common_files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)

    def test_meta_counts(self):
        for name in gen_cases.CASES:
            folder = REPO_ROOT / "tests" / "cases" / name
            meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
            table = [int(line, 16) for line in (folder / "table.hex").read_text().split()]
            beats = [int(line, 16) for line in (folder / "frames.hex").read_text().split()]
            frames = [dm_model.frame_from_beats(beats[8 * f:8 * f + 8]) for f in range(len(beats) // 8)]
            expect = (folder / "expect.hex").read_text().split()
            self.assertEqual(len(table), dm_model.TABLE_ENTRIES)
            self.assertEqual(meta[0], len(frames))
            self.assertEqual(len(expect), 16 * len(frames))
            self.assertEqual(meta[1], sum(dm_model.clean_entry(dm_model.lookup(frame, table))[6]
                                          for frame in frames))
            self.assertEqual(meta[2], gen_cases.package_width())


if __name__ == "__main__":
    unittest.main()
