import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dirslice import (  # noqa: E402
    CAUSE_OPCODE, CAUSE_PARITY, CAUSE_REQUESTER, CAUSE_FILL_UNCORRECTABLE,
    CORRECTED, EVICT, INV, OK, RD, RFO, UNCORRECTABLE, WB, WC,
    Config, DirectoryModel, decode_request, directory_address, encode_request,
    make_entry, pack_line, secded_decode, secded_encode, unpack_line, update,
)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


@test
def update_table():
    invalid = 0
    modified_2 = make_entry(owner=2)
    owned_2 = make_entry(owner=2, sharers=(1,))
    assert modified_2 == 0x12
    assert owned_2 == 0x52

    assert update(invalid, RD, 3) == 0x100
    assert update(modified_2, RD, 2) == modified_2
    assert update(modified_2, RD, 1) == owned_2
    assert update(make_entry(owner=2, sharers=(1, 4)), RFO, 9) == 0x19
    assert update(make_entry(sharers=(1, 2)), INV, 0) == 0x10
    assert update(owned_2, WC, 7) == 0
    assert update(make_entry(owner=5), WB, 5) == 0x400
    assert update(make_entry(owner=5), WB, 4) == 0x215
    assert update(make_entry(owner=5, sharers=(3,)), EVICT, 5) == 0x100
    assert update(make_entry(sharers=(3, 7)), EVICT, 3) == 0x1000
    assert update(invalid, EVICT, 8) == 0


@test
def check_byte_by_hand():
    assert secded_encode(0) == 0
    # d[0] at position 3 sets c[0] and c[1], and c[7] covers all three
    assert secded_encode(1) >> 120 == 0x83
    # d[1] at position 5 sets c[0] and c[2]
    assert secded_encode(2) >> 120 == 0x85
    # d[119] at position 127 sets c[0] to c[6], and eight ones leave c[7] at 0
    assert secded_encode(1 << 119) >> 120 == 0x7F


@test
def single_errors_corrected():
    generator = random.Random(1)
    for _ in range(20):
        data = generator.getrandbits(120)
        word = secded_encode(data)
        assert secded_decode(word) == (data, OK)
        for bit in range(128):
            assert secded_decode(word ^ 1 << bit) == (data, CORRECTED), bit


@test
def double_errors_detected():
    generator = random.Random(2)
    for _ in range(20):
        word = secded_encode(generator.getrandbits(120))
        for first in range(0, 128, 7):
            for second in range(first + 1, 128, 5):
                _, status = secded_decode(word ^ 1 << first ^ 1 << second)
                assert status == UNCORRECTABLE, (first, second)


@test
def line_layout():
    entries = [(37 * i + 5) & 0x7FFF for i in range(32)]
    line = pack_line(entries)
    for index, entry in enumerate(entries):
        bank, k = divmod(index, 8)
        assert line >> (128 * bank + 15 * k) & 0x7FFF == entry
    assert unpack_line(line) == (entries, OK)
    assert unpack_line(line ^ 1 << 300) == (entries, CORRECTED)
    assert unpack_line(line ^ 3 << 130)[1] == UNCORRECTABLE


@test
def request_fields():
    word = encode_request(0x12345, RFO, 9, 0x55)
    assert bin(word).count("1") % 2 == 0
    request = decode_request(word)
    assert (request.line, request.opcode, request.requester, request.tag) == (0x12345, RFO, 9, 0x55)
    assert request.parity_ok
    assert not decode_request(encode_request(0x12345, RFO, 9, 0x55, bad_parity=True)).parity_ok
    assert directory_address(0x12345) == 0x1F << 41 | 0x91A << 6


@test
def transactions():
    model = DirectoryModel(Config(sockets=4, clusters=0b01))
    line = 0x40
    sequence = [
        (encode_request(line, RD, 1, 1), 0, False),
        (encode_request(line, RFO, 2, 2), 0x40, False),
        (encode_request(line, RD, 5, 3), 0, True),             # socket outside SOCKETS
        (encode_request(line, RD, 9, 4), 0, True),             # cluster 9 disabled
        (encode_request(line, 6, 1, 5), 0, True),
        (encode_request(line, RD, 1, 6, bad_parity=True), 0, True),
        (encode_request(line, RD, 8, 7), 0x12, False),
        (encode_request(line + 1, WB, 3, 8), 0, False),
        (encode_request(line, EVICT, 2, 9), 0x2012, False),
    ]
    for word, entry, error in sequence:
        outcome = model.request(word)
        assert (outcome.entry, outcome.error) == (entry, error), hex(word)
    assert model.request(encode_request(line, 7, 1, 1)).cause == CAUSE_OPCODE
    assert model.request(encode_request(line, RD, 6, 1)).cause == CAUSE_REQUESTER
    assert model.request(encode_request(line, 7, 6, 1, bad_parity=True)).cause == CAUSE_PARITY

    image = model.flush()
    entries, status = unpack_line(image[line >> 5])
    assert status == OK
    assert entries[0] == 0x2000
    assert entries[1] == 0x100


@test
def uncorrectable_memory_line():
    bad = pack_line([0] * 32) ^ 0b11
    model = DirectoryModel(Config(), {0: bad})
    outcome = model.request(encode_request(3, RD, 0, 1))
    assert outcome.error and outcome.cause == CAUSE_FILL_UNCORRECTABLE
    assert model.flush()[0] == bad


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
