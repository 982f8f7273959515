import argparse
import glob
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TAP_BASE = 0x200
TAP_END = 0x3FF

# taps of the missing neighbor at each end of the array, as byte numbers of the tap word
EDGES = ((0, 'L0 or L1', (0, 2)), (31, 'R0 or R1', (1, 3)))


def tap_writes(path):
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('//'):
            continue
        value = int(line, 16)
        address = (value >> 32) & 0xFFF
        if (value >> 44) & 1 and TAP_BASE <= address <= TAP_END:
            yield (address - TAP_BASE) % 32, value & 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description='tap writes of the channels at the ends of the array in the bench runs')
    parser.add_argument('folders', nargs='*', default=['tests/cases', 'tests/cases_100'])
    arguments = parser.parse_args()

    for folder in arguments.folders:
        files = sorted(glob.glob(os.path.join(ROOT, folder, '*', 'regops.hex')))
        if not files:
            sys.exit('edge_taps: no regops.hex in %s' % folder)
        writes = [write for path in files for write in tap_writes(path)]
        for channel, names, taps in EDGES:
            words = [data for written, data in writes if written == channel]
            nonzero = [data for data in words if any((data >> (8 * tap)) & 0xFF for tap in taps)]
            print('%s: %d runs, %d tap writes, %d of channel %d, %d of them with %s not zero'
                  % (folder, len(files), len(writes), len(words), channel, len(nonzero), names))


if __name__ == '__main__':
    main()
