# Rule software

import argparse
import random
import sys
from collections import deque

from bytemodel import ROOT, key_hash, mix

BANKS = 8
ROWS = 256
SLOTS = 4
MAX_MOVES = 4


def path_hash(path):
    """Path hash of a key path, given as a list of keys (str or bytes, escapes as written)."""
    value = ROOT
    for key in path:
        value = mix(value, key_hash(key))
    return value


def split(hash_value):
    bank_a = hash_value & 7
    row_a = (hash_value >> 3) & 0xFF
    distance = (hash_value >> 11) & 7
    if distance == 0:
        distance = 1
    bank_b = bank_a ^ distance
    row_b = (((hash_value >> 3) & 0x1F) << 3) | ((hash_value >> 14) & 7)
    tag = (hash_value >> 8) & 0xFFFFFF
    return bank_a, row_a, bank_b, row_b, tag


def pack_slot(valid, action, tag):
    return (int(valid) << 31) | ((action & 0x7F) << 24) | (tag & 0xFFFFFF)


def pack_row(slots):
    """slots: up to four (valid, action, tag) tuples, slot 0 first."""
    value = 0
    for index, slot in enumerate(slots):
        if slot is not None:
            value |= pack_slot(*slot) << (32 * index)
    return value


def unpack_row(value):
    slots = []
    for index in range(SLOTS):
        word = (value >> (32 * index)) & 0xFFFFFFFF
        slots.append((word >> 31, (word >> 24) & 0x7F, word & 0xFFFFFF))
    return slots


def probe_row(value, tag):
    for index in range(SLOTS):
        word = (value >> (32 * index)) & 0xFFFFFFFF
        if word >> 31 and (word & 0xFFFFFF) == tag:
            return True, (word >> 24) & 0x7F
    return False, 0


def lookup(rows, hash_value):
    """rows[bank][row] is the 128-bit row; returns (hit, action) as the policy does."""
    bank_a, row_a, bank_b, row_b, tag = split(hash_value)
    hit_a, action_a = probe_row(rows[bank_a][row_a], tag)
    hit_b, action_b = probe_row(rows[bank_b][row_b], tag)
    if hit_a:
        return True, action_a
    if hit_b:
        return True, action_b
    return False, 0


class RuleTable:
    """Software image of the rule table with two-choice placement."""

    def __init__(self):
        self.slots = {}
        self.where = {}
        self.actions = {}
        self.failed = []
        self.dirty = set()

    def _free_slot(self, place):
        for index in range(SLOTS):
            if (place, index) not in self.slots:
                return index
        return None

    def _other(self, hash_value, place):
        bank_a, row_a, bank_b, row_b, _ = split(hash_value)
        return (bank_b, row_b) if place == (bank_a, row_a) else (bank_a, row_a)

    def _put(self, hash_value, place, index):
        self.slots[(place, index)] = hash_value
        self.where[hash_value] = (place, index)
        self.dirty.add(place)

    def _remove(self, hash_value):
        place, index = self.where.pop(hash_value)
        del self.slots[(place, index)]
        self.dirty.add(place)
        return place, index

    def insert(self, hash_value, action=1, path=None):
        if hash_value in self.where:
            self.actions[hash_value] = action
            self.dirty.add(self.where[hash_value][0])
            return True
        bank_a, row_a, bank_b, row_b, _ = split(hash_value)
        for place in ((bank_a, row_a), (bank_b, row_b)):
            index = self._free_slot(place)
            if index is not None:
                self.actions[hash_value] = action
                self._put(hash_value, place, index)
                return True

        # Search breadth first for a chain of moves that frees a slot
        queue = deque([((bank_a, row_a), []), ((bank_b, row_b), [])])
        seen = {(bank_a, row_a), (bank_b, row_b)}
        while queue:
            place, chain = queue.popleft()
            for index in range(SLOTS):
                resident = self.slots[(place, index)]
                target = self._other(resident, place)
                moves = chain + [(resident, target)]
                if self._free_slot(target) is not None:
                    freed = self._apply(moves)
                    self.actions[hash_value] = action
                    self._put(hash_value, *freed)
                    return True
                if len(moves) < MAX_MOVES and target not in seen:
                    seen.add(target)
                    queue.append((target, moves))
        self.failed.append(path if path is not None else hash_value)
        return False

    def _apply(self, moves):
        # Move the last resident first so that each move finds a free slot
        freed = None
        for resident, target in reversed(moves):
            freed = self._remove(resident)
            self._put(resident, target, self._free_slot(target))
        return freed

    def delete(self, hash_value):
        if hash_value not in self.where:
            return False
        self._remove(hash_value)
        del self.actions[hash_value]
        return True

    def row_value(self, place):
        value = 0
        for index in range(SLOTS):
            resident = self.slots.get((place, index))
            if resident is not None:
                tag = (resident >> 8) & 0xFFFFFF
                value |= pack_slot(1, self.actions[resident], tag) << (32 * index)
        return value

    def take_dirty(self):
        rows = sorted(self.dirty)
        self.dirty = set()
        return [(bank, row, self.row_value((bank, row))) for bank, row in rows]

    def rows(self):
        image = [[0] * ROWS for _ in range(BANKS)]
        for (place, _), _resident in self.slots.items():
            bank, row = place
            image[bank][row] = self.row_value(place)
        return image

    def placed(self):
        return len(self.where)


def random_path(generator):
    alphabet = "abcdefghijklmnopqrstuvwxyz_0123456789"
    depth = generator.randint(1, 4)
    return [
        "".join(generator.choice(alphabet) for _ in range(generator.randint(3, 12)))
        for _ in range(depth)
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Place rules in the two-choice rule table")
    parser.add_argument("--random", type=int, metavar="COUNT", help="load COUNT random rule paths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rule", action="append", default=[], metavar="A.B.C",
                        help="place the rule for a dotted key path and print its row")
    args = parser.parse_args(argv)
    table = RuleTable()
    if args.random:
        generator = random.Random(args.seed)
        seen = set()
        loaded = 0
        print(f"loading {args.random} random rule paths (seed {args.seed})", flush=True)
        while loaded < args.random:
            path = random_path(generator)
            hash_value = path_hash(path)
            if hash_value in seen:
                continue
            seen.add(hash_value)
            loaded += 1
            table.insert(hash_value, 1, ".".join(path))
            if loaded % 2048 == 0:
                print(f"  {loaded} loaded, {table.placed()} placed", flush=True)
        for path in table.failed[:10]:
            print(f"  not placed: {path}")
        if len(table.failed) > 10:
            print(f"  ... {len(table.failed) - 10} more")
        print(f"placed {table.placed()} of {loaded} rules ({100.0 * table.placed() / loaded:.1f}%), "
              f"{len(table.failed)} failed inserts")
    for text in args.rule:
        path = text.split(".")
        hash_value = path_hash(path)
        table.insert(hash_value, 1, text)
        bank_a, row_a, bank_b, row_b, tag = split(hash_value)
        print(f"{text}: hash {hash_value:08x} bank_a {bank_a} row_a {row_a} "
              f"bank_b {bank_b} row_b {row_b} tag {tag:06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
