import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit('ooc_summary: give the target in MHz and the nextpnr reports')
    target = float(sys.argv[1])
    passed = True
    for path in sys.argv[2:]:
        try:
            with open(path) as handle:
                fmax = json.load(handle)['fmax']
        except (OSError, ValueError, KeyError) as error:
            print(f'{path}: FAIL, no report ({error})')
            passed = False
            continue
        if not fmax:
            print(f'{path}: FAIL, the report has no clock')
            passed = False
            continue
        for clock, figures in sorted(fmax.items()):
            achieved = figures['achieved']
            verdict = 'PASS' if achieved >= target else 'FAIL'
            passed = passed and achieved >= target
            print(f'{path}: {clock} {achieved:.2f} MHz of {target:.2f} MHz {verdict}')
    print('ooc: PASS' if passed else 'ooc: FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
