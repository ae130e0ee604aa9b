import filecmp
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, "model"))

import aoa_model as model
import gen_cases

CASES = os.path.join(HERE, "cases")
CASES_PATCH = os.path.join(HERE, os.pardir, "eco", "cases.patch")
CASES_1_4_PATCH = os.path.join(HERE, os.pardir, "eco", "cases_1_4.patch")
CASES_1_5_PATCH = os.path.join(HERE, os.pardir, "eco", "cases_1_5.patch")


def content(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def read_case(directory):
    config = model.config_from_writes((int(address, 16), int(data, 16))
                                      for address, data in content(os.path.join(directory, "config.txt")))
    frames = [[]]
    for last, data in content(os.path.join(directory, "taps.txt")):
        frames[-1].append(int(data, 16))
        if last == "1":
            frames.append([])
    if frames[-1]:
        raise AssertionError("taps.txt ends inside a frame")
    frames.pop()

    meta = dict(line[0].split("=", 1) for line in content(os.path.join(directory, "meta.txt")))
    changes = {}
    if "apply_b_before_frame" in meta:
        config_b = model.config_from_writes((int(address, 16), int(data, 16))
                                            for address, data in content(os.path.join(directory, "config_b.txt")))
        changes[int(meta["apply_b_before_frame"])] = config_b
    expected = [int(word[0], 16) for word in content(os.path.join(directory, "expect.txt"))]
    return config, frames, changes, meta, expected


class CaseFiles(unittest.TestCase):

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name, build in gen_cases.CASES.items():
                gen_cases.write_case(name, build(), scratch)
                generated = os.path.join(scratch, name)
                committed = os.path.join(CASES, name)
                with self.subTest(case=name):
                    self.assertEqual(sorted(os.listdir(generated)), sorted(os.listdir(committed)))
                    match, mismatch, failed = filecmp.cmpfiles(generated, committed, os.listdir(generated),
                                                               shallow=False)
                    self.assertEqual(mismatch + failed, [])

    def test_files_replay(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                config, frames, changes, meta, expected = read_case(os.path.join(CASES, name))
                self.assertEqual(len(frames), int(meta["frames"]))
                self.assertEqual(len(expected), 4 * len(frames))
                self.assertEqual(model.stream_reports(frames, config, changes), expected)

    def test_banner(self):
        for name in gen_cases.CASES:
            for file_name in os.listdir(os.path.join(CASES, name)):
                with open(os.path.join(CASES, name, file_name)) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), gen_cases.BANNER)


class ReleaseCases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.tree = os.path.join(cls.scratch.name, "cases")
        gen_cases.write_release(cls.tree)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_patch_is_current(self):
        with open(CASES_PATCH) as handle:
            committed = handle.read()
        self.assertEqual(committed.splitlines()[0], gen_cases.PATCH_BANNER)
        self.assertEqual(committed, gen_cases.release_patch(self.tree))

    def test_frozen_files_unchanged(self):
        for name in os.listdir(CASES):
            with self.subTest(case=name):
                frozen = os.listdir(os.path.join(CASES, name))
                match, mismatch, failed = filecmp.cmpfiles(os.path.join(CASES, name), os.path.join(self.tree, name),
                                                           frozen, shallow=False)
                self.assertEqual(sorted(match), sorted(frozen))

    def test_noise_files_replay(self):
        self.assertEqual(sorted(os.listdir(self.tree)), sorted(list(gen_cases.CASES) + list(gen_cases.RELEASE_CASES)))
        for name in os.listdir(self.tree):
            path = os.path.join(self.tree, name, "noise.txt")
            config, frames, changes, meta, expected = read_case(os.path.join(self.tree, name))
            registers = model.stream_noise(frames, config, changes)
            with self.subTest(case=name):
                with open(path) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), gen_cases.RELEASE_BANNER)
                lines = content(path)
                self.assertEqual(len(lines), len(frames))
                for index, ((code, good), taps) in enumerate(zip(lines, frames)):
                    self.assertEqual(good, "1" if len(taps) == model.TAPS else "0")
                    if good == "1":
                        self.assertEqual(registers[index], model.noise_register(1, index, int(code, 16)))
                    else:
                        self.assertEqual(code, "00")

    def test_new_case_replays(self):
        for name in gen_cases.RELEASE_CASES:
            with self.subTest(case=name):
                config, frames, changes, meta, expected = read_case(os.path.join(self.tree, name))
                self.assertEqual(len(frames), int(meta["frames"]))
                self.assertEqual(model.stream_reports(frames, config, changes), expected)
                for file_name in os.listdir(os.path.join(self.tree, name)):
                    with open(os.path.join(self.tree, name, file_name)) as handle:
                        self.assertEqual(handle.readline().rstrip("\n"), gen_cases.RELEASE_BANNER)


class Release14Cases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.base = os.path.join(cls.scratch.name, "cases_1_1")
        cls.tree = os.path.join(cls.scratch.name, "cases_1_4")
        gen_cases.write_release(cls.base)
        gen_cases.write_release_1_4(cls.base, cls.tree)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_patch_is_current(self):
        with open(CASES_1_4_PATCH) as handle:
            committed = handle.read()
        self.assertEqual(committed.splitlines()[0], gen_cases.PATCH_1_4_BANNER)
        self.assertEqual(committed, gen_cases.release_patch(self.tree, self.base, gen_cases.PATCH_1_4_BANNER))

    def test_cases_replay(self):
        names = sorted(list(gen_cases.CASES) + list(gen_cases.RELEASE_CASES) + list(gen_cases.RELEASE_1_4_CASES))
        self.assertEqual(sorted(os.listdir(self.tree)), names)
        for name in names:
            directory = os.path.join(self.tree, name)
            config, config_b, frames, meta = gen_cases.read_case(directory)
            for file_name, (config_used, changes) in gen_cases.expectation_sets(config, config_b, meta).items():
                path = os.path.join(directory, file_name)
                if not os.path.exists(path):
                    continue
                with self.subTest(case=name, file=file_name):
                    words = [int(word[0], 16) for word in content(path)]
                    self.assertEqual(model.stream_reports(frames, config_used, changes, release="1.4"), words)

    # Only the words of long frames change, in bit 0 alone.
    def test_changes_from_release_1_1(self):
        for name in os.listdir(self.base):
            for file_name in os.listdir(os.path.join(self.base, name)):
                if not file_name.startswith("expect"):
                    continue
                before = [int(word[0], 16) for word in content(os.path.join(self.base, name, file_name))]
                after = [int(word[0], 16) for word in content(os.path.join(self.tree, name, file_name))]
                config, config_b, frames, meta = gen_cases.read_case(os.path.join(self.base, name))
                long = [len(taps) > model.TAPS for taps in frames for _ in range(4)]
                with self.subTest(case=name, file=file_name):
                    self.assertEqual([old ^ new for old, new in zip(before, after)], [int(flag) for flag in long])

    def test_frame_kinds(self):
        config, config_b, frames, meta = gen_cases.read_case(os.path.join(self.tree, "frame_kinds"))
        lengths = [len(taps) for taps in frames]
        self.assertEqual(config, model.reset_config())
        for bank in range(2):
            kinds = {("long" if length > model.TAPS else "short" if length < model.TAPS else "good")
                     for length in lengths[bank::2]}
            self.assertEqual(kinds, {"long", "short", "good"})
        pairs = list(zip(lengths, lengths[1:]))
        self.assertIn((1, 1), pairs)
        self.assertTrue(any(first == 1 and second > model.TAPS for first, second in pairs))
        self.assertTrue(any(first > model.TAPS and second == 1 for first, second in pairs))
        self.assertTrue(any(first > model.TAPS and second > model.TAPS for first, second in pairs))
        self.assertTrue({511, 513}.issubset(lengths))

        # a core reset after the 64th tap still leaves more than 512
        self.assertTrue(any(length - 64 > model.TAPS + 1 for length in lengths))


class Release15Cases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.scratch = tempfile.TemporaryDirectory()
        cls.base = os.path.join(cls.scratch.name, "cases_1_1")
        cls.base_1_4 = os.path.join(cls.scratch.name, "cases_1_4")
        cls.tree = os.path.join(cls.scratch.name, "cases_1_5")
        gen_cases.write_release(cls.base)
        gen_cases.write_release_1_4(cls.base, cls.base_1_4)
        gen_cases.write_release_1_5(cls.base_1_4, cls.tree)

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_patch_is_current(self):
        with open(CASES_1_5_PATCH) as handle:
            committed = handle.read()
        self.assertEqual(committed.splitlines()[0], gen_cases.PATCH_1_5_BANNER)
        self.assertEqual(committed, gen_cases.release_patch(self.tree, self.base_1_4, gen_cases.PATCH_1_5_BANNER))

    # The patch only adds the new cases.
    def test_only_new_cases(self):
        old = sorted(os.listdir(self.base_1_4))
        self.assertEqual(sorted(os.listdir(self.tree)), sorted(old + list(gen_cases.RELEASE_1_5_CASES)))
        for name in old:
            match, mismatch, failed = filecmp.cmpfiles(os.path.join(self.base_1_4, name), os.path.join(self.tree, name),
                                                       os.listdir(os.path.join(self.base_1_4, name)), shallow=False)
            with self.subTest(case=name):
                self.assertEqual(mismatch + failed, [])

    def test_new_cases_replay(self):
        for name in gen_cases.RELEASE_1_5_CASES:
            directory = os.path.join(self.tree, name)
            config, config_b, frames, meta = gen_cases.read_case(directory)
            for file_name, (config_used, changes) in gen_cases.expectation_sets(config, config_b, meta).items():
                path = os.path.join(directory, file_name)
                if not os.path.exists(path):
                    continue
                with self.subTest(case=name, file=file_name):
                    words = [int(word[0], 16) for word in content(path)]
                    self.assertEqual(model.stream_reports(frames, config_used, changes, release="1.5"), words)

    # Each tie frame has a pair of equal aligned powers above the threshold, and its entries follow the rule of
    # Path detection: the earlier of two equal taps is the candidate, and equal candidates rank by tap.
    def test_ties(self):
        config, config_b, frames, meta = gen_cases.read_case(os.path.join(self.tree, "ties"))
        self.assertEqual(len(frames), len(gen_cases.TIE_FRAMES))
        for index, (taps, (level, lobes, entries)) in enumerate(zip(frames, gen_cases.TIE_FRAMES)):
            detail = model.measure_detail([model.unpack_tap(tap) for tap in taps], config)
            powers = detail["powers"]
            with self.subTest(frame=index):
                self.assertEqual(detail["threshold"], level)
                self.assertTrue(any(powers[2 * w] == powers[2 * w + 1] > level for w in range(model.TAPS // 2)))
                self.assertEqual([path.delay for path in detail["paths"] if path.valid], list(entries))
                later = [powers[delay] for delay in entries[1:]]
                self.assertEqual(later, sorted(later, reverse=True))

    # A core reset at tap 188 or 588 leaves exactly 512 taps, which are a good frame of the case.
    def test_reset_tail(self):
        config, config_b, frames, meta = gen_cases.read_case(os.path.join(self.tree, "reset_tail"))
        self.assertEqual(config, model.reset_config())
        self.assertEqual([len(taps) for taps in frames], [700, 512, 1100, 512, 512])
        self.assertEqual(frames[0][188:], frames[1])
        self.assertEqual(frames[2][588:], frames[3])
        words = [int(word[0], 16) for word in content(os.path.join(self.tree, "reset_tail", "expect.txt"))]
        self.assertTrue(all(word >> 62 == 1 and word & 1 for word in words[:4] + words[8:12]))
        self.assertTrue(all(word >> 62 != 1 for word in words[4:8] + words[12:]))

    def test_pipeline_sets_differ(self):
        config, config_b, frames, meta = gen_cases.read_case(os.path.join(self.tree, "pipeline"))
        under_a = [int(word[0], 16) for word in content(os.path.join(self.tree, "pipeline", "expect.txt"))]
        under_b = [int(word[0], 16) for word in content(os.path.join(self.tree, "pipeline", "expect_b.txt"))]
        for name in ("THRESHOLD", "OFFSET0", "OFFSET1", "OFFSET2", "OFFSET3", "G_U1", "G_V2"):
            with self.subTest(register=name):
                self.assertNotEqual(model.register_value(config, name), model.register_value(config_b, name))
        for word_a, word_b in zip(under_a, under_b):
            if word_a >> 63:
                self.assertNotEqual(word_a, word_b)


if __name__ == "__main__":
    unittest.main()
