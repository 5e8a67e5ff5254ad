# Byte model self-check

import sys

from bytemodel import ROOT, join_beats, key_hash, mix, run_lane, split_beats
from rules import path_hash, split

STAR = 0x2A


def table(*entries):
    """Rules as {path hash: action} from (key path, action) pairs."""
    return {path_hash(path): action for path, action in entries}


def lookup_in(rules):
    def lookup(path):
        return (True, rules[path]) if path in rules else (False, 0)
    return lookup


def redact(documents, rules, eco=False, limit=64):
    beats = [beat for document in documents for beat in split_beats(document)]
    run = run_lane(beats, lookup_in(rules), eco, STAR, limit)
    return join_beats(run.beats)


CASES = []


def case(function):
    CASES.append(function)
    return function


@case
def key_hash_of_one_byte():
    # F(0x61) = C[0] ^ C[5] ^ C[6] = 0x6A09E667 ^ 0x9B05688C ^ 0x1F83D9AB
    assert key_hash("a") == 0xEE8F5740, hex(key_hash("a"))
    assert key_hash("") == 0


@case
def siblings_of_the_old_hash_hash_apart():
    for first, second in (("token", "label"), ("id", "ke"), ("ssn", "qrn"), ("ab", "cc")):
        assert key_hash(first) != key_hash(second), (first, second, hex(key_hash(first)))
    assert key_hash("b1") != 0


@case
def path_of_nested_key():
    assert path_hash(["a", "b"]) == mix(mix(ROOT, key_hash("a")), key_hash("b"))
    got = redact([b'{"a":{"b":1}}'], table((["a", "b"], 1)))
    assert got == b'{"a":{"b":*}}', got


@case
def array_elements_share_the_key_path():
    got = redact([b'{"items":[{"name":"x"},{"name":"yz"}]}'], table((["items", "name"], 1)))
    assert got == b'{"items":[{"name":***},{"name":****}]}', got


@case
def subtree_with_nested_match_and_braces_in_strings():
    rules = table((["user"], 1), (["user", "ssn"], 1))
    got = redact([b'{"user":{"ssn":"1","n":[1,{"x":"}"}]},"id":7}'], rules)
    assert got == b'{"user":' + b"*" * 29 + b',"id":7}', got


@case
def scalar_runs_end_at_whitespace():
    rules = table((["ssn"], 1), (["x"], 1))
    got = redact([b'{"ssn": 12 34 ,"x":nul}'], rules)
    assert got == b'{"ssn": ** 34 ,"x":***}', got


@case
def comma_disarms_the_blanker():
    got = redact([b'{"ssn":,"b":1}'], table((["ssn"], 1), (["b"], 0x42)))
    assert got == b'{"ssn":,"b":1}', got


@case
def truncated_document_does_not_shift_results():
    rules = table((["a"], 1), (["ssn"], 1))
    got = redact([b'{"a":', b'{"ssn":"123"}'], rules)
    assert got == b'{"a":{"ssn":*****}', got


@case
def escaped_key_spelling_as_written():
    rules = table((['a\\"b'], 1), (["caf\\u00e9"], 1))
    got = redact([b'{"a\\"b":"v","caf\\u00e9":2,"caf\xc3\xa9":3}'], rules)
    assert got == b'{"a\\"b":***,"caf\\u00e9":*,"caf\xc3\xa9":3}', got


@case
def base_revision_stops_blanking_at_the_overflow_byte():
    document = b'{"a":{"b":{"ssn":"x"}},"ssn":"y"}'
    got = redact([document], table((["ssn"], 1)), limit=2)
    assert got == document, got


@case
def eco_revision_fails_closed_after_the_overflow_byte():
    document = b'{"a":{"b":{"ssn":"x"}},"ssn":"y"}'
    got = redact([document], table((["ssn"], 1)), eco=True, limit=2)
    assert got == b'{"a":{"b":{*****:***}},*****:***}', got


@case
def eco_revision_answers_later_keys_in_the_lane():
    # Keys past the overflow byte take a "no redact" result without a lookup
    document = b'{"a":{"b":{"ssn":"x"}},"ssn":"y"}'
    run = run_lane(split_beats(document), lookup_in(table((["ssn"], 1))), True, STAR, 2)
    assert (run.keys, len(run.lookups), run.matches) == (4, 2, 0), (run.keys, len(run.lookups), run.matches)
    base = run_lane(split_beats(document), lookup_in(table((["ssn"], 1))), False, STAR, 2)
    assert (base.keys, len(base.lookups), base.matches) == (4, 4, 1), (base.keys, len(base.lookups), base.matches)


@case
def eco_revision_tells_commas_in_strings_from_structure():
    # The second beat is all commas inside a string, the fourth all commas between elements
    document = b'{"k":[",,,,,,,,,",[],,,,,,,,,,,,,[],"x\\",",1]}'
    got = redact([document], table((["ssn"], 1)), eco=True, limit=1)
    assert got == b'{"k":[***********,[],,,,,,,,,,,,,[],******,*]}', got


@case
def eco_revision_runs_a_container_value_to_tlast():
    # 600 levels pass the 9-bit nesting count; past the overflow byte no CLOSE ends the value
    document = b'{"ssn":' + b"[" * 600 + b"]" * 600 + b"}"
    got = redact([document], table((["ssn"], 1)), eco=True, limit=1)
    assert got == b'{"ssn":' + b"*" * 1201, got[:16]
    assert redact([document], table((["ssn"], 1)), limit=1) == document


@case
def depth_limit_is_taken_at_the_first_beat():
    # The limit falls from 4 to 1 after a first beat of spaces; the next document takes the 1
    beats = [(int.from_bytes(b" " * 8, "little"), 0xFF, False)]
    beats += split_beats(b'{"b":{"k":"x"}}') + split_beats(b'{"b":{"k":"y"}}')
    configs = [(STAR, 4)] + [(STAR, 1)] * (len(beats) - 1)
    run = run_lane(beats, lookup_in(table((["b", "k"], 1), (["k"], 1))), False, configs=configs)
    got = join_beats(run.beats)
    assert got == b" " * 8 + b'{"b":{"k":***}}{"b":{"k":"y"}}', got
    assert run.depth_errors == 1, run.depth_errors


@case
def protocol_error_fills_to_tlast():
    beats = [(int.from_bytes(b'{"id":1,', "little"), 0xFF, False),
             (int.from_bytes(b'"ssn":"x', "little"), 0x7F, False),
             (int.from_bytes(b'"}ZZZZZZ', "little"), 0x03, True),
             (int.from_bytes(b'{"ssn":1', "little"), 0xFF, False),
             (int.from_bytes(b'}ZZZZZZZ', "little"), 0x01, True)]
    run = run_lane(beats, lookup_in(table((["ssn"], 1))), False, STAR, 64)
    out = [(data.to_bytes(8, "little"), keep, last) for data, keep, last in run.beats]
    assert out == [(b'{"id":1,', 0xFF, False), (b"********", 0xFF, False), (b"********", 0x03, True),
                   (b'{"ssn":*', 0xFF, False), (b'}ZZZZZZZ', 0x01, True)], out
    assert run.protocol_errors == 1


@case
def broken_tlast_keep_is_widened():
    beats = [(int.from_bytes(b'{"a":1}Q', "little"), 0x05, True)]
    run = run_lane(beats, lookup_in({}), False, STAR, 64)
    assert run.beats == [(int.from_bytes(b"********", "little"), 0xFF, True)], run.beats


@case
def action_bit_zero_decides():
    got = redact([b'{"ssn":"x","pin":"y"}'], table((["ssn"], 0x42), (["pin"], 0x43)))
    assert got == b'{"ssn":"x","pin":***}', got


@case
def malformed_close_is_dropped():
    rules = table((["ssn"], 1))
    beats = split_beats(b'{"a":1}},"ssn":"root"}')
    run = run_lane(beats, lookup_in(rules), False, STAR, 64)
    assert join_beats(run.beats) == b'{"a":1}},"ssn":******}', join_beats(run.beats)
    assert run.malformed == 2


@case
def probes_of_the_hash_split():
    for hash_value in (0, 0xFFFFFFFF, 0x12345678, 0x00003800, 0x811C9DC5):
        bank_a, row_a, bank_b, row_b, tag = split(hash_value)
        assert bank_a != bank_b
        assert tag == hash_value >> 8
    assert split(0x12345678) == (0, 0xCF, 2, 0x79, 0x123456), split(0x12345678)


def main():
    passed = failed = 0
    for function in CASES:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"ok   {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
