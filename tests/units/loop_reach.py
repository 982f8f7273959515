import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from generate import Case  # noqa: E402

FREQUENCY_MAX = (1 << 23) - 1
FREQUENCY_MIN = -(1 << 23)


def main():
    parser = argparse.ArgumentParser(description='how far the loop frequency goes in a top-level run of the model')
    parser.add_argument('--kp', type=int, default=0)
    parser.add_argument('--ki', type=int, default=7)
    parser.add_argument('--us', type=int, default=400)
    parser.add_argument('--rate', type=float, default=1.0, help='tape rate against the sample rate')
    arguments = parser.parse_args()

    case = Case('loop_reach', arguments.us, 21)
    case.scenario['tape_rate'] = [(0, arguments.rate)]
    case.reset_release()
    case.setup_chain(12, loop=arguments.ki << 4 | arguments.kp)
    case.stimulus(centre=False)
    block = case.simulate()

    frequencies = [frequency for _, _, _, frequency, _ in block.loop_log]
    if not frequencies:
        sys.exit('loop_reach: no loop update in the run')
    print('kp %d, ki %d, %d us, tape rate %g: %d updates, F from %d to %d, limits %d and %d'
          % (arguments.kp, arguments.ki, arguments.us, arguments.rate, len(frequencies),
             min(frequencies), max(frequencies), FREQUENCY_MIN, FREQUENCY_MAX))


if __name__ == '__main__':
    main()
