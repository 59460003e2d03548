# ==============================================================================
# test_vectors.py   Committed vector files against the model
# ==============================================================================

import filecmp
import io
import os
import tempfile
import unittest
from contextlib import redirect_stdout

from model import vectors
from model.epm_model import Lane, read_config, read_hex

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), "tests", "cases")


class VectorTest(unittest.TestCase):

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            with redirect_stdout(io.StringIO()):
                vectors.main([directory])
            for case in sorted(os.listdir(directory)):
                fresh = os.path.join(directory, case)
                committed = os.path.join(CASES_DIRECTORY, case)
                names = sorted(os.listdir(fresh))
                self.assertEqual(sorted(os.listdir(committed)), names, case)
                _, differ, errors = filecmp.cmpfiles(fresh, committed, names,
                                                     shallow=False)
                self.assertEqual(differ + errors, [], case)

    def test_replay_gives_records(self):
        for build in vectors.CASES:
            case = build().name
            for lane_number in range(vectors.LANES):
                prefix = os.path.join(CASES_DIRECTORY, case,
                                      "lane%d_" % lane_number)
                levels, enabled, gap = read_config(prefix + "config.hex")
                lane = Lane(levels, gap, bool(enabled))
                lane.run(read_hex(prefix + "beats.hex"))
                expected = [word & 0x3FFFFFF
                            for word in read_hex(prefix + "records.hex")]
                self.assertEqual([r.word for r in lane.records], expected,
                                 prefix)


if __name__ == "__main__":
    unittest.main()
