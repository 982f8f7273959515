import re
import sys

DATABASE_UNITS = 1000.0
END_INSET_UM = 1.0


def met5_straps(path):
    straps = {}
    net = None
    inside = False
    for line in open(path):
        if line.startswith('SPECIALNETS'):
            inside = True
            continue
        if line.startswith('END SPECIALNETS'):
            break
        if not inside:
            continue
        match = re.match(r'^\s*- (\S+)', line)
        if match:
            net = match.group(1)
        match = re.search(r'met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\S+) \)', line)
        if match:
            west = int(match.group(1)) / DATABASE_UNITS
            height = int(match.group(2)) / DATABASE_UNITS
            east = int(match.group(3)) / DATABASE_UNITS
            straps.setdefault(net, []).append((west, east, height))
    return straps


def main():
    straps = met5_straps(sys.argv[1])
    if set(straps) != {'VDD', 'VSS'}:
        sys.exit('expected met5 straps of VDD and VSS, found %s' % sorted(straps))
    for net in ('VDD', 'VSS'):
        points = []
        for west, east, height in sorted(straps[net], key=lambda strap: strap[2]):
            points.append('["met5", %.2f, %.2f]' % (west + END_INSET_UM, height))
            points.append('["met5", %.2f, %.2f]' % (east - END_INSET_UM, height))
        print('sources.%s = [%s]' % (net, ', '.join(points)))


if __name__ == '__main__':
    main()
