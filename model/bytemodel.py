# Lane byte model

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
ROOT = 0x811C9DC5
GOLDEN = 0x9E3779B9
DEPTH_MAX = 511

KEY = "KEY"
OPEN_OBJECT = "OPEN_OBJECT"
OPEN_ARRAY = "OPEN_ARRAY"
CLOSE = "CLOSE"
END = "END"

TYPE_ROOT = 0
TYPE_OBJECT = 1
TYPE_ARRAY = 2

QUOTE = 0x22
BACKSLASH = 0x5C
WHITESPACE = frozenset((0x20, 0x09, 0x0A, 0x0D))
STRUCTURAL = frozenset(b"{[]}:,")
ALIGNED_LAST_KEEPS = frozenset((1 << n) - 1 for n in range(1, 9))


def rotl32(value, amount):
    amount %= 32
    if amount == 0:
        return value & MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


# SHA-256 initial hash words, one column for each bit of a key byte
COLUMNS = (0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
           0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19)


def spread(byte):
    value = 0
    for bit, column in enumerate(COLUMNS):
        if (byte >> bit) & 1:
            value ^= column
    return value


# Precompute the rotated byte terms
_TERMS = [[rotl32(spread(b), i) for b in range(256)] for i in range(32)]


def key_hash(key):
    if isinstance(key, str):
        key = key.encode()
    value = 0
    for index, byte in enumerate(key):
        value ^= _TERMS[index % 32][byte]
    return value


def mix(path, key):
    return ((rotl32(path, 5) ^ GOLDEN) + key) & MASK32


def breaks_rule(keep, last):
    if last:
        return keep not in ALIGNED_LAST_KEEPS
    return keep != 0xFF


@dataclass
class Event:
    kind: str
    position: int
    key_hash: int = 0
    escaped: bool = False
    last: bool = False
    limit: int = 64


@dataclass
class Beat:
    data: int
    keep: int
    last: bool
    events: list = field(default_factory=list)
    results: int = 0
    key_colons: int = 0
    broke: bool = False
    error_fill: bool = False
    fill: int = 0x2A
    limit: int = 64
    out_data: int = 0
    out_keep: int = 0xFF


class Classifier:
    """String state, events and key hash of one lane, one beat at a time."""

    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        self.in_string = False
        self.escape = False
        self.after_string = False
        self.hash = 0
        self.hash_index = 0
        self.key_escaped = False
        self.depth = 0
        self.overflow = False
        self.doc_error = False
        self.doc_fresh = True
        self.fill = 0x2A
        self.limit = 64

    def classify(self, data, keep, last, fill, limit):
        # Take the document's copies at its first beat
        if self.doc_fresh:
            self.fill = fill
            self.limit = limit
            self.doc_fresh = False
        beat = Beat(data, keep, last, fill=self.fill, limit=self.limit)
        beat.broke = breaks_rule(keep, last)
        self.doc_error = self.doc_error or beat.broke
        beat.error_fill = self.doc_error
        events = beat.events
        for position in range(8):
            if not (keep >> position) & 1:
                continue
            byte = (data >> (8 * position)) & 0xFF
            if self.in_string:
                if self.escape:
                    self.escape = False
                elif byte == QUOTE:
                    self.in_string = False
                    self.after_string = True
                    continue
                elif byte == BACKSLASH:
                    self.escape = True
                if byte == BACKSLASH:
                    self.key_escaped = True
                self.hash ^= _TERMS[self.hash_index % 32][byte]
                self.hash_index += 1
                continue
            if byte in WHITESPACE:
                continue
            after_string = self.after_string
            self.after_string = False
            if byte == QUOTE:
                self.in_string = True
                self.hash = 0
                self.hash_index = 0
                self.key_escaped = False
            elif byte == 0x3A:
                if after_string:
                    events.append(Event(KEY, position, self.hash, self.key_escaped))
                    beat.key_colons += 1
                    beat.results += 1
            elif byte == 0x7B or byte == 0x5B:
                kind = OPEN_OBJECT if byte == 0x7B else OPEN_ARRAY
                events.append(Event(kind, position))
                if self.depth >= self.limit:
                    self.overflow = True
                self.depth = min(self.depth + 1, DEPTH_MAX)
            elif byte == 0x7D or byte == 0x5D:
                events.append(Event(CLOSE, position))
                if self.depth > 0:
                    self.depth -= 1
        if last:
            if not events:
                events.append(Event(END, 8))
            events[-1].last = True
        for event in events:
            event.limit = self.limit
        beat.out_keep = 0xFF if (not last or beat.broke) else keep
        if last:
            self.reset()
        return beat


@dataclass
class TrackResult:
    lookup: object = None
    local: bool = False
    key: bool = False
    escaped: bool = False
    doc: bool = False
    depth_error: bool = False
    malformed: bool = False


class Tracker:
    """Path tracker: stack of (path, type), one event at a time."""

    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        self.path = ROOT
        self.type = TYPE_ROOT
        self.depth = 0
        self.stack = []
        self.key_path = ROOT
        self.overflow = False

    def process(self, event):
        result = TrackResult()
        limit = event.limit
        kind = event.kind
        if kind == KEY:
            result.key = True
            result.escaped = event.escaped
            self.key_path = mix(self.path, event.key_hash)
            # ECO: a key after the overflow is answered in the lane with no redact
            if self.eco and self.overflow:
                result.local = True
            else:
                result.lookup = self.key_path
        elif kind == OPEN_OBJECT or kind == OPEN_ARRAY:
            if self.depth < limit:
                self.stack.append((self.path, self.type))
                if self.type == TYPE_OBJECT:
                    self.path = self.key_path
                self.type = TYPE_OBJECT if kind == OPEN_OBJECT else TYPE_ARRAY
            elif not self.overflow:
                self.overflow = True
                result.depth_error = True
            self.depth = min(self.depth + 1, DEPTH_MAX)
        elif kind == CLOSE:
            if self.depth == 0:
                result.malformed = True
            else:
                if self.depth <= limit:
                    self.path, self.type = self.stack.pop()
                self.depth -= 1
        if event.last:
            result.doc = True
            self.reset()
        return result


class Blanker:
    """Value blanking of one lane, one beat at a time, given its key colons' results."""

    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        self.in_string = False
        self.escape = False
        self.after_string = False
        self.depth = 0
        self.overflow = False
        self.armed = False
        self.value = None
        self.value_depth = 0

    def blank(self, beat, redacts):
        fill = beat.fill
        limit = beat.limit
        taken = 0
        out = beat.data
        for position in range(8):
            if not (beat.keep >> position) & 1:
                continue
            byte = (beat.data >> (8 * position)) & 0xFF
            blank = False
            structural = False
            whitespace = False

            # Classify with the string state before the byte
            if self.in_string:
                if self.escape:
                    self.escape = False
                elif byte == QUOTE:
                    self.in_string = False
                    self.after_string = True
                elif byte == BACKSLASH:
                    self.escape = True
                if self.value == "string":
                    blank = True
                    if not self.in_string:
                        self.value = None
                elif self.value == "container":
                    blank = True
            elif byte in WHITESPACE:
                whitespace = True
                if self.value == "scalar":
                    self.value = None
                elif self.value == "container":
                    blank = True
            else:
                after_string = self.after_string
                self.after_string = False
                opening = byte == 0x7B or byte == 0x5B
                closing = byte == 0x7D or byte == 0x5D
                structural = byte in STRUCTURAL
                depth_before = self.depth
                if opening:
                    if depth_before >= limit:
                        self.overflow = True
                    self.depth = min(depth_before + 1, DEPTH_MAX)
                elif closing and depth_before > 0:
                    self.depth -= 1

                # Continue or end the value in progress
                if self.value == "scalar":
                    if structural or byte == QUOTE:
                        self.value = None
                    else:
                        blank = True
                elif self.value == "container":
                    blank = True
                    # ECO: from the overflow byte on, a container value runs to tlast
                    ends = not (self.eco and self.overflow)
                    if closing and ends and self.depth <= self.value_depth:
                        self.value = None
                elif self.armed:
                    # Start the value of a redacting key colon
                    self.armed = False
                    if byte == QUOTE:
                        self.value = "string"
                        blank = True
                    elif opening:
                        self.value = "container"
                        self.value_depth = depth_before
                        blank = True
                    elif not structural:
                        self.value = "scalar"
                        blank = True

                if byte == QUOTE:
                    self.in_string = True
                elif byte == 0x3A and after_string:
                    redact = redacts[taken]
                    taken += 1
                    if redact and self.value is None:
                        self.armed = True

            # Apply the overflow rule of each revision
            if self.overflow:
                if self.eco:
                    if not whitespace and not structural:
                        blank = True
                else:
                    blank = False
            if blank:
                shift = 8 * position
                out = (out & ~(0xFF << shift)) | (fill << shift)
        if beat.error_fill:
            out = fill * 0x0101010101010101
        if taken != beat.results:
            raise AssertionError(f"blanker took {taken} results, classifier counted {beat.results}")
        if beat.last:
            self.reset()
        return out


# Whole-stream helpers

def split_beats(document):
    """Cut one document into continuous aligned beats."""
    if isinstance(document, str):
        document = document.encode()
    beats = []
    for start in range(0, max(len(document), 1), 8):
        chunk = document[start:start + 8]
        data = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        last = start + 8 >= len(document)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        beats.append((data, keep, last))
    return beats


@dataclass
class LaneRun:
    beats: list
    lookups: list
    keys: int = 0
    escaped_keys: int = 0
    docs: int = 0
    depth_errors: int = 0
    malformed: int = 0
    protocol_errors: int = 0
    matches: int = 0


def run_lane(beats, lookup, eco=False, fill=0x2A, limit=64, configs=None):
    """Apply the byte model to a beat stream; lookup(path) gives (hit, action).

    configs, if given, holds the (fill, limit) seen by each beat in turn.
    """
    classifier = Classifier(eco)
    tracker = Tracker(eco)
    blanker = Blanker(eco)
    pending = []
    run = LaneRun([], [])
    for index, (data, keep, last) in enumerate(beats):
        if configs is not None:
            fill, limit = configs[index]
        beat = classifier.classify(data, keep, last, fill, limit)
        run.protocol_errors += beat.broke
        for event in beat.events:
            result = tracker.process(event)
            run.keys += result.key
            run.escaped_keys += result.escaped
            run.docs += result.doc
            run.depth_errors += result.depth_error
            run.malformed += result.malformed
            if result.lookup is not None:
                hit, action = lookup(result.lookup)
                run.lookups.append(result.lookup)
                pending.append(bool(hit and action & 1))
            elif result.local:
                pending.append(False)
        redacts = pending[:beat.results]
        del pending[:beat.results]
        run.matches += sum(redacts)
        out = blanker.blank(beat, redacts)
        run.beats.append((out, beat.out_keep, last))
    return run


def join_beats(beats):
    """Bytes of the kept lanes of a beat stream (all eight lanes where tkeep is 0xFF)."""
    output = bytearray()
    for data, keep, _ in beats:
        raw = data.to_bytes(8, "little")
        output += bytes(raw[i] for i in range(8) if (keep >> i) & 1)
    return bytes(output)


def redact_documents(documents, rules, eco=False, fill=0x2A, limit=64):
    """Redact whole documents; rules maps a path hash to an action."""
    def lookup(path):
        if path in rules:
            return True, rules[path]
        return False, 0
    beats = [beat for document in documents for beat in split_beats(document)]
    run = run_lane(beats, lookup, eco, fill, limit)
    return join_beats(run.beats), run
