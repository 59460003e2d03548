# ==============================================================================
# __main__.py   Command line of the reference model
# ==============================================================================

import sys

from model import epm_model, vectors

USAGE = """usage: python3 -m model decode BEATS [--config FILE] [--presets FILE]
       python3 -m model generate DIRECTORY"""


def main(argv):
    if len(argv) < 1 or argv[0] not in ("decode", "generate"):
        print(USAGE, file=sys.stderr)
        return 2
    if argv[0] == "decode":
        return epm_model.main(argv[1:])
    return vectors.main(argv[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
