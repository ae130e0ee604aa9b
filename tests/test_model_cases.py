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


if __name__ == "__main__":
    unittest.main()
