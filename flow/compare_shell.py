#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_place_dump import ShellError, read_placement


def main():
    parser = argparse.ArgumentParser(description="compare the shell placement of two routed runs")
    parser.add_argument("reference", help="dump of the reference run")
    parser.add_argument("other", help="dump of the run to check")
    arguments = parser.parse_args()

    ignored = []
    try:
        reference = read_placement(arguments.reference, ignored)
        other = read_placement(arguments.other, ignored)
    except (OSError, ShellError) as error:
        print(f"compare_shell: {error}", file=sys.stderr)
        return 2

    if ignored:
        print(f"compare_shell: constant drivers ignored: {', '.join(ignored)}")

    differences = []
    for key in sorted(set(reference) | set(other)):
        first = reference.get(key, "(absent)")
        second = other.get(key, "(absent)")
        if first != second:
            differences.append(f"{key}\t{first}\t{second}")

    if differences:
        print(f"compare_shell: {len(differences)} of {len(reference)} shell cells differ "
              f"(cell, {arguments.reference}, {arguments.other})")
        print("\n".join(differences))
        return 1
    print(f"compare_shell: {len(reference)} shell cells placed alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
