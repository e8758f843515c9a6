#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def read_manifest(path):
    sums = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"unparsed manifest line: {line}")
        sums[words[2]] = (words[0], int(words[1]))
    return sums


def main():
    parser = argparse.ArgumentParser(description="Compares rebuilt views with a release's hand-off manifest.")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--threads", type=int, required=True, help="thread count of this build")
    parser.add_argument("--release-threads", type=int, required=True, help="thread count of the release's run")
    parser.add_argument("views", nargs="+", help="NAME=PATH, NAME as the manifest lists it")
    arguments = parser.parse_args()

    # Runs repeat exactly only at one thread count.
    if arguments.threads != arguments.release_threads:
        print(f"FAIL base: built on {arguments.threads} threads, the release's run used {arguments.release_threads}")
        return 1

    try:
        sums = read_manifest(arguments.manifest)
    except (OSError, ValueError) as error:
        print(f"FAIL base: {error}")
        return 1
    failures = 0
    for view in arguments.views:
        name, _, path = view.partition("=")
        if name not in sums:
            print(f"FAIL base: {name} is not in {arguments.manifest}")
            failures += 1
            continue
        if not Path(path).is_file():
            print(f"FAIL base: {name}: no file {path}")
            failures += 1
            continue
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if digest != sums[name][0]:
            print(f"FAIL base: {name} differs from the release's ({digest[:12]} against {sums[name][0][:12]})")
            failures += 1
        else:
            print(f"equal {name} {digest[:12]}")
    if failures:
        return 1
    print(f"PASS base: {len(arguments.views)} views equal those of the manifest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
