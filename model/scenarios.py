# Bench run scenarios

import itertools
import random

from bench import random_stalls
from bytemodel import Classifier, breaks_rule, join_beats, key_hash, mix, split_beats
from rules import RuleTable, path_hash, random_path, split

# Register map
ID = 0x000
CORE_STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
RULE_DATA = 0x010
LANE_CFG = 0x100
LANE_STATUS = 0x110
ERR_STATUS = 0x114
RULE_CMD = 0x120
RULE_RDATA = 0x130
COUNTERS = 0x200

COUNTER_NAMES = ("documents", "beats", "keys", "redacted", "depth_errors")


def lane_cfg(enable, fill=0x2A, limit=64):
    return int(enable) | (fill << 8) | (limit << 16)


def counter_address(lane, counter, high=False):
    return COUNTERS + 0x40 * lane + 8 * counter + (4 if high else 0)


# JSON documents

WORDS = ("id name user email ssn card phone addr city zip country note items tags price qty "
         "meta type kind value data list owner group level score token secret key pin dob").split()


class JsonWriter:
    """Random JSON documents that record the key path of every key they hold."""

    def __init__(self, generator, keys, max_depth=4, pretty=False, max_members=4,
                 string_length=(0, 12), arrays=0.25, containers=0.35):
        self.random = generator
        self.keys = keys
        self.max_depth = max_depth
        self.pretty = pretty
        self.max_members = max_members
        self.string_length = string_length
        self.arrays = arrays
        self.containers = containers
        self.paths = []

    def space(self):
        if self.pretty and self.random.random() < 0.5:
            return self.random.choice([" ", "  ", "\n", "\t", "\r\n "])
        return ""

    def scalar(self):
        choice = self.random.random()
        if choice < 0.45:
            length = self.random.randint(*self.string_length)
            text = "".join(self.random.choice("abcdefghijklmnopqrstuvwxyz0123456789 -_.")
                           for _ in range(length))
            return '"' + text + '"'
        if choice < 0.8:
            return str(self.random.randint(-99999, 999999))
        if choice < 0.9:
            return self.random.choice(["true", "false", "null"])
        return f"{self.random.uniform(-1000, 1000):.3f}"

    def value(self, path, depth):
        if depth < self.max_depth and self.random.random() < self.containers:
            if self.random.random() < self.arrays:
                return self.array(path, depth)
            return self.object(path, depth)
        return self.scalar()

    def object(self, path, depth):
        members = []
        used = set()
        for _ in range(self.random.randint(1, self.max_members)):
            key = self.random.choice(self.keys)
            if key in used:
                continue
            used.add(key)
            self.paths.append(tuple(path) + (key,))
            members.append(self.space() + '"' + key + '"' + self.space() + ":" + self.space()
                           + self.value(path + [key], depth + 1))
        return "{" + ",".join(members) + self.space() + "}"

    def array(self, path, depth):
        items = [self.space() + self.value(path, depth + 1)
                 for _ in range(self.random.randint(0, self.max_members))]
        return "[" + ",".join(items) + self.space() + "]"

    def document(self):
        return self.object([], 0).encode()


SCALARS = ("1", "-12", "3.5e7", "true", "false", "null", "123456789012", "0")


def scalar_endings(lane, key="n"):
    """Scalar values of `key` ending at each kind of byte, with that byte at each position of a beat."""
    documents = []
    for index, ender in enumerate((",", "}", "]", " ", "\t", "\n", "\r", None)):
        for position in range(8):
            head = '{"' + key + '":' + SCALARS[(index + position + lane) % len(SCALARS)]
            if ender is None:
                text, at = head, len(head) - 1
            elif ender == ",":
                text, at = head + ',"id":5}', len(head)
            elif ender == "}":
                text, at = "[" + head + '},{"id":6}]', len(head) + 1
            elif ender == "]":
                # Malformed on purpose: the scalar ends at the CLOSE of the wrong kind
                text, at = "[" + head + ']},{"id":7}', len(head) + 1
            else:
                text, at = head + ender + (',"id":8}' if position % 2 else "}"), len(head)
            documents.append((" " * ((position - at) % 8) + text).encode())
    return documents


def aligned(head, tail, position):
    """`head` + `tail`, indented so that the first byte of `tail` lies at `position` of its beat."""
    return (" " * ((position - len(head)) % 8) + head + tail).encode()


def boundary_values():
    """Short redacted values and their edges placed at every byte position of a beat."""
    documents = []
    for position in range(8):
        # A scalar run that stops for one byte and starts again, with that byte at each position
        for stop in (" ", ","):
            documents.append(aligned('{"n":12', stop + '34,"id":5}', position))

        # Brackets inside a string of a redacted container, at each position
        for bracket in "}{][":
            documents.append(aligned('{"user":{"s":"', bracket + '"},"id":"x"}', position))

        # Small containers whose first CLOSE lies 1 to 7 bytes after their OPEN
        for inner in range(7):
            documents.append(aligned('{"a":', "[" + "1" * inner + '],"id":1}', position))
            if inner < 6:
                documents.append(aligned('{"a":', "[[" + "1" * inner + ']],"id":1}', position))
    return documents_to_beats(documents)


def cut_inside_values():
    """Documents cut off inside a redacted string or container, with 1 to 7 kept bytes in the tlast beat."""
    documents = []
    for kept in range(1, 8):
        documents.append(raw_beats([('{"ssn":"', 0xFF, False), ("abcdefg"[:kept], (1 << kept) - 1, True)]))
        documents.append(raw_beats([('{"a":[1,', 0xFF, False), ("2,[3,4]"[:kept], (1 << kept) - 1, True)]))
    return documents


def documents_to_beats(documents):
    return [split_beats(document) for document in documents]


def events_per_beat(beat_documents):
    classifier = Classifier()
    events = beats = 0
    for document in beat_documents:
        for data, keep, last in document:
            events += len(classifier.classify(data, keep, last, 0x2A, 64).events)
            beats += 1
    return events / max(beats, 1)


# APB script pieces

def wait_core_ready(bench):
    """Wait until the APB side sees the core out of reset."""
    yield ("until", lambda b: b.engine.apb.cir_sync[1] == 0 and b.engine.apb.cir_sync[0] == 0
           and b.engine.apb.reset_active is False)


def write_rows(rows, staging):
    """Load rule rows through RULE_DATA0..3 and RULE_CMD; staging mirrors RULE_DATAn."""
    for bank, row, value in rows:
        for word in range(4):
            part = (value >> (32 * word)) & 0xFFFFFFFF
            if staging[word] != part:
                yield ("write", RULE_DATA + 4 * word, part)
                staging[word] = part
        yield ("write", RULE_CMD, 1 | (bank << 8) | (row << 16))


def read_row(bank, row):
    yield ("write", RULE_CMD, (bank << 8) | (row << 16))
    words = []
    for word in range(4):
        result = yield ("read", RULE_RDATA + 4 * word)
        words.append(result[0] if result else 0)
    return words


def read_back(rows, errors, label="expected"):
    """Read each (bank, row, value) back and note every row that differs."""
    for bank, row, value in rows:
        words = yield from read_row(bank, row)
        got = sum(word << (32 * i) for i, word in enumerate(words))
        if got != value:
            errors.append(f"bank {bank} row {row} read back {got:#034x}, {label} {value:#034x}")


def read_counters(lanes=range(4), counters=range(5), high=False):
    values = {}
    for lane in lanes:
        for counter in counters:
            result = yield ("read", counter_address(lane, counter))
            values[(lane, counter)] = result[0] if result else None
            if high:
                yield ("read", counter_address(lane, counter, True))
    return values


def lanes_idle(bench):
    return all(lane.sts["idle"] for lane in bench.engine.core.lanes)


def sources_done(bench):
    return all(source.done() for source in bench.sources)


def lane_quiet(bench, lane):
    """The lane's source, input slices and lane are empty, so its configuration may change."""
    core = bench.engine.core
    slices = [core.in_edge[lane], core.in_channel[lane]]
    return (bench.sources[lane].done() and all(s is None or s.count == 0 for s in slices)
            and core.lanes[lane].idle())


def send_documents(lane, documents):
    def action(bench):
        bench.sources[lane].documents.extend(documents)
    return action


def stalls_on_every_lane(probability, burst):
    return [random_stalls(probability, burst) for _ in range(4)]


class Scenario:
    name = "base"
    description = ""
    seed = 1
    core_reset_cycles = 32
    apb_reset_cycles = 4
    source_flag = "go"
    reset_clears = ("go",)
    expect_byte_model = True

    def __init__(self, eco=False, event_queue_depth=16):
        self.eco = eco
        self.event_queue_depth = event_queue_depth
        self.random = random.Random(self.seed)
        self.documents = [[] for _ in range(4)]
        self.gaps = [0.0] * 4
        self.sinks = [None] * 4
        self.cfg = [lane_cfg(1) for _ in range(4)]
        self.table = RuleTable()
        self.notes = []
        self.marks = {}
        self.build()

    def build(self):
        pass

    def add_rule(self, path, action=1):
        self.table.insert(path_hash(path), action, ".".join(path))

    def prelude(self, bench, staging):
        yield from wait_core_ready(bench)
        for lane in range(4):
            if self.cfg[lane] != 0x00402A00:
                yield ("write", LANE_CFG + 4 * lane, self.cfg[lane])
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)
        yield ("set", "go")

    def epilogue(self, bench):
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        self.counter_values = yield from read_counters()
        yield ("read", ERR_STATUS)

    def check(self, bench):
        return []

    def mark(self, label):
        """Note the core and APB cycles over which a part of the run is played."""
        def action(bench):
            engine = bench.engine
            now = (engine.core_cycle, engine.apb_cycle)
            start = self.marks.pop(label, None)
            if start is None:
                self.marks[label] = now
            else:
                self.notes.append(f"{label}: core cycles {start[0]} to {now[0]}, "
                                  f"APB cycles {start[1]} to {now[1]}")
        return action

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        yield from self.prelude(bench, staging)
        yield from self.epilogue(bench)


def pick_rules(scenario, paths, count, actions=(1,)):
    """Add rules for `count` of the more common recorded key paths, chosen with the scenario's seed."""
    frequency = {}
    for path in paths:
        frequency[path] = frequency.get(path, 0) + 1
    ordered = sorted(frequency, key=lambda path: (-frequency[path], path))[: 3 * count]
    chosen = scenario.random.sample(ordered, min(count, len(ordered)))
    for path in chosen:
        scenario.add_rule(list(path), scenario.random.choice(actions))
    return chosen


def output_documents(sink):
    """The kept bytes of each document that a sink took."""
    documents = []
    beats = []
    for beat in sink.beats:
        beats.append(beat)
        if beat[2]:
            documents.append(join_beats(beats))
            beats = []
    return documents


def raw_beats(chunks):
    """Beats from (bytes, tkeep, tlast) chunks; short chunks are padded with 'Z' bytes."""
    beats = []
    for chunk, keep, last in chunks:
        if isinstance(chunk, str):
            chunk = chunk.encode()
        beats.append((int.from_bytes(chunk.ljust(8, b"Z"), "little"), keep, last))
    return beats


class Normal(Scenario):
    name = "normal"
    description = "mixed documents and rules on all lanes"
    seed = 11

    def build(self):
        keys = WORDS[:20]
        paths = []
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), keys, max_depth=4,
                                pretty=lane % 2 == 1, max_members=5)
            documents = [writer.document() for _ in range(30)]
            self.documents[lane] = documents_to_beats(documents)
            paths += writer.paths
            self.gaps[lane] = 0.1 * lane
        pick_rules(self, [p for p in paths if len(p) <= 2], 10, (1, 1, 1, 0x43, 0x42))
        fills = (0x2A, 0x58, 0x23, 0x00)
        self.cfg = [lane_cfg(1, fills[lane], 64) for lane in range(4)]
        self.sinks = [None, random_stalls(0.25, 3), None, random_stalls(0.5, 2)]


class Beats(Scenario):
    name = "beats"
    description = "keys split across beats, escapes and braces in strings, protocol errors"
    seed = 12

    def build(self):
        rules = [["ssn"], ["abcdefghijklmnopqrstu"], ['a\\"b'], ["caf\\u00e9"], ["café"],
                 ["back\\\\slash"], ["x{y}"], ["abcdef"], [""], ["outer", "in:ner"]]
        for path in rules:
            self.add_rule(path)
        self.add_rule(["keep"], 0x7E)

        # Keys at every alignment, spanning one to three beats
        aligned = []
        for offset in range(8):
            pad = " " * offset
            aligned.append(f'{pad}{{"ssn":"123-45-6789","id":{offset}}}'.encode())
            aligned.append(f'{{{pad}"abcdefghijklmnopqrstu"{pad}:{pad}"long key {offset}"}}'.encode())
            aligned.append(f'{pad}{{"keep":"visible","ssn" :\n {offset}{offset}}}'.encode())

        # Escapes and structural characters inside strings
        escaped = [
            b'{"a\\"b":"quoted key","ssn":"x"}',
            b'{"caf\\u00e9":"escaped","caf\xc3\xa9":"utf8","cafe":"plain"}',
            b'{"back\\\\slash":{"deep":[1,2,"}"]},"note":"\\\\"}',
            b'{"x{y}":"brace key","v":"{[}]:,","ssn":"a\\"}b"}',
            b'{"outer":{"in:ner":"colon key","in":"x\\\\"},"ssn":"\\u0041"}',
            b'{"note":"a \\"quoted\\" {string}: with, commas","ssn":["\\"", "]"]}',
        ]

        # Three key colons in one beat
        triple = [b'{"abcdef":"":"":1}', b'{"abcdef":"x","":"":"y"}']

        lanes = [[], [], [], []]
        for index, document in enumerate(aligned + escaped + triple):
            lanes[index % 4].append(split_beats(document))
            lanes[(index + 1) % 4].append(split_beats(document))

        # Beats that break the continuous aligned rule
        broken = [
            raw_beats([('{"ssn":"', 0xFF, False), ('12345678', 0x7F, False), ('9","id":', 0xFF, False),
                       ('1}', 0x03, True)]),
            raw_beats([('{"id":1,', 0xFF, False), ('"ssn":"x', 0xFF, False), ('"}  ZZZ', 0x05, True)]),
            raw_beats([('{"ssn":1', 0xFF, False), ('}', 0x00, True)]),
            raw_beats([('{"ssn":"', 0xFF, False), ('', 0x00, False), ('abc"}', 0x1F, True)]),
            raw_beats([('{"id":"a', 0xFF, False), ('Zb","ssn', 0xFE, False), ('":"q"}', 0x3F, True)]),
            raw_beats([('{"ssn":"', 0xFF, False), ('abcdefgh', 0xFF, False), ('"}', 0x03, True)]),
        ]
        for lane in range(4):
            lanes[lane].insert(3, broken[lane])
            lanes[lane].append(broken[(lane + 2) % 6])
            lanes[lane].append(broken[5])

        # Null bytes after the kept bytes of a tlast beat keep their value
        lanes[0].append(raw_beats([('{"ssn":"', 0xFF, False), ('a"}QRSTU', 0x07, True)]))
        self.documents = lanes
        self.sinks = [random_stalls(0.3, 2), None, random_stalls(0.2, 5), None]


def leaf_names(base="s"):
    """The shortest name for each value that bits 10:0 of a key hash can take for names `base` + suffix."""
    alphabet = "abcdefghijklmnopqrstuvwxyz0123456789"
    names = {}
    for length in range(4):
        for suffix in itertools.product(alphabet, repeat=length):
            name = base + "".join(suffix)
            names.setdefault(key_hash(name) & 0x7FF, name)
    return names


def packed_leaves(prefixes, taken, base="s"):
    """One leaf key for each path prefix, chosen so that up to four leaf rules share a table row.

    taken holds the bank and row bits of rows already packed, and each new group adds its own.
    """
    names = leaf_names(base)
    offsets = [(mix(path_hash(prefix), 0)) for prefix in prefixes]
    leaves = []
    index = 0
    while index < len(prefixes):
        # Probe a goes to bank and row bits 10:0 of the path hash, which is the offset plus the key hash
        targets = {(offsets[index] + low) & 0x7FF for low in names}
        group = 1
        while group < 4 and index + group < len(prefixes):
            common = targets & {(offsets[index + group] + low) & 0x7FF for low in names}
            if not common:
                break
            targets = common
            group += 1
        # Move on from rows that earlier groups filled, so that no group spills to its second choice
        free = targets - taken
        target = min(free or targets)
        taken.add(target)
        for member in range(index, index + group):
            leaves.append(names[(target - offsets[member]) & 0x7FF])
        index += group
    return leaves


STACK_NOISE = ("{}", "[]", "[{},{}]", "[[],{}]", '{"e":{}}', '[[[[{"x":1}]]]]', '[{"x":[{}]},{}]',
               '[{},[],{},[]]')


class DeepWriter:
    """Documents nested 20 to 60 levels down a spine of "p" keys, with one leaf key at every level.

    The spine and one "q" branch off it have a rule at every level, so a key hits only when its
    whole parent path is right. Other "q" subtrees reuse the same stack entries with other paths.
    """

    def __init__(self, generator, spine_leaves, branch_level, branch_leaves):
        self.random = generator
        self.spine_leaves = spine_leaves
        self.branch_level = branch_level
        self.branch_leaves = branch_leaves

    def scalar(self):
        return self.random.choice(("1", "-23", "true", "null", '"x"', "4.5", '"abcdefghij"', "false"))

    def node(self, levels, leaf_names, level, split_levels):
        generator = self.random
        leaf = leaf_names[level]
        members = []
        if generator.random() < 0.75:
            members.append(f'"{leaf}":{self.scalar()}')
        if generator.random() < 0.5:
            members.append('"e":' + generator.choice(STACK_NOISE))
        if level + 1 < levels:
            children = ["p"]
            if level in split_levels:
                children.insert(generator.randint(0, 1), "q")
            for key in children:
                if key == "q":
                    names = self.branch_leaves if level == self.branch_level else ["t"] * 64
                    depth = generator.randint(level + 4, levels)
                    members.append('"q":' + self.node(depth - level - 1, names, 0, ()))
                else:
                    members.append('"p":' + self.node(levels, leaf_names, level + 1, split_levels))
        if generator.random() < 0.45:
            members.append(f'"{leaf}":{self.scalar()}')
        return "{" + ",".join(members) + "}"

    def document(self, levels):
        split_levels = (self.branch_level, self.random.randint(10, levels - 5))
        return self.node(levels, self.spine_leaves, 0, split_levels).encode()


class Loops(Scenario):
    name = "loops"
    description = "CLOSE then KEY, deep sibling subtrees, a missing and an extra '}', stacks 60 deep"
    seed = 13
    spine_levels = 57
    branch_level = 6

    def build(self):
        chain = ["a", "b", "c", "d", "e", "f", "g"]
        for top in ("s1", "s3"):
            self.add_rule([top] + chain[:6] + ["secret"])
        self.add_rule(["s2"] + chain[:3] + ["secret"])
        self.add_rule(["ssn"])
        self.add_rule(["r", "x"])
        self.add_rule(["r", "y", "z"])

        def nest(keys, leaf):
            text = leaf
            for key in reversed(keys):
                text = '{"' + key + '":' + text + "}"
            return text

        siblings = []
        for variant in range(3):
            members = []
            for top in ("s1", "s2", "s3"):
                inner = nest(chain[:6], '{"secret":"%s-%d","open":%d}' % (top, variant, variant))
                members.append('"%s":%s' % (top, inner))
            siblings.append(("{" + ",".join(members) + "}").encode())
        siblings.append(('{"s1":' + nest(chain[:6], '{"secret":1}') + ',"s2":'
                         + nest(chain[:3], '{"secret":[1,{"secret":2}]}') + ',"s3":{"a":'
                         + nest(chain[1:6], '{"secret":"x"}') + '}}').encode())

        close_then_key = [
            b'{"r":{"x":1},"ssn":2}',
            b'{"r":{"y":{"z":[1]},"x":"v"},"r2":{"y":{"z":3}}}',
            b'{"q":[{"a":1},{"b":{}}],"r":{"x":{"x":1}},"ssn":{}}',
            b'{"r":{"x":[[],[{}]],"y":{"w":{},"z":"t"}},"ssn":"e"}',
        ]
        short = [b'{"a":{"b":1}', b'{"ssn":"after short"}']
        extra = [b'{"a":1}}', b'{"ssn":"after extra"}', b'{"a":1}},"ssn":"root again"}']
        generator = random.Random(self.seed)
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), ["r", "x", "y", "z", "ssn", "a", "b"],
                                max_depth=9, max_members=3, containers=0.6, pretty=lane == 2)
            documents = siblings + close_then_key + short + extra
            documents += [writer.document() for _ in range(12)]
            generator.shuffle(documents)
            documents += short + extra
            self.documents[lane] = documents_to_beats(documents)

        # Stacks far deeper than the flop cache, sent once their rules are loaded
        spine = [["p"] * level for level in range(self.spine_levels)]
        branch = [["p"] * self.branch_level + ["q"] + ["p"] * level
                  for level in range(self.spine_levels - self.branch_level - 1)]
        packed_rows = set()
        spine_leaves = packed_leaves(spine, packed_rows)
        branch_leaves = packed_leaves(branch, packed_rows)
        self.deep_rules = [prefix + [leaf] for prefix, leaf in zip(spine + branch, spine_leaves + branch_leaves)]
        self.deep_documents = []
        for lane in range(4):
            writer = DeepWriter(random.Random(self.seed * 1000 + lane), spine_leaves, self.branch_level,
                                branch_leaves)
            levels = [20, self.spine_levels, 33, 47, self.spine_levels, 26]
            documents = [writer.document(levels[(index + lane) % len(levels)]) for index in range(6)]
            self.deep_documents.append(documents_to_beats(documents))
        self.sinks = [random_stalls(0.2, 3), None, random_stalls(0.4, 2), random_stalls(0.1, 8)]

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        yield from self.prelude(bench, staging)

        # Load the deep rules while the first documents stream
        for path in self.deep_rules:
            self.add_rule(path)
        yield from write_rows(self.table.take_dirty(), staging)
        for lane in range(4):
            yield ("call", send_documents(lane, self.deep_documents[lane]))
        yield from self.epilogue(bench)

    def epilogue(self, bench):
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        result = yield ("read", ERR_STATUS)
        self.notes.append(f"ERR_STATUS after traffic: {result[0]:#05x}")
        yield ("write", ERR_STATUS, 0xF00)
        result = yield ("read", ERR_STATUS)
        self.notes.append(f"ERR_STATUS after clearing malformed bits: {result[0]:#05x}")
        yield from read_counters(counters=(0, 2, 3))


class Blanking(Scenario):
    name = "blanking"
    description = "subtree blanking, long values and documents, keys cut off, scalar ends"
    seed = 14

    def build(self):
        for path in (["user"], ["user", "ssn"], ["ssn"], ["blob"], ["list"], ["card"], ["a"], ["n"]):
            self.add_rule(path)
        generator = random.Random(self.seed)

        def text(length):
            return "".join(generator.choice("abcdefghijklmnopqrstuvwxyz {}[]:,") for _ in range(length))

        subtree = [
            b'{"user":{"name":"x","ssn":"1","tags":["a",{"b":[1,2]}],"s":"}]"},"id":7}',
            b'{"user" : [ {"ssn":{"x":1}}, "}", 3 ] , "user":{"user":{}} ,"id":8}',
            b'{"list":[[1,[2,[3]]],{"a":[]}],"n":-12.5e3,"card":true,"z":null}',
            b'{"n": 12 34 ,"card":false}',
            b'{"ssn":,"id":1,"a":}',
            b'{"ssn":"x" "y","a":{"n":{}}}',
        ]
        long_values = [
            ('{"blob":"' + text(1500).replace('"', "") + '","id":1,"ssn":"tail"}').encode(),
            ('{"list":[' + ",".join(str(i) for i in range(400)) + '],"ssn":"tail"}').encode(),
            ('{"user":{"pad":"' + "p" * 1100 + '","ssn":"inner"},"ssn":"tail"}').encode(),
        ]
        writer = JsonWriter(random.Random(self.seed * 100), ["user", "ssn", "card", "id", "name", "x"],
                            max_depth=5, max_members=6, string_length=(10, 60))
        long_documents = []
        for _ in range(3):
            parts = [writer.document().decode()[1:-1] for _ in range(20)]
            long_documents.append(("{" + ",".join(p for p in parts if p) + "}").encode())
        cut = [b'{"ssn":', b'{"ssn":"123"}', b'{"a":', b'{"ssn":"123"}', b'{"user": ', b'{"a":[1,{"n":"x"}]}']
        for lane in range(4):
            documents = subtree + cut + long_values[lane % 3:] + long_documents[lane % 3:lane % 3 + 2] + cut
            generator.shuffle(documents)
            self.documents[lane] = documents_to_beats(documents + scalar_endings(lane) + cut)
            self.documents[lane] += boundary_values() + cut_inside_values()
        fills = (0x2A, 0x20, 0x7B, 0x22)
        self.cfg = [lane_cfg(1, fills[lane], 64) for lane in range(4)]
        self.sinks = stalls_on_every_lane(0.15, 4)


def depth_probe(limit, top, variant, position):
    """A document `top` levels deep whose overflow byte, if any, lies at `position` of its beat.

    Arrays carry the document to the last five levels without changing the path, and objects with
    keys and redacted values fill those levels, so keys sit just below, at and above the limit.
    """
    objects = min(top, 5)
    scalars = ("1", '"v"', "true", "-7", "null")
    text = ""
    for level in range(objects):
        descend = "k" if variant % 2 and level == objects - 2 else "a"
        text += '{"k":' + scalars[(level + variant) % 5] + ',"ssn":' + scalars[(level + variant + 2) % 5]
        text += ',"' + descend + '":' if level < objects - 1 else ""
    for level in reversed(range(objects)):
        text += ',"ssn":%d}' % level if (level + variant) % 3 else "}"
    text = "[" * (top - objects) + text + "]" * (top - objects)
    opens = [index for index, byte in enumerate(text) if byte in "{["]
    at = opens[limit] if top > limit else 0
    return " " * ((position - at) % 8) + text


class Depth(Scenario):
    name = "depth"
    description = ("nesting at, one above and far above the depth limit, a sweep of limits on every lane, "
                   "a limit changed in mid-document")
    seed = 15
    limits = (3, 1, 8, 256)
    sweep = (1, 2, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 100, 255, 256)
    # Second to fifth beats of a rebase for the ECO: scalars and a string past a limit of 3,
    # with no beat rising by the limit, so that only the carried headroom finds the overflow byte
    REBASE_PLAIN = ']]],"n":[[1,2,3,[[7,"x",8]]]]'

    def build(self):
        for path in (["k"], ["a", "k"], ["a", "a", "k"], ["a", "a", "a", "k"], ["ssn"]):
            self.add_rule(path)
        for depth in range(1, 5):
            self.add_rule(["a"] * depth + ["ssn"])
        self.add_rule(["a"] * 4 + ["k"])

        def nest(depth, leaf='{"k":"v","ssn":"s"}'):
            return '{"a":' * (depth - 1) + leaf + "}" * (depth - 1)

        for lane, limit in enumerate(self.limits):
            documents = []
            for depth in sorted({1, max(limit - 1, 1), limit, limit + 1, limit + 2}):
                documents.append(nest(depth).encode())
            documents.append(('{"a":' + "[" * (limit + 30) + '{"k":1}' + "]" * (limit + 30)
                              + ',"k":2,"ssn":"after"}').encode())
            documents.append(('{"a":{"a":[[{"k":[[[{"k":"v"}]]]}]]},"k":"x","ssn":{"k":1}}').encode())
            documents.append(b'{"ssn":"next document"}')
            self.documents[lane] = documents_to_beats(documents)
        deep = 300
        self.documents[3] += documents_to_beats([
            ('{"a":' * 255 + '{"k":"at limit"}' + "}" * 255).encode(),
            ('[' * deep + "]" * deep).encode(),
            ('{"a":' * 254 + '{"k":[[[1]]]}' + "}" * 254 + ',"ssn":"x"}').encode()[:-2] + b"}",
            b'{"k":"after deep"}',
        ])
        self.cfg = [lane_cfg(1, 0x2A, limit) for limit in self.limits]

        # ECO only, on lane 1 at limit 1: commas inside a string and between elements past the
        # overflow byte, each filling a beat, and a redacted array 600 levels deep, past B3's
        # 9-bit nesting count (design review E3, E4)
        if self.eco:
            self.documents[1] += documents_to_beats([
                '{"k":[",,,,,,,,,",[],,,,,,,,,,,,,[],"x\\",",1]}',
                '{"ssn":' + "[" * 600 + "]" * 600 + "}",
                '{"ssn":"after the deep array"}'])

            # Sent at the end with lane 1's sink held, at limit 4. Of the 39 keys before the
            # overflow byte, those of the first beats leave and 32 fill the result table; the
            # keys past the overflow byte take their results in the lane and wait for room in it
            # like any key.
            self.sink_held = False
            self.sinks[1] = lambda cycle, generator: not self.sink_held
            self.full_past_overflow = 0
            before = ",".join(f'"f{index}":{index}' for index in range(38))
            after = ",".join(f'"g{index}":{index}' for index in range(20))
            self.held_documents = documents_to_beats([
                "{" + before + ',"z":[[[[{' + after + "}]]]]}",
                '{"ssn":"after the held document"}'])

            # Sent last on all four lanes at limit 1. Each lane's 30 keys before the overflow byte
            # probe banks 0 and 1 on a bank-0 row of its own, so no read is shared, the policy
            # falls behind and the request FIFO fills. The keys past the overflow byte must not
            # wait for it.
            generator = random.Random(self.seed)
            rows = {}
            while len(rows) < 4 or min(len(keys) for keys in rows.values()) < 30:
                key = "".join(generator.choice("abcdefghijklmnopqrstuvwxyz") for _ in range(generator.randint(2, 6)))
                bank_a, row_a, bank_b, _, _ = split(path_hash([key]))
                if bank_a == 0 and bank_b == 1 and (row_a in rows or len(rows) < 4):
                    keys = rows.setdefault(row_a, [])
                    if key not in keys:
                        keys.append(key)
            inner = ",".join(f'"g{index}":{index}' for index in range(12))
            self.crowded_documents = []
            for keys in rows.values():
                members = ",".join(f'"{key}":1' for key in keys[:30])
                self.crowded_documents.append(documents_to_beats([
                    "{" + members + ',"z":[{' + inner + "}]}",
                    '{"ssn":"after the crowded document"}']))

        # Extra CLOSEs in the second beat rebase the depth that lane 0 carried out of the first
        # beat, and the redacted value after them passes the limit of 3 in its second beat. Each
        # beat stays below the limit on its own, so only the carried depth finds the overflow byte.
        for opening in ("[1,2,3,4", "[[1,2,34"):
            self.documents[0] += documents_to_beats([opening + ']]],"ssn":[[    [[[[    ]]]]]]'])

        # ECO only: the same rebase, with a plain key whose scalars and string lie past the
        # limit in the fourth beat. The ECO blanks structure nowhere and redacts the value
        # above in any case, so only scalars and strings show where the overflow byte is.
        if self.eco:
            for opening in ("[1,2,3,4", "[[1,2,34"):
                self.documents[0] += documents_to_beats([opening + self.REBASE_PLAIN])

        # Limit sweep: each lane takes every limit once, with the overflow byte at every position
        self.phases = []
        for phase in range(len(self.sweep)):
            settings = []
            for lane in range(4):
                limit = self.sweep[(phase + 4 * lane) % len(self.sweep)]
                fill = 0x80 + 0x10 * lane + phase
                documents = []
                for variant, top in enumerate((limit, limit + 1, limit + 3)):
                    position = (3 * phase + variant + 2 * lane) % 8
                    documents.append(depth_probe(limit, top, variant + phase, position).encode())
                documents.append(b'{"ssn":"clean","a":{"k":1}}')
                settings.append((lane_cfg(1, fill, limit), documents_to_beats(documents)))
            self.phases.append(settings)

        # Finish a document begun with a beat of spaces, then send three more, for each pair of
        # limits (before, after the change). The first beat's limit holds to the document's end.
        self.spaces = raw_beats([(" " * 8, 0xFF, False)])[0]
        self.limit_change_documents = {
            (4, 1): documents_to_beats([
                '{"ssn":"m1","b":{"k":"x","id":"z"},"a":{"ssn":"y"}}',
                '{"id":"n1","ssn":"n2","k":"n3"}',
                '{"a":{"ssn":"o1"},"ssn":"o2"}',
                '{"ssn":"own"}']),
            (1, 4): documents_to_beats([
                '{"ssn":"m1","b":{"k":"x","id":"z"},"a":{"ssn":"y"},"k":"w"}',
                '{"id":"n1","ssn":"n2","k":"n3"}',
                '{"a":{"a":{"ssn":"o1"}},"b":{"k":"o2"}}',
                '{"ssn":"own"}']),
        }

        # Overflow in a beat with no key, sent to an idle lane
        self.idle_document = raw_beats([('{"ssn":"', 0xFF, False), ('x","k":[', 0xFF, False),
                                        ('[[[[[[[[', 0xFF, False), (']]]]]]]]', 0xFF, False),
                                        ('],"ssn":1', 0xFF, False), ('}', 0x01, True)])

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        yield from self.prelude(bench, staging)
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        result = yield ("read", ERR_STATUS)
        self.notes.append(f"ERR_STATUS after traffic: {result[0]:#05x}")
        yield from read_counters(counters=(4,))

        # Change a limit the documented way, then try while enabled
        result = yield ("write", LANE_CFG + 4, lane_cfg(1, 0x2A, 2))
        self.notes.append(f"limit change while enabled: PSLVERR {result[1]}")
        yield ("write", LANE_CFG + 4, lane_cfg(0, 0x2A, 1))
        yield ("read", LANE_STATUS)
        result = yield ("write", LANE_CFG + 4, lane_cfg(1, 0x2A, 2))
        self.notes.append(f"limit change while disabled and idle: PSLVERR {result[1]}")
        result = yield ("write", LANE_CFG, lane_cfg(0, 0x2A, 0))
        self.notes.append(f"limit 0: PSLVERR {result[1]}")
        result = yield ("write", LANE_CFG, lane_cfg(0, 0x2A, 257))
        self.notes.append(f"limit 257: PSLVERR {result[1]}")
        yield ("write", ERR_STATUS, 0xFFF)

        # Overflow with the lane idle, in a beat that holds no key
        def send_idle(b):
            source = b.sources[0]
            source.documents.append(self.idle_document)
            source.documents.append(split_beats(b'{"ssn":"after idle overflow"}'))
        yield ("call", send_idle)
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        result = yield ("read", ERR_STATUS)
        self.notes.append(f"ERR_STATUS after idle overflow: {result[0]:#05x}")
        yield from read_counters(lanes=(0,), counters=(0, 4))

        # Sweep the limits; each lane is reconfigured as soon as it has drained
        current = [lane_cfg(1, 0x2A, 3), lane_cfg(1, 0x2A, 2), lane_cfg(1, 0x2A, 8), lane_cfg(1, 0x2A, 256)]
        rejected = 0
        pending = [[settings[lane] for settings in self.phases] for lane in range(4)]
        chosen = []

        def next_lane(b):
            chosen[:] = [lane for lane in range(4) if pending[lane] and lane_quiet(b, lane)][:1]
            return bool(chosen)

        while any(pending):
            yield ("until", next_lane)
            lane = chosen[0]
            cfg, documents = pending[lane].pop(0)
            result = yield ("write", LANE_CFG + 4 * lane, current[lane] & ~1)
            rejected += result[1]
            result = yield ("write", LANE_CFG + 4 * lane, cfg)
            rejected += result[1]
            current[lane] = cfg
            yield ("call", send_documents(lane, documents))
        self.notes.append(f"limit sweep: {len(self.phases)} limits on each lane, {rejected} writes rejected")
        self.sweep_rejected = rejected
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        result = yield ("read", ERR_STATUS)
        self.notes.append(f"ERR_STATUS after the sweep: {result[0]:#05x}")
        yield from read_counters(counters=(0, 2, 3, 4))
        yield ("write", ERR_STATUS, 0xFFF)

        # Change the limit in mid-document, after a first beat of spaces, with the lane disabled
        # and seen idle. Lanes 0 and 1 go from 4 to 1 and lanes 2 and 3 from 1 to 4, then the
        # other way round.
        self.limit_change_rejected = 0
        for phase in range(2):
            label = f"depth limit change in mid-document, phase {phase}"
            limits = [(4, 1) if (lane < 2) == (phase == 0) else (1, 4) for lane in range(4)]
            yield ("until", lambda b: all(lane_quiet(b, lane) for lane in range(4)))
            yield ("call", self.mark(label))
            for lane in range(4):
                yield ("write", LANE_CFG + 4 * lane, current[lane] & ~1)
                current[lane] = lane_cfg(1, 0x2A, limits[lane][0])
                yield ("write", LANE_CFG + 4 * lane, current[lane])
            for lane in range(4):
                yield ("call", send_documents(lane, [[self.spaces]]))
            yield ("until", lambda b: all(lane_quiet(b, lane) for lane in range(4)))
            for lane in range(4):
                yield ("write", LANE_CFG + 4 * lane, current[lane] & ~1)
            result = yield ("read", LANE_STATUS)
            self.notes.append(f"{label}: LANE_STATUS {result[0]:#x} after the first beat")
            for lane in range(4):
                current[lane] = lane_cfg(1, 0x2A, limits[lane][1])
                result = yield ("write", LANE_CFG + 4 * lane, current[lane])
                self.limit_change_rejected += result[1]
                yield ("call", send_documents(lane, self.limit_change_documents[limits[lane]]))
            yield ("until", lambda b: sources_done(b) and lanes_idle(b))
            yield ("call", self.mark(label))
            result = yield ("read", ERR_STATUS)
            self.notes.append(f"{label}: ERR_STATUS {result[0]:#05x}")
            yield from read_counters(counters=(2, 3, 4))
            yield ("write", ERR_STATUS, 0xFFF)

        # Change lane 3's limit in mid-document, then let the next document follow the end of
        # the first with no gap in the blanker. The first document's last key holds its tail
        # until the result comes back, so the next document's beats wait right behind it. Its
        # extra CLOSEs in the second beat rebase the depth against the new limit.
        # In the ECO the redacted value shows no overflow byte, so the ECO runs the pair
        # again with scalars and a string past the limit.
        second = '[1,2,3,4]]],"ssn":[[    [[[[    ]]]]]]'
        pairs = [(8, 3, second, ""), (3, 8, second, "")]
        if self.eco:
            pairs += [(8, 3, "[1,2,3,4" + self.REBASE_PLAIN, ", scalars past the limit"),
                      (3, 8, "[1,2,3,4" + self.REBASE_PLAIN, ", scalars past the limit")]
        for before, after, second, suffix in pairs:
            label = f"lane 3 limit {before} to {after} with the next document right behind{suffix}"
            yield ("until", lambda b: lane_quiet(b, 3))
            yield ("call", self.mark(label))
            yield ("write", LANE_CFG + 12, current[3] & ~1)
            current[3] = lane_cfg(1, 0x2A, before)
            yield ("write", LANE_CFG + 12, current[3])
            yield ("call", send_documents(3, [[self.spaces]]))
            yield ("until", lambda b: lane_quiet(b, 3))
            yield ("write", LANE_CFG + 12, current[3] & ~1)
            current[3] = lane_cfg(1, 0x2A, after)
            result = yield ("write", LANE_CFG + 12, current[3])
            self.limit_change_rejected += result[1]
            yield ("call", send_documents(3, documents_to_beats([
                '{"id":1,"ssn":"tail"}',
                second,
                '{"ssn":"after"}'])))
            yield ("until", lambda b: sources_done(b) and lanes_idle(b))
            yield ("call", self.mark(label))
            yield ("write", ERR_STATUS, 0xFFF)

        # ECO only: keys past the overflow byte while the result table is full
        if self.eco:
            label = "keys past the overflow with the result table full"
            yield ("until", lambda b: lane_quiet(b, 1))
            yield ("call", self.mark(label))
            yield ("call", lambda b: setattr(self, "sink_held", True))
            yield ("call", send_documents(1, self.held_documents))
            yield ("until", self.hold_sample(60))
            yield ("call", lambda b: setattr(self, "sink_held", False))
            yield ("until", lambda b: sources_done(b) and lanes_idle(b))
            yield ("call", self.mark(label))

            label = "keys past the overflow with the request FIFO full"
            yield ("until", lambda b: all(lane_quiet(b, lane) for lane in range(4)))
            yield ("call", self.mark(label))
            for lane in range(4):
                yield ("write", LANE_CFG + 4 * lane, current[lane] & ~1)
                current[lane] = lane_cfg(1, 0x2A, 1)
                yield ("write", LANE_CFG + 4 * lane, current[lane])
            for lane in range(4):
                yield ("call", send_documents(lane, self.crowded_documents[lane]))
            yield ("until", lambda b: sources_done(b) and lanes_idle(b))
            yield ("call", self.mark(label))

    def hold_sample(self, cycles):
        """Count APB cycles in which lane 1's result table is full past the overflow byte."""
        left = [cycles]

        def sample(bench):
            lane = bench.engine.core.lanes[1]
            self.full_past_overflow += lane.tracker.overflow and lane.outstanding == 32
            left[0] -= 1
            return left[0] == 0
        return sample

    def check(self, bench):
        errors = []
        if self.eco:
            self.notes.append(f"result table full past the overflow byte in {self.full_past_overflow} APB cycles")
            if not self.full_past_overflow:
                errors.append("the held document never filled the result table past the overflow byte")
            local = {name: sum(lane.local_results[name] for lane in bench.engine.core.lanes)
                     for name in ("written", "beside_lkr", "past_full_fifo")}
            self.notes.append(f"local results: {local['written']} written, {local['beside_lkr']} beside "
                              f"an lkr write, {local['past_full_fifo']} past a full request FIFO")
            if not local["beside_lkr"]:
                errors.append("no local result was written beside an lkr write")
            if not local["past_full_fifo"]:
                errors.append("no local result was written while the request FIFO was full")
        if self.sweep_rejected:
            errors.append(f"{self.sweep_rejected} LANE_CFG writes of the sweep rejected")
        if self.limit_change_rejected:
            errors.append(f"{self.limit_change_rejected} LANE_CFG writes of the mid-document limit change rejected")
        return errors


def keys_on_banks(bank_a, bank_b, count, prefix):
    keys = []
    index = 0
    while len(keys) < count:
        key = f"{prefix}{index}"
        index += 1
        a, _, b, _, _ = split(path_hash([key]))
        if a == bank_a and b == bank_b:
            keys.append(key)
    return keys


class Banks(Scenario):
    name = "banks"
    description = "all four lanes on one bank, key-dense traffic on all four lanes"
    seed = 16

    def build(self):
        one_bank = keys_on_banks(0, 1, 24, "k")
        spread_keys = [f"w{i}" for i in range(40)]
        generator = random.Random(self.seed)
        for key in one_bank[::3] + spread_keys[::5]:
            self.add_rule([key])

        def dense(keys, members):
            body = ",".join(f'"{generator.choice(keys)}":{generator.randint(0, 9)}' for _ in range(members))
            return ("{" + body + "}").encode()

        shared = [dense(one_bank, 40) for _ in range(3)]
        for lane in range(4):
            documents = []
            documents += shared
            documents += [dense(one_bank, 30) for _ in range(5)]
            documents += [dense(spread_keys, 30) for _ in range(8)]
            documents += shared
            self.documents[lane] = documents_to_beats(documents)
        self.notes.append("one-bank keys: " + " ".join(one_bank[:8]) + " ...")
        self.sinks = stalls_on_every_lane(0.3, 3)


class Stalls(Scenario):
    name = "stalls"
    description = "random downstream stalls and upstream gaps"
    seed = 17

    def build(self):
        keys = WORDS[:16]
        paths = []
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), keys, max_depth=5, max_members=5,
                                pretty=lane == 3)
            documents = [writer.document() for _ in range(26)]
            if lane == 2:
                # Long keyless values let the delay line fill while the sink stalls
                for index in range(2, 26, 3):
                    documents.insert(index, ('{"note":"' + "n" * 900 + '","id":1}').encode())
            self.documents[lane] = documents_to_beats(documents)
            paths += writer.paths
        pick_rules(self, [p for p in paths if len(p) <= 2], 8)
        self.gaps = [0.0, 0.6, 0.0, 0.3]
        self.sinks = [random_stalls(0.3), random_stalls(0.05, 40), self.long_stall(),
                      random_stalls(0.5, 3)]

    @staticmethod
    def long_stall():
        # Hold tready low long enough to fill the delay line
        def pattern(cycle, generator):
            return not (1000 <= cycle % 1600 < 1400)
        return pattern


class Rules(Scenario):
    name = "rules"
    description = "rule writes during traffic, a rule deleted, read-back, a lookup meeting a write"
    seed = 18
    expect_byte_model = False
    random_rules = 8192
    random_rows = 6

    def build(self):
        generator = random.Random(1)
        self.program = RuleTable()
        seen = set()
        while len(seen) < self.random_rules:
            path = random_path(generator)
            hash_value = path_hash(path)
            if hash_value in seen:
                continue
            seen.add(hash_value)
            self.program.insert(hash_value, 1, ".".join(path))
        self.notes.append(f"rule program: {self.program.placed()} of {self.random_rules} random paths placed, "
                          f"{len(self.program.failed)} failed inserts")
        image = self.program.rows()
        filled = [(bank, row, image[bank][row]) for bank in range(8) for row in range(256)
                  if image[bank][row]]
        self.random_subset = filled[:: max(1, len(filled) // self.random_rows)][: self.random_rows]

        self.add_rule(["ssn"])
        self.add_rule(["card"])
        self.add_rule(["user", "pin"])
        self.late_rules = [["token"], ["user", "email"]]
        generator = random.Random(self.seed)
        keys = ["ssn", "card", "token", "user", "pin", "email", "id", "note"]
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), keys, max_depth=3, max_members=4,
                                string_length=(1, 6), containers=0.2)
            documents = []
            for index in range(40):
                documents.append(writer.document())
                if index % 3 == 0:
                    documents.append(b'{"token":"t","card":' + str(index).encode() + b'}')
            self.dense_start = len(documents)
            for index in range(60):
                cards = ",".join(f'"card":{generator.randint(0, 99)}' for _ in range(8))
                documents.append(("{" + cards + "}").encode())
            self.documents[lane] = documents_to_beats(documents)
        self.late_documents = []
        for lane in range(4):
            documents = []
            for index in range(70):
                members = [f'"{generator.choice(keys)}":{generator.randint(0, 99)}' for _ in range(6)]
                documents.append(("{" + ",".join(members) + "}").encode())
            self.late_documents.append(documents_to_beats(documents))
        self.read_back_errors = []
        self.sinks = [random_stalls(0.3, 2), random_stalls(0.1, 6), None, random_stalls(0.5, 1)]

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        yield from wait_core_ready(bench)
        for lane in range(4):
            yield ("write", LANE_CFG + 4 * lane, lane_cfg(1))
        rows = self.table.take_dirty()
        yield from write_rows(rows + self.random_subset, staging)
        yield ("set", "go")

        # Add rules while traffic runs
        for path in self.late_rules:
            self.add_rule(path)
            rows = self.table.take_dirty()
            yield from write_rows(rows, staging)
            yield ("idle", 20)

        # Delete a rule by rewriting its row while every lane streams its key
        yield ("until", lambda b: all(source.document >= self.dense_start + 2 for source in b.sources))
        card = path_hash(["card"])
        self.table.delete(card)
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)
        yield ("idle", 30)
        self.add_rule(["card"], 0x41)
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)
        yield ("idle", 10)
        self.table.delete(card)
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)

        # Read back a row and a random-rule row
        self.add_rule(["card"])
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)
        bank, row = self.table.where[card][0]
        words = yield from read_row(bank, row)
        expected = self.table.row_value((bank, row))
        got = sum(word << (32 * i) for i, word in enumerate(words))
        self.notes.append(f"read-back of bank {bank} row {row}: {'matches' if got == expected else 'DIFFERS'}")
        bank, row, value = self.random_subset[0]
        words = yield from read_row(bank, row)
        got = sum(word << (32 * i) for i, word in enumerate(words))
        self.notes.append(f"read-back of random rule row {bank}/{row}: {'matches' if got == value else 'DIFFERS'}")

        # Random rows on every bank, each beside its complement at the complement row, under traffic
        generator = random.Random(self.seed * 7)
        used = {place for place, _ in self.table.slots} | {(b, r) for b, r, _ in self.random_subset}
        random_rows = []
        for bank in range(8):
            row = generator.randrange(256)
            while (bank, row) in used or (bank, row ^ 0xFF) in used:
                row = generator.randrange(256)
            value = generator.getrandbits(128)
            random_rows += [(bank, row, value), (bank, row ^ 0xFF, value ^ ((1 << 128) - 1))]

        # Rows one address bit away from a base row on every bank, written after the base row.
        # A stuck address bit lands one of these writes on the base row, so reading it back
        # finds the fault.
        used |= {(bank, row) for bank, row, _ in random_rows}
        walking = []
        for bank in range(8):
            base = generator.randrange(256)
            while any((bank, base ^ mask) in used for mask in (0, 1, 2, 4, 8, 16, 32, 64, 128)):
                base = generator.randrange(256)
            walking.append((bank, base, generator.getrandbits(128)))
            walking += [(bank, base ^ (1 << bit), generator.getrandbits(128)) for bit in range(8)]
        bases = walking[::9]

        for lane in range(4):
            yield ("call", send_documents(lane, self.late_documents[lane]))
        yield from write_rows(random_rows + walking, staging)
        own_rows = [(bank, row, self.table.row_value((bank, row)))
                    for bank, row in sorted({place for place, _ in self.table.slots})]
        yield from read_back(random_rows + bases + own_rows, self.read_back_errors, "wrote")
        self.notes.append(f"read-back of {len(random_rows)} random rows, {len(bases)} base rows and "
                          f"{len(own_rows)} rule rows: {len(self.read_back_errors)} differ")

        yield from self.epilogue(bench)

    def check(self, bench):
        return self.read_back_errors


class Apb(Scenario):
    name = "apb"
    description = "every register, access errors, counters, the interrupt"
    seed = 19

    def build(self):
        self.add_rule(["ssn"])
        self.add_rule(["a", "k"])
        base = [b'{"ssn":"1","a":{"k":2,"x":[3]}}', b'{"id":1}', b'{"a":{"a":{"a":{}}}}']
        for lane in range(4):
            self.documents[lane] = documents_to_beats(base * (2 + lane))
        self.error_documents = {
            "protocol": raw_beats([('{"ssn":"', 0xFF, False), ('12"}', 0x0F, False), ('', 0x01, True)]),
            "malformed": split_beats(b'{"a":1}}'),
            "depth": split_beats(b'{"a":[[[[[1]]]]]}'),
        }

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        yield from wait_core_ready(bench)
        notes = self.notes

        # APB-domain registers
        for address in (ID, CORE_STATUS, IRQ_STATUS, IRQ_ENABLE, 0x020, 0x0FC, 0x001, 0x003):
            yield ("read", address)
        yield ("write", ID, 0x12345678)
        yield ("read", ID)
        for word in range(4):
            yield ("write", RULE_DATA + 4 * word, 0x11111111 * (word + 1) ^ 0x80000000)
        for word in range(4):
            yield ("read", RULE_DATA + 4 * word)
        yield ("write", IRQ_ENABLE, 0xFFFFFFFF)
        yield ("read", IRQ_ENABLE)
        yield ("write", IRQ_ENABLE, 0)

        # Core-domain registers at reset
        for address in (LANE_CFG, LANE_CFG + 4, LANE_CFG + 8, LANE_CFG + 12, LANE_STATUS, ERR_STATUS,
                        RULE_CMD, RULE_RDATA, RULE_RDATA + 12, 0x118, 0x124, 0x140, 0x1FC, 0x228,
                        0x23C, 0x300, 0xFFC, LANE_CFG + 2, counter_address(3, 4, True)):
            yield ("read", address)

        # A rule command while every lane is disabled and idle. Its word would pass LANE_CFG0's
        # write check, and the register must keep its reset value.
        yield from read_row(0, 5)
        yield ("read", LANE_CFG)

        # Configuration and its errors
        yield ("write", LANE_CFG, lane_cfg(1, 0x2A, 4))
        for lane in (1, 2, 3):
            yield ("write", LANE_CFG + 4 * lane, lane_cfg(1, 0x40 + lane, 4))
        result = yield ("write", LANE_CFG, lane_cfg(1, 0x2B, 4))
        notes.append(f"fill change while enabled: PSLVERR {result[1]}")
        result = yield ("write", LANE_CFG, lane_cfg(0, 0x2A, 4))
        notes.append(f"enable alone cleared: PSLVERR {result[1]}")
        result = yield ("write", LANE_CFG, lane_cfg(1, 0x2A, 4))
        notes.append(f"enable alone set: PSLVERR {result[1]}")
        for limit in (0, 257, 511):
            result = yield ("write", LANE_CFG + 4, lane_cfg(1, 0x41, limit))
            notes.append(f"limit {limit}: PSLVERR {result[1]}")
        yield ("write", LANE_CFG + 4, lane_cfg(0, 0x41, 4))
        result = yield ("write", LANE_CFG + 4, 0xFF00FF00 | lane_cfg(0, 0x55, 256))
        notes.append(f"fill and limit 256 while disabled and idle, high bits set: PSLVERR {result[1]}")
        yield ("read", LANE_CFG + 4)
        yield ("write", LANE_CFG + 4, lane_cfg(1, 0x55, 256))
        yield ("write", LANE_STATUS, 0)
        yield ("write", counter_address(0, 0), 5)
        yield ("write", RULE_RDATA, 5)

        # Rules through the sequencer and read-back
        rows = self.table.take_dirty()
        yield from write_rows(rows, staging)
        bank, row, value = rows[0]
        yield from read_row(bank, row)
        yield ("read", RULE_CMD)
        yield ("write", RULE_CMD, 0x0007FF00)
        yield from read_row(7, 255)

        # Traffic, then a change of configuration against it
        yield ("set", "go")
        yield ("idle", 3)
        result = yield ("write", LANE_CFG + 8, lane_cfg(0, 0x60, 4))
        notes.append(f"fill change while busy: PSLVERR {result[1]}")
        yield ("write", LANE_CFG + 8, lane_cfg(0, 0x42, 4))
        yield ("read", LANE_STATUS)
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        yield ("read", LANE_STATUS)
        yield ("write", LANE_CFG + 8, lane_cfg(1, 0x60, 4))
        yield from read_counters(high=True)

        # Interrupt from each kind of error
        yield ("write", IRQ_ENABLE, 0x0F0)
        yield ("read", IRQ_STATUS)

        def send(lane, kind):
            def action(b):
                b.sources[lane].documents.append(self.error_documents[kind])
            return action

        yield ("call", send(2, "protocol"))
        yield ("until", lambda b: b.engine.apb.irq)
        yield ("idle", 2)
        yield ("read", IRQ_STATUS)
        yield ("read", ERR_STATUS)
        yield ("write", ERR_STATUS, 0x040)
        yield ("until", lambda b: not b.engine.apb.irq)
        yield ("idle", 2)
        yield ("read", IRQ_STATUS)
        yield ("call", send(0, "malformed"))
        yield ("call", send(1, "depth"))
        yield ("idle", 30)
        yield ("read", ERR_STATUS)
        yield ("write", IRQ_ENABLE, 0x100)
        yield ("until", lambda b: b.engine.apb.irq)
        yield ("idle", 2)
        yield ("read", IRQ_STATUS)
        yield ("write", IRQ_ENABLE, 0x002)
        yield ("idle", 4)
        yield ("write", ERR_STATUS, 0xFFF)
        yield ("idle", 4)
        yield ("read", ERR_STATUS)

        # A clear that meets new errors: malformed documents stream on lane 3
        def flood(b):
            b.sources[3].documents.extend([split_beats(b'}')] * 120)
        yield ("call", flood)
        yield ("idle", 3)
        yield ("write", ERR_STATUS, 0x800)
        result = yield ("read", ERR_STATUS)
        notes.append(f"ERR_STATUS after a clear against a stream of errors: {result[0]:#05x}")
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        yield ("write", ERR_STATUS, 0x800)
        yield ("read", ERR_STATUS)
        yield from read_counters(lanes=(3,), counters=(0, 1))
        yield ("write", IRQ_ENABLE, 0)
        yield ("read", IRQ_ENABLE)

        # Bring lane 1 down to a limit that the depth document passes
        yield ("write", LANE_CFG + 4, lane_cfg(0, 0x55, 256))
        yield ("until", lambda b: lane_quiet(b, 1))
        yield ("write", LANE_CFG + 4, lane_cfg(1, 0x55, 4))
        yield ("write", ERR_STATUS, 0xFFF)

        # Each IRQ_STATUS bit alone: raise, mask, unmask, clear
        kinds = ("depth", "protocol", "malformed")
        for bit in range(12):
            lane = bit % 4
            yield ("write", IRQ_ENABLE, 1 << bit)
            yield ("call", send_documents(lane, [self.error_documents[kinds[bit // 4]]]))
            yield ("until", lambda b: b.engine.apb.irq)
            yield ("read", IRQ_STATUS)
            yield ("write", IRQ_ENABLE, 0xFFF ^ (1 << bit))
            yield ("idle", 2)
            yield ("write", IRQ_ENABLE, 1 << bit)
            yield ("write", ERR_STATUS, 0xFFF ^ (1 << bit))
            yield ("idle", 2)
            yield ("write", ERR_STATUS, 1 << bit)
            yield ("until", lambda b: not b.engine.apb.irq)
            yield ("read", IRQ_STATUS)
        self.notes.append("interrupt from each of the 12 IRQ_STATUS bits alone, raised and cleared")

        # All twelve together; irq falls only with the last clear
        yield ("write", IRQ_ENABLE, 0xFFF)
        for bit in range(12):
            yield ("call", send_documents(bit % 4, [self.error_documents[kinds[bit // 4]]]))
        yield ("until", lambda b: b.engine.apb.sticky_sync[1] == 0xFFF)
        yield ("read", ERR_STATUS)
        for bit in (5, 0, 11, 2, 7, 9, 1, 4, 10, 3, 6, 8):
            yield ("write", ERR_STATUS, 1 << bit)
            yield ("read", IRQ_STATUS)
        yield ("until", lambda b: not b.engine.apb.irq)
        yield from read_counters(counters=(0, 4))
        yield ("write", IRQ_ENABLE, 0)


class Resets(Scenario):
    name = "resets"
    description = "each reset alone and together, at minimum length, across the APB handshake and rule commands"
    seed = 20
    expect_byte_model = False

    def build(self):
        self.add_rule(["ssn"])
        writer_keys = ["ssn", "id", "a", "b"]
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), writer_keys, max_depth=3,
                                max_members=4)
            self.documents[lane] = documents_to_beats([writer.document() for _ in range(60)])

    def restore(self, bench, staging):
        """First access after a core reset, then configuration, rules and traffic again."""
        result = yield ("read", LANE_CFG)
        self.first_accesses.append(result)
        while result is None or result[1]:
            yield ("idle", 1)
            result = yield ("read", LANE_CFG)
            self.first_accesses.append(result)
        for lane in range(4):
            yield ("write", LANE_CFG + 4 * lane, lane_cfg(1))
        yield from write_rows([(b, r, v) for b, r, v in self.rule_rows], staging)
        yield ("set", "go")

    def apb_script(self, bench):
        staging = [0, 0, 0, 0]
        self.first_accesses = []
        yield from wait_core_ready(bench)
        self.rule_rows = self.table.take_dirty()
        for lane in range(4):
            yield ("write", LANE_CFG + 4 * lane, lane_cfg(1))
        yield from write_rows(self.rule_rows, staging)
        yield ("set", "go")
        generator = random.Random(self.seed)

        # APB reset alone in mid-traffic, then its first access. Every APB reset clears RULE_DATA,
        # so the staging copy follows it for the rule reloads below.
        yield ("idle", 20)
        yield ("reset", 4)
        yield ("idle", 1)
        result = yield ("read", LANE_CFG + 4)
        self.notes.append(f"first access after an APB reset: {result}")
        yield ("write", RULE_DATA, 0x5A5A5A5A)
        staging[:] = [0x5A5A5A5A, 0, 0, 0]

        # Core reset alone in mid-traffic
        yield ("idle", 10)
        yield ("core_reset", 24)
        yield ("idle", 1)
        yield from self.restore(bench, staging)

        # Both resets together at minimum length from random starts
        for _ in range(2):
            yield ("idle", generator.randint(5, 25))
            yield ("call", lambda b: b.schedule_core_reset(
                b.engine.apb_cycle * 10000 + 5000 + generator.randint(0, 9000), 24))
            yield ("reset", 4)
            staging[:] = [0, 0, 0, 0]
            yield from self.restore(bench, staging)

        # Core reset in each cycle of the handshake; writes keep the completion data 0
        yield ("until", lambda b: sources_done(b) and lanes_idle(b))
        offsets = list(range(0, 16, 3)) + list(range(16, 30)) + list(range(30, 44, 3)) \
            + list(range(44, 62)) + [64, 68]
        self.sweep_core = []
        for offset in offsets:
            result = yield ("access_core_reset", 1, LANE_CFG + 12, lane_cfg(0, 0x2A, 64), offset * 1066, 24)
            self.sweep_core.append((offset, result[1] if result else None))
            yield ("until", lambda b: b.engine.apb.cir_sync[1] == 0)
            yield ("read", LANE_CFG + 12)

        # APB reset in each cycle of the handshake; each write leaves its own fill byte
        self.sweep_apb = []
        yield ("write", LANE_CFG + 8, lane_cfg(0, 0x2A, 64))
        for offset in range(0, 8):
            yield ("access_reset", 1, LANE_CFG + 8, lane_cfg(0, 0x30 + offset, 64), offset, 4)
            yield ("until", lambda b: b.master.reset_pulse is None)
            yield ("idle", 1)
            result = yield ("read", LANE_CFG + 8)
            self.sweep_apb.append((offset, result))
        yield ("read", ERR_STATUS)

        # Rows 0 and 255 of every bank, the first and last rows that the table clear empties.
        # The APB resets above cleared RULE_DATA, so the staging copy starts from zeros.
        staging[:] = [0, 0, 0, 0]
        edge_rows = [(bank, row, generator.getrandbits(128) | (1 << 31))
                     for bank in range(8) for row in (0, 255)]
        yield from write_rows(edge_rows, staging)

        # Stage a row and reset the core; its write then waits in the core for the clear to end
        pending = (6, 0x5A, generator.getrandbits(128))
        for word in range(4):
            yield ("write", RULE_DATA + 4 * word, (pending[2] >> (32 * word)) & 0xFFFFFFFF)
        yield ("core_reset", 24)
        yield ("until", lambda b: b.engine.apb.cir_sync[1] == 1)
        yield from wait_core_ready(bench)

        # An APB reset clears RULE_DATA while the write waits. The core must write the words it
        # took when the command started. The read-back starts in the first cycle after the reset
        # and must wait for the core to finish the write.
        yield ("access_reset", 1, RULE_CMD, 1 | (pending[0] << 8) | (pending[1] << 16), 5, 4)
        yield ("until", lambda b: b.master.reset_pulse is None)
        staging[:] = [0, 0, 0, 0]

        # Read back the pending row and the cleared rows
        self.table_errors = []
        yield from read_back([pending] + [(bank, row, 0) for bank, row, _ in edge_rows], self.table_errors)
        self.notes.append(f"rule rows after a core reset and an APB reset during a write: "
                          f"{len(self.table_errors)} of {len(edge_rows) + 1} differ")

        # Sweep an APB reset over each cycle of a rule read command, with a core read in the first
        # cycle after the reset. Each step reads its own row, which shows whether the command ran.
        sweep_rows = [(bank, 0x40 + bank, generator.getrandbits(128)) for bank in range(8)]
        yield from write_rows(sweep_rows, staging)
        yield ("call", self.mark("APB reset across a rule read command"))
        self.sweep_command = []
        for offset in itertools.count():
            bank, row, value = sweep_rows[offset % len(sweep_rows)]
            result = yield ("access_reset", 1, RULE_CMD, (bank << 8) | (row << 16), offset, 4)
            yield ("until", lambda b: b.master.reset_pulse is None)
            first = yield ("read", RULE_RDATA)
            second = yield ("read", RULE_RDATA + 4)
            self.sweep_command.append((offset, result, (first[0], second[0]), value))
            if result is not None:
                break
        staging[:] = [0, 0, 0, 0]
        yield ("call", self.mark("APB reset across a rule read command"))

        # Sweep an APB reset over each cycle of a rule write that waits out the table clear after
        # a core reset, with a read command of the same row in the first cycle after the APB reset
        yield ("call", self.mark("APB reset across a rule write waiting for the table clear"))
        self.sweep_clear = []
        for offset in itertools.count():
            bank, row, value = offset % 8, 0x80 + offset, generator.getrandbits(128)
            for word in range(4):
                yield ("write", RULE_DATA + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF)
            yield ("core_reset", 24)
            yield ("until", lambda b: b.engine.apb.cir_sync[1] == 1)
            yield from wait_core_ready(bench)
            result = yield ("access_reset", 1, RULE_CMD, 1 | (bank << 8) | (row << 16), offset, 4)
            yield ("until", lambda b: b.master.reset_pulse is None)
            words = yield from read_row(bank, row)
            got = sum(word << (32 * i) for i, word in enumerate(words))
            self.sweep_clear.append((offset, result, got, value))
            if result is not None:
                break
        yield ("call", self.mark("APB reset across a rule write waiting for the table clear"))

    @staticmethod
    def sweep_errors(label, steps):
        """Each step reads its own command's row, or the value before it if the command never ran."""
        errors = []
        ran = []
        for offset, result, got, value, old in steps:
            # Require the command from offset 2 on: the APB side raises the request at the end
            # of the access phase, and its reset acts from the second edge after apb_presetn falls
            if got == value:
                ran.append(offset)
            elif got != old or offset >= 2:
                errors.append(f"{label}: reset at offset {offset} read {got:#x}, expected {value:#x}")
        if not steps or steps[-1][1] is None:
            errors.append(f"{label}: no command completed ahead of its reset")
        return errors, ran

    def check(self, bench):
        mask = (1 << 64) - 1
        steps = []
        old = 0
        for offset, result, (first, second), value in self.sweep_command:
            got = first | (second << 32)
            steps.append((offset, result, got, value & mask, old))
            old = got
        command_errors, command_ran = self.sweep_errors("rule read sweep", steps)
        clear_errors, clear_ran = self.sweep_errors(
            "table clear sweep", [step + (0,) for step in self.sweep_clear])
        for label, sweep, ran in (("rule read", self.sweep_command, command_ran),
                                  ("table clear", self.sweep_clear, clear_ran)):
            self.notes.append(f"{label} sweep: APB reset at offsets 0..{sweep[-1][0]}, the command ran "
                              f"from offset {ran[0] if ran else '-'}, completed ahead of the reset at "
                              f"offset {sweep[-1][0]}")
        errors = [offset for offset, error in self.sweep_core if error]
        self.notes.append(f"core reset sweep: {len(self.sweep_core)} offsets, PSLVERR at core-cycle offsets "
                          f"{errors[0] if errors else '-'}..{errors[-1] if errors else '-'}")
        self.notes.append("APB reset sweep, LANE_CFG2 read after: "
                          + " ".join(f"{o}:{r[0]:#x}" for o, r in self.sweep_apb if r))
        retries = sum(1 for r in self.first_accesses if r and r[1])
        self.notes.append(f"first accesses after core resets: {len(self.first_accesses)}, "
                          f"{retries} answered PSLVERR")
        return self.table_errors + command_errors + clear_errors


class Workload(Scenario):
    name = "workload"
    description = "the sustained workload of the Throughput section"
    seed = 21
    measure_throughput = True
    records = 70

    def build(self):
        generator = random.Random(self.seed)
        alphabet = "abcdefghijklmnopqrstuvwxyz_"
        keys = sorted({"".join(generator.choice(alphabet) for _ in range(generator.randint(4, 24)))
                       for _ in range(40)})
        self.keys = keys
        paths = []
        for lane in range(4):
            writer = JsonWriter(random.Random(self.seed * 100 + lane), keys, max_depth=6, max_members=4,
                                string_length=(1, 6), arrays=0.1, containers=0.45)
            documents = []
            while len(documents) < self.records:
                document = writer.document()
                depth = self.depth_of(document)
                if 1 <= depth <= 6:
                    documents.append(document)
            self.documents[lane] = documents_to_beats(documents)
            paths += writer.paths
        pick_rules(self, [p for p in paths if len(p) <= 2], 6)
        density = sum(events_per_beat(self.documents[lane]) for lane in range(4)) / 4
        self.notes.append(f"{len(keys)} keys of 4 to 24 bytes, {density:.2f} events a beat")

    @staticmethod
    def depth_of(document):
        depth = best = 0
        in_string = escape = False
        for byte in document:
            if in_string:
                if escape:
                    escape = False
                elif byte == 0x5C:
                    escape = True
                elif byte == 0x22:
                    in_string = False
            elif byte == 0x22:
                in_string = True
            elif byte in b"{[":
                depth += 1
                best = max(best, depth)
            elif byte in b"}]":
                depth -= 1
        return best


class Siblings(Scenario):
    name = "siblings"
    description = "sibling keys that the previous key hash merged, a rule on one key of each pair"
    seed = 22

    # Each document with its output at fill '#'
    DOCUMENTS = (
        ('{"token":"s3cr3t","label":"public"}', '{"token":########,"label":"public"}'),
        ('{"label":"public","token":"s3cr3t"}', '{"label":"public","token":########}'),
        ('{"id":4711,"ke":"k-77"}', '{"id":####,"ke":"k-77"}'),
        ('{"ke":[1,2],"id":{"n":3}}', '{"ke":[1,2],"id":#######}'),
        ('{"ssn":"078-05-1120","qrn":"q-1"}', '{"ssn":#############,"qrn":"q-1"}'),
        ('{"qrn":true,"ssn":null}', '{"qrn":true,"ssn":####}'),
        ('{"ab":"x","cc":"y"}', '{"ab":###,"cc":"y"}'),
        ('{"cc":12,"ab":34}', '{"cc":12,"ab":##}'),
        ('{"user":{"token":"t0","label":"l1"},"label":"l2"}', '{"user":{"token":"t0","label":####},"label":"l2"}'),
        ('{"user":{"cc":"c1","ab":"a1"},"ab":"a2","cc":"c2"}', '{"user":{"cc":####,"ab":"a1"},"ab":####,"cc":"c2"}'),
        ('{"b1":"bee","":"empty"}', '{"b1":#####,"":"empty"}'),
        ('{"":"empty","b1":1}', '{"":"empty","b1":#}'),
    )

    def build(self):
        for path in (["token"], ["id"], ["ssn"], ["ab"], ["user", "label"], ["user", "cc"], ["b1"]):
            self.add_rule(path)

        # Rotate the list on each lane, so that lane 0 starts with the first document
        self.expected = []
        for lane in range(4):
            pairs = self.DOCUMENTS[3 * lane:] + self.DOCUMENTS[:3 * lane]
            self.documents[lane] = documents_to_beats([document.encode() for document, _ in pairs])
            self.expected.append([output.encode() for _, output in pairs])
        self.cfg = [lane_cfg(1, 0x23, 64) for _ in range(4)]

    def check(self, bench):
        errors = []
        for lane in range(4):
            outputs = output_documents(bench.sinks[lane])
            if len(outputs) != len(self.expected[lane]):
                errors.append(f"lane {lane}: {len(outputs)} documents out, {len(self.expected[lane])} expected")
            for got, wanted in zip(outputs, self.expected[lane]):
                if got != wanted:
                    errors.append(f"lane {lane}: {got.decode(errors='replace')} where {wanted.decode()} was expected")
        self.notes.append(f"{sum(map(len, self.expected))} documents compared with their expected text")
        return errors


def beats_with_nulls(chunks, null_data):
    """Beats from chunks of up to eight characters in which '~' marks a null byte.

    Each null byte takes the next value of null_data, and a short last chunk ends in null bytes of 0.
    """
    beats = []
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        if len(chunk) > 8 or (len(chunk) < 8 and not last):
            raise ValueError(f"chunk {chunk!r} does not fill its beat")
        data = keep = 0
        for position, char in enumerate(chunk.encode()):
            if char == ord("~"):
                char = next(null_data)
            else:
                keep |= 1 << position
            data |= char << (8 * position)
        beats.append((data, keep, last))
    return beats


class Nulls(Scenario):
    name = "nulls"
    description = "null bytes inside key strings of beats that break the continuous aligned rule"
    seed = 23

    # The specification's two examples, as tdata, tkeep and tlast
    EXAMPLES = (
        ([(0x3A2263006261227B, 0xEF, False), (0x0000000000007D31, 0x03, True)], [("abc",)]),
        ([(0x666564636261227B, 0xFF, False), (0x007D323A22680067, 0x7D, True)], [("abcdefgh",)]),
    )

    # Beats with '~' for each null byte, and the key paths in order
    BROKEN = (
        (('{"~ssn":', '"x","id"', ':7}'), [("ssn",), ("id",)]),
        (('{"a~b":1', ',"c~d":2', '}'), [("ab",), ("cd",)]),
        (('{"k":1,"', '~token":', '0}'), [("k",), ("token",)]),
        (('{"userna', '~me":"x"', '}'), [("username",)]),
        (('{"abcdef', '~gz":3}'), [("abcdefgz",)]),
        (('{"p~~~in', '":5}'), [("pin",)]),
        (('{"car~~~', '~~d_no":', '1}'), [("card_no",)]),
        (('{"secret', '~~~~~~~~', '_key":1}'), [("secret_key",)]),
        (('{"lo~ng_', 'key_na~m', 'e_that_r', 'uns_pa~s', 't_thirty', '_two~~":', '"v"}'),
         [("long_key_name_that_runs_past_thirty_two",)]),
        (('{~"qr"~:', '1,"x":~2', '}'), [("qr",), ("x",)]),
        (('{"xa\\~"b', '":1}'), [('xa\\"b',)]),
        (('{"user":', '{"e~mail', '":"a@b"}', '}'), [("user",), ("user", "email")]),
    )

    # Null bytes carry structural bytes and quotes, which must not count
    NULL_DATA = (0x00, 0x22, 0x5C, 0x3A, 0x7B, 0x7D, 0x2C, 0xFF)

    # Whole documents after the broken ones, with their output at fill '#'
    ORDINARY = (
        ('{"abc":"s3cr3t","note":"ok"}', '{"abc":########,"note":"ok"}', [("abc",), ("note",)]),
        ('{"token":[1,2],"id":9,"k":0}', '{"token":#####,"id":#,"k":0}', [("token",), ("id",), ("k",)]),
        ('{"user":{"email":"e@x","name":"n"}}', '{"user":{"email":#####,"name":"n"}}',
         [("user",), ("user", "email"), ("user", "name")]),
        ('{"long_key_name_that_runs_past_thirty_two":true,"card_no":"4111"}',
         '{"long_key_name_that_runs_past_thirty_two":####,"card_no":######}',
         [("long_key_name_that_runs_past_thirty_two",), ("card_no",)]),
        ('{"xa\\"b":1,"pin":"0000","qr":[]}', '{"xa\\"b":#,"pin":######,"qr":##}',
         [('xa\\"b',), ("pin",), ("qr",)]),
    )

    UNRULED = {("k",), ("user",), ("note",), ("user", "name")}

    def build(self):
        null_data = itertools.cycle(self.NULL_DATA)
        broken = list(self.EXAMPLES)
        for chunks, keys in self.BROKEN:
            broken.append((beats_with_nulls(chunks, null_data), keys))
        for beats, _ in broken:
            if not any(breaks_rule(keep, last) for _, keep, last in beats):
                raise ValueError(f"document {join_beats(beats)!r} breaks no beat")

        self.rules = set()
        for _, keys in broken:
            self.rules.update(path for path in keys if path not in self.UNRULED)
        for path in sorted(self.rules):
            self.add_rule(list(path))

        # Rotate the broken documents on each lane, so that lane 0 starts with the first example
        self.keys = []
        self.expected = []
        for lane in range(4):
            documents = broken[4 * lane:] + broken[:4 * lane]
            documents += [(split_beats(text), keys) for text, _, keys in self.ORDINARY]
            self.documents[lane] = [beats for beats, _ in documents]
            self.keys.append([path for _, keys in documents for path in keys])
            self.expected.append([output.encode() for _, output, _ in self.ORDINARY])
        self.cfg = [lane_cfg(1, 0x23, 64) for _ in range(4)]

    def check(self, bench):
        errors = []
        for lane in range(4):
            keys = self.keys[lane]
            # The rule software's path hash folds mix(path, key_hash(key)) from ROOT over the keys
            wanted = [path_hash(path) for path in keys]
            sends = bench.lookups[lane]
            paths = [path for _, path, _ in sends]
            if paths != wanted:
                index = next((i for i, (a, b) in enumerate(zip(paths, wanted)) if a != b), min(len(paths), len(wanted)))
                key = ".".join(keys[index]) if index < len(keys) else "none"
                got = f"{paths[index]:#010x}" if index < len(paths) else "no lookup"
                errors.append(f"lane {lane}: {len(paths)} lookups for {len(wanted)} keys, lookup {index} "
                              f"(key {key}) has path {got}")
            tags = [tag for _, _, tag in sends]
            if tags != [index % 32 for index in range(len(sends))]:
                errors.append(f"lane {lane}: lookup tags do not count the keys modulo 32")

            redacting = sum(path in self.rules for path in keys)
            counted = self.counter_values.get((lane, 3))
            if bench.redacted[lane] != redacting or counted != redacting:
                errors.append(f"lane {lane}: {bench.redacted[lane]} redacting results taken and {counted} read "
                              f"from counter 3, {redacting} expected")
            if self.counter_values.get((lane, 2)) != len(keys):
                errors.append(f"lane {lane}: counter 2 read {self.counter_values.get((lane, 2))}, "
                              f"{len(keys)} keys sent")

            outputs = output_documents(bench.sinks[lane])
            if len(outputs) != len(self.documents[lane]):
                errors.append(f"lane {lane}: {len(outputs)} documents out, {len(self.documents[lane])} expected")
            for got, wanted_text in zip(outputs[-len(self.ORDINARY):], self.expected[lane]):
                if got != wanted_text:
                    errors.append(f"lane {lane}: {got.decode(errors='replace')} where {wanted_text.decode()} "
                                  "was expected")
        keys = len(self.keys[0])
        self.notes.append(f"{len(self.documents[0])} documents and {keys} keys on each lane, "
                          f"{sum(map(len, bench.lookups))} lookup paths and "
                          f"{sum(sum(path in self.rules for path in k) for k in self.keys)} redacting results "
                          f"compared with their expected values")
        return errors


RUNS = {cls.name: cls for cls in (Normal, Beats, Loops, Blanking, Depth, Banks, Stalls, Rules, Apb,
                                  Resets, Workload, Siblings, Nulls)}
