#!/usr/bin/env python3
# ==============================================================================
# disk_share.py
# Disk share of one release's folders in a build
# ==============================================================================
"""Bytes of the entries of a build folder that carry a release's suffix
(signoff_1_6, checks_1_6_cases, release_1_6.png), and the peak that the
free-space check of make signoff takes with them."""

import argparse
import math
import os
import re
import stat
import sys


# Folders count as no bytes, as in du -sb of run 68. Links are not followed
# and a file with several hard links is counted once.
def apparent_bytes(path, seen):
    total = 0
    stack = [path]
    while stack:
        entry = stack.pop()
        status = os.lstat(entry)
        if stat.S_ISDIR(status.st_mode):
            stack.extend(os.path.join(entry, name) for name in os.listdir(entry))
            continue
        if (status.st_dev, status.st_ino) in seen:
            continue
        seen.add((status.st_dev, status.st_ino))
        total += status.st_size
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder, links followed to its real place")
    parser.add_argument("--release", default="1_6", help="suffix of the release's names (default 1_6)")
    parser.add_argument("--base-gb", type=float, default=20.9,
                        help="peak of the earlier releases in GB of 1e9 bytes (default 20.9)")
    parser.add_argument("--also", action="append", default=[],
                        help="another entry of the build folder that the release writes")
    arguments = parser.parse_args()

    folder = os.path.realpath(arguments.build)
    if not os.path.isdir(folder):
        sys.exit("disk share: FAIL, no build folder at %s" % arguments.build)

    # Names end in the suffix or go on after it with a dot or an underscore
    suffix = re.compile(r"_%s($|[._])" % re.escape(arguments.release))
    names = sorted(name for name in os.listdir(folder) if suffix.search(name))
    for name in arguments.also:
        if not os.path.lexists(os.path.join(folder, name)):
            sys.exit("disk share: FAIL, %s not found in %s" % (name, folder))
        if name not in names:
            names.append(name)
    if not names:
        sys.exit("disk share: FAIL, no entry of release %s in %s" % (arguments.release, folder))

    seen = set()
    share = 0
    for name in names:
        size = apparent_bytes(os.path.join(folder, name), seen)
        share += size
        print("%-40s %10.3f GB" % (name, size / 1e9))

    # Rounded up to 0.1 GB, as the earlier peaks were
    peak = math.ceil(round((arguments.base_gb * 1e9 + share) / 1e8, 6)) / 10
    print("%-40s %10.3f GB in %d entries" % ("share of " + arguments.release, share / 1e9, len(names)))
    print("disk share: %.3f GB for %s in %s, new peak %.1f GB (%.1f GB + %.3f GB, rounded up)"
          % (share / 1e9, arguments.release, folder, peak, arguments.base_gb, share / 1e9))


if __name__ == "__main__":
    main()
