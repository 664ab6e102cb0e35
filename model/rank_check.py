# ===========================================================================
# rank_check.py : intake ranking with one ahead bit stuck at 0
# ===========================================================================

# The intake ranks the 16 values y = x ^ hard by the cost of the bits set in
# y, with ties to the lower x, and counts for each value the values ranked
# ahead of it. A stuck ahead[v][o] bit lowers the rank of v by one whenever
# o is ahead of v, which changes a channel word only if v then ranks 5 or
# better. Every magnitude vector and hard value is counted, and the cases
# split by whether stage A can produce them: a hard bit of 1 comes from a
# negative LLR, whose magnitude is at least 1.

import sys

import numpy

MAG_LIMIT = 31


def count(value, other, entries):
    grid = numpy.indices((MAG_LIMIT + 1,) * 4).reshape(4, -1)
    cost = numpy.stack([sum((grid[b] for b in range(4) if y >> b & 1), numpy.zeros(grid.shape[1], int))
                        for y in range(16)])
    changed = reachable = 0
    for hard in range(16):
        def precedes(low, high):
            a = cost[low & ~high]
            b = cost[high & ~low]
            return (a < b) | ((a == b) & ((low ^ hard) < (high ^ hard)))

        def ahead(v, o):
            return precedes(o, v) if o < v else ~precedes(v, o)

        rank = sum(ahead(value, o).astype(int) for o in range(16) if o != value)
        hit = ahead(value, other) & (rank <= entries)
        possible = numpy.ones(grid.shape[1], bool)
        for b in range(4):
            if hard >> b & 1:
                possible &= grid[b] > 0
        changed += int(hit.sum())
        reachable += int((hit & possible).sum())
    return changed, reachable


def main(arguments):
    value, other, entries = (int(argument) for argument in arguments) if arguments else (11, 14, 6)
    changed, reachable = count(value, other, entries)
    print("ahead[%d][%d] stuck at 0 with %d entries: %d of %d cases change a word, %d of them reachable"
          % (value, other, entries, changed, 16 * (MAG_LIMIT + 1) ** 4, reachable))
    return 1 if reachable else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
