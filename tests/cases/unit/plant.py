#!/usr/bin/env python3
"""Flip the lowest bit of one hex word in a vector file: plant.py FILE LINE FIELD (both from 1)."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant.py FILE LINE FIELD")
    path, line, field = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    with open(path) as f:
        lines = f.read().split("\n")
    if line < 1 or line > len(lines) or not lines[line - 1].strip():
        sys.exit("plant.py: %s has no line %d" % (path, line))
    words = lines[line - 1].split()
    if field < 1 or field > len(words):
        sys.exit("plant.py: line %d of %s has no field %d" % (line, path, field))
    old = words[field - 1]
    words[field - 1] = "%0*x" % (len(old), int(old, 16) ^ 1)
    lines[line - 1] = " ".join(words)
    with open(path, "w") as f:
        f.write("\n".join(lines))
    print("plant.py: %s line %d field %d %s -> %s" % (path, line, field, old, words[field - 1]))


main()
