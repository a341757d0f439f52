"""Compares the shift record of the scan simulation with the chain table."""

import argparse
import sys
from collections import defaultdict

# A chain must repeat at least this many shifted bits before it is taken as
# passing, so a constant or a chance match is never read as a length.
MATCH_BITS = 64
PORTS = 16


def read_table(path):
    chains = defaultdict(dict)
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0].isdigit():
                continue
            chains[int(fields[0])][int(fields[1])] = (fields[2], fields[3])
    return chains


def read_record(path):
    outputs = {}
    inputs = {}
    with open(path) as record:
        for line in record:
            shift, scan_in, scan_out = line.split()
            outputs[int(shift)] = scan_out[::-1]
            inputs[int(shift)] = scan_in[::-1]
    return outputs, inputs


def seen_length(chain, outputs, inputs, shifts):
    """The shortest length and polarity that explain every recorded output.

    The bit taken at shift n leaves a chain of length L after shift n + L - 1.
    """
    for length in range(1, shifts - MATCH_BITS + 1):
        for inverted in (False, True):
            matched = True
            for shift in range(length, shifts + 1):
                bit = inputs[shift - length + 1][chain]
                if bit not in "01":
                    matched = False
                    break
                expected = "10"[int(bit)] if inverted else bit
                if outputs[shift][chain] != expected:
                    matched = False
                    break
            if matched:
                return length, inverted
    return None, None


def describe(length, inverted):
    if length is None:
        return "no match"
    return f"{length}, {'inverted' if inverted else 'true'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("record")
    args = parser.parse_args()

    chains = read_table(args.table)
    outputs, inputs = read_record(args.record)
    shifts = max(outputs)

    passed = 0
    failed = 0
    for chain in sorted(set(chains) - set(range(PORTS))):
        failed += 1
        print(f"FAIL chain {chain}: the table lists a chain with no scan port")

    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'expected':<14}  seen")
    for chain in range(PORTS):
        positions = chains.get(chain, {})
        length = len(positions)
        clock = ",".join(sorted({clock for _, clock in positions.values()})) or "-"
        expected_inverted = length % 2 == 1
        found, inverted = None, None
        problem = None
        if length == 0:
            problem = "no flops in the table"
        elif sorted(positions) != list(range(length)):
            problem = "table positions are not 0 to length - 1"
        elif length > shifts - MATCH_BITS:
            problem = f"longer than the {shifts - MATCH_BITS} shifts the run can check"
        else:
            found, inverted = seen_length(chain, outputs, inputs, shifts)
            if found is None:
                problem = f"pattern never seen, the table gives {length} flops"
            elif found != length or inverted != expected_inverted:
                problem = (f"pattern seen after {found} shifts "
                           f"({'inverted' if inverted else 'true'}), the table gives {length} flops "
                           f"({'inverted' if expected_inverted else 'true'})")

        print(f"{chain:>5}  {clock:<8}  {length:>6}  {describe(length, expected_inverted):<14}  "
              f"{describe(found, inverted)}")
        if problem is None:
            passed += 1
        else:
            failed += 1
            print(f"FAIL chain {chain}: {problem}")

    print(f"scan_flush: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
