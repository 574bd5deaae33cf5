#!/usr/bin/env python3
"""Write a copy of a coefficient table with one top-octave word damaged, which the accuracy check must fail."""

import sys

# PQ word 63 holds the top segment, which the clamp also reads. Raising c1 by 512 units of 2^-18 lifts the
# segment's end by 2^-9, about 4 ULP there, while dx = 0 keeps its exact value.
WORD = 63
C1_SHIFT = 16
C1_WIDTH = 20
C1_STEP = 512


def main():
    source, target = sys.argv[1:]
    words = [int(line, 16) for line in open(source).read().split()]
    if len(words) <= WORD:
        sys.exit(f"{source} holds {len(words)} words, no word {WORD}")
    mask = (1 << C1_WIDTH) - 1
    c1 = (words[WORD] >> C1_SHIFT) & mask
    if c1 + C1_STEP > mask >> 1:
        sys.exit(f"c1 of word {WORD} cannot rise by {C1_STEP}")
    words[WORD] += C1_STEP << C1_SHIFT
    with open(target, "w") as handle:
        handle.write("".join(f"{word:016X}\n" for word in words))
    print(f"Raised c1 of word {WORD} from {c1} to {c1 + C1_STEP}")


if __name__ == "__main__":
    main()
