# Key hash collision count

import itertools
import string
import sys

import numpy

from bytemodel import rotl32, spread

SETS = (
    ("five lowercase letters", string.ascii_lowercase, 5),
    ("six lowercase letters", string.ascii_lowercase, 6),
    ("five lowercase letters or digits", string.ascii_lowercase + string.digits, 5),
    ("six hex digits", "0123456789abcdef", 6),
)


def rank(vectors):
    basis = []
    for vector in vectors:
        for row in basis:
            vector = min(vector, vector ^ row)
        if vector:
            basis.append(vector)
    return len(basis)


def place_terms(places):
    return [rotl32(spread(1 << bit), place) for place in places for bit in range(8)]


def independent_places():
    """Count the sets of places whose byte terms are not independent."""
    misses = 0
    if rank(place_terms(range(4))) < 32:
        print("hash: the terms of four consecutive bytes do not span 32 bits")
        misses += 1
    for size in (2, 3):
        dependent = [places for places in itertools.combinations(range(1, 32), size - 1)
                     if rank(place_terms((0,) + places)) < 8 * size]
        if dependent:
            print(f"hash: {len(dependent)} sets of {size} places have dependent terms, first {(0,) + dependent[0]}")
        misses += len(dependent)
    return misses


def collisions(alphabet, length):
    """Count colliding pairs among every key of one length over an alphabet."""
    table = numpy.array([[rotl32(spread(byte), place) for byte in range(256)] for place in range(32)],
                        dtype=numpy.uint32)
    codes = numpy.frombuffer(alphabet.encode(), dtype=numpy.uint8)
    hashes = numpy.zeros(1, dtype=numpy.uint32)
    for place in range(length):
        hashes = (hashes[:, None] ^ table[place][codes][None, :]).ravel()
    hashes.sort()
    _, counts = numpy.unique(hashes, return_counts=True)
    return int((counts * (counts - 1) // 2).sum())


def short_keys():
    """Count keys of one to four lowercase letters or digits that share a hash."""
    from bytemodel import key_hash
    alphabet = string.ascii_lowercase + string.digits
    seen = {}
    pairs = 0
    for length in range(1, 4):
        for letters in itertools.product(alphabet, repeat=length):
            value = key_hash("".join(letters))
            pairs += value in seen
            seen.setdefault(value, letters)
    four = {key_hash("".join(letters)) for letters in itertools.product(string.ascii_lowercase, repeat=4)}
    return pairs, 26 ** 4 - len(four)


def main():
    failures = independent_places()
    print(f"hash: place independence, {failures} sets missed")

    short, four = short_keys()
    print(f"hash: keys of 1 to 3 letters or digits, {short} colliding; four lowercase letters, {four} colliding")
    failures += short + four

    for name, alphabet, length in SETS:
        count = len(alphabet) ** length
        pairs = collisions(alphabet, length)
        expected = count * (count - 1) / 2 / 2 ** 32
        print(f"hash: {count:,} keys of {name}, {pairs:,} colliding pairs (random 32-bit values: {expected:,.0f})")
        failures += pairs

    if failures:
        print(f"hash: FAIL, {failures} misses")
        return 1
    print("hash: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
