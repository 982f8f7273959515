#!/usr/bin/env python3
"""Writes design.json for the ECO's patched copy: its RTL, bench and runs in place of the project's."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('source', help='the patched copy, as a path from the project root')
    parser.add_argument('--rtl', help='take the RTL from this root instead, to run the copy\'s bench on it')
    args = parser.parse_args()

    root = os.getcwd()
    source = os.path.relpath(os.path.abspath(args.source), root)
    rtl = os.path.relpath(os.path.abspath(args.rtl), root) if args.rtl else source
    with open(args.design) as handle:
        design = json.load(handle)

    design['files'] = [os.path.normpath(os.path.join(rtl, name)) for name in design['files']]
    bench = design['bench']
    bench['files'] = [os.path.join(source, name) for name in bench['files']]
    bench['data'] = [os.path.join(source, name) for name in bench['data']]
    cases = os.path.join(source, 'tests', 'cases')
    bench['plusargs'] = ['%s +cases=%s' % (entry, cases) for entry in bench['plusargs']]
    design['model'] = os.path.join(source, design['model'])
    for path in design['files'] + bench['files'] + bench['data']:
        if not os.path.exists(path):
            sys.exit('eco design: %s is missing' % path)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
