#!/usr/bin/env python3
# ============================================================================
# fp_vectors.py : random and corner binary32 vectors for the FP unit bench
# ============================================================================

import random
import sys

import fp_reference as ref


def random_float(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.04:
        return sign | rng.choice([0, 0x7F800000, 0x7FC00000, 0x7F800001, 0x00000001, 0x007FFFFF])
    if choice < 0.12:
        exponent = rng.choice([1, 2, 3, 24, 25, 253, 254])
    elif choice < 0.5:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 0x7FFFFF, 0x400000, 0x000001])
    return sign | (exponent << 23) | fraction


def near_partner(rng, value):
    # Same or neighbouring exponent, opposite sign, to exercise cancellation
    exponent = (value >> 23) & 0xFF
    exponent = max(1, min(254, exponent + rng.randint(-2, 2)))
    fraction = (value + rng.randint(-4, 4)) & 0x7FFFFF
    return ((value ^ 0x80000000) & 0x80000000) | (exponent << 23) | fraction


def main():
    count = int(sys.argv[1])
    seed = int(sys.argv[2])
    rng = random.Random(seed)
    for _ in range(count):
        left = random_float(rng)
        right = near_partner(rng, left) if rng.random() < 0.3 else random_float(rng)
        offset = rng.choice([0, 1, -1, 2047, -2048, rng.randint(-2048, 2047)])
        if rng.random() < 0.5:
            offset = rng.randint(-2048, 2047)
        product = ref.multiply(left, offset)
        total = ref.add(left, right)
        print(f"{left:08x} {right:08x} {offset & 0xFFF:03x} {product:08x} {total:08x}")


if __name__ == "__main__":
    main()
